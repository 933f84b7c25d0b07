# Functional mode: traffic on every port, both clocks at speed

create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]

# scan, scan test and memory BIST are off in functional operation
set_case_analysis 0 [get_ports {scan_en test_mode mbist_mode}]

source [file join [file dirname [info script]] tpe_common.sdc]

# resets
# The reset pins are asynchronous and reach only their synchronizers' first
# flops here, so their wires get a bound and no hold check. The zero input
# delays give the bound a start.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock fab_clk 0 [get_ports fab_rst_n]
# asynchronous reset pins: a bound below one core period
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# asynchronous reset pins: no hold relation to either clock
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]
