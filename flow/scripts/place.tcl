# Placement with electrical and timing repair at the slow corner
source [file join [file dirname [info script]] open.tcl]
read_db $build/3_1_global_place.odb
read_constraints $::env(SDC_FILE)
check_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
set_dont_use $dont_use
set_dont_use {TAPCELL* TIE*}

# slew, capacitance, fanout and long wires
estimate_parasitics -placement
repair_design
repair_tie_fanout [lindex $tie_high 0]/[lindex $tie_high 1]
repair_tie_fanout [lindex $tie_low 0]/[lindex $tie_low 1]
detailed_placement

# setup, with the SDC's derates for on-chip variation
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

write_db $build/3_2_place.odb
