# Global placement
source [file join [file dirname [info script]] open.tcl]
read_db $build/2_4_pdn.odb
read_constraints $::env(SDC_FILE)
check_constraints
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# A first pass without the pins places the cells, and the pins then take
# their places on their sides.
global_placement -skip_io -density $place_density -pad_left $place_pad -pad_right $place_pad
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

global_placement -timing_driven -routability_driven \
  -density $place_density -pad_left $place_pad -pad_right $place_pad

write_db $build/3_1_global_place.odb
