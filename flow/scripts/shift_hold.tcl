# Hold repair under the scan shift constraints, after the clock trees
# The other stages repair hold against the functional constraints, which
# hold the test controls by case analysis and give the reset pins no hold
# check (they reach only their synchronizers there). In shift the tester
# drives each reset synchronously to its domain and the chains shift, so
# those paths get their hold check here, in a session of their own with the
# shift SDC. The first routed database missed it by 39.4 ps at SS, from
# fab_rst_n to its synchronizer's first flop.
source [file join [file dirname [info script]] corners.tcl]
read_db $build/4_1_cts.odb
set ::clock_tree_built 1
read_sdc flow/constraints/tpe_shift.sdc
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

estimate_parasitics -placement
report_corners "shift, before repair"
report_checks -path_delay min -group_path_count 5 -format end -digits 1
repair_hold 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "shift, after repair"
report_checks -path_delay min -group_path_count 5 -format end -digits 1

global_connect
check_supplies

write_db $build/4_2_shift_hold.odb
