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

# input ports
# Sign-off's electrical check wants a buffer at every port that switches.
# The first routed database had 44 input ports (ahb_haddr among them) whose
# wire went straight to logic, so every input but the clocks gets a buffer
# of its own here, ahead of electrical repair. Outputs that leave from logic
# get one too (port_buffers.tcl).
buffer_ports -inputs
source [file join [file dirname [info script]] port_buffers.tcl]
buffer_bare_outputs BUFx4_ASAP7_75t_R
detailed_placement

# slew, capacitance, fanout and long wires
# scan_en reaches every scan flop and clock gate (over 10,000 pins) and
# mbist_mode every collar. The functional SDC holds them by case analysis,
# under which repair_design leaves their nets unbuffered, so they are freed
# for electrical repair and held again for timing repair.
set test_controls [get_ports {scan_en mbist_mode test_mode}]
unset_case_analysis $test_controls
estimate_parasitics -placement
repair_design
set_case_analysis 0 $test_controls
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
