# Scan shift mode: the tester clocks both domains at 100 MHz

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name fab_clk -period 10000 [get_ports fab_clk]

# scan shift with the reset pins in control, memory BIST off
set_case_analysis 1 [get_ports {scan_en test_mode}]
# memory BIST is off during scan
set_case_analysis 0 [get_ports mbist_mode]

source [file join [file dirname [info script]] tpe_common.sdc]

# resets
# With test_mode high the tester drives each reset straight to its domain's
# registers, synchronous to that domain's test clock.
set_input_delay {*}$core_outside -max 400 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$fab_outside -max 400 [get_ports fab_rst_n]
set_input_delay {*}$fab_outside -min 0 [get_ports fab_rst_n]
