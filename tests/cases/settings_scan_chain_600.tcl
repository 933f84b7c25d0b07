# Flow settings with a chain length inside the 650 limit, at which the
# core_clk flops need 16 chains and fab_clk one more, 17 in all.
# check_floorplan must fail on them (make check-floorplan-bad).
set scan_max_chain_length 600
