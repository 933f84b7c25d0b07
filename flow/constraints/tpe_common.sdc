# Constraints shared by every mode of tpe_top (ps, fF)

# core_clk
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# fab_clk
set_clock_uncertainty -setup 75 [get_clocks fab_clk]
set_clock_uncertainty -hold 8 [get_clocks fab_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# drivers and loads
# A neighbouring block's port buffer drives each input and the chip's clock
# buffers drive the clocks. Each output sees one such buffer and about 20 um of wire.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_driving_cell -lib_cell BUFx8_ASAP7_75t_R -pin Y [get_ports {core_clk fab_clk}]
set_load 4 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The macros have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128/fakeram_256x128 fakeram_256x64/fakeram_256x64}]

# Port budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set fab_outside [at_mean_arrival fab_clk]

# receive header parser, core_clk
set_input_delay {*}$core_outside -max 722 [get_ports {rx_valid rx_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$core_outside -max 722 [get_ports rx_ready]
set_output_delay {*}$core_outside -min 0 [get_ports rx_ready]

# doorbell engine, core_clk
set_input_delay {*}$core_outside -max 450 [get_ports {db_valid db_data[*]}]
set_input_delay {*}$core_outside -min 0 [get_ports {db_valid db_data[*]}]
set_output_delay {*}$core_outside -max 450 [get_ports db_ready]
set_output_delay {*}$core_outside -min 0 [get_ports db_ready]

# packet builder, core_clk
set_input_delay {*}$core_outside -max 555 [get_ports pb_ready]
set_input_delay {*}$core_outside -min 0 [get_ports pb_ready]
set_output_delay {*}$core_outside -max 555 [get_ports {pb_valid pb_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {pb_valid pb_data[*]}]

# completions, core_clk
set_input_delay {*}$core_outside -max 500 [get_ports cq_ready]
set_input_delay {*}$core_outside -min 0 [get_ports cq_ready]
set_output_delay {*}$core_outside -max 500 [get_ports {cq_valid cq_data[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {cq_valid cq_data[*]}]

# test
# The chains exist in every mode once stitched, so their ports are timed in each.
# Chains 0 to 14 shift core_clk registers and chain 15 the fab_clk registers
# (the stitch puts fab_clk's one chain on the last port pair), so each pair
# is budgeted against the clock of the registers it reaches.
set core_scan_in [get_ports [lmap i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_in[%d]} $i }]]
set core_scan_out [get_ports [lmap i {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} { format {scan_out[%d]} $i }]]
set fab_scan_in [get_ports {scan_in[15]}]
set fab_scan_out [get_ports {scan_out[15]}]
set_input_delay {*}$core_outside -max 400 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 400 [concat $core_scan_out [get_ports {mbist_done mbist_fail}]]
set_output_delay {*}$core_outside -min 0 [concat $core_scan_out [get_ports {mbist_done mbist_fail}]]
set_input_delay {*}$fab_outside -max 400 $fab_scan_in
set_input_delay {*}$fab_outside -min 0 $fab_scan_in
set_output_delay {*}$fab_outside -max 400 $fab_scan_out
set_output_delay {*}$fab_outside -min 0 $fab_scan_out

# AHB-Lite, fab_clk
set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*]}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]
set_input_delay {*}$fab_outside -max 1250 $ahb_inputs
set_input_delay {*}$fab_outside -min 0 $ahb_inputs
set_output_delay {*}$fab_outside -max 1250 $ahb_outputs
set_output_delay {*}$fab_outside -min 0 $ahb_outputs

# crossings between core_clk and fab_clk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer or
# is held data that a synchronized request or acknowledge qualifies, so its wire
# needs a bound below one core period and no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fab_clk] -to [get_clocks core_clk]
# asynchronous crossing, fabric to core: no hold relation
set_false_path -hold -from [get_clocks fab_clk] -to [get_clocks core_clk]
# asynchronous crossing, core to fabric: bounded as above
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fab_clk]
# asynchronous crossing, core to fabric: no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fab_clk]
