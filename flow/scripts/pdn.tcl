# Power grid
source [file join [file dirname [info script]] open.tcl]
read_db $build/2_3_tapcell.odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps whose M9 shapes
# are the block's supply pins. M8 runs parallel to M6, so it lands on the M5
# straps through M6 and M7 pads. Each M8 strap lies between two M6 pairs,
# which keeps those pads clear of the other supply's M6 straps.
# The pads are as tall as the M8 strap, and the deck allows M6 at most 640 nm
# across, so M8 is 576 nm wide. With 1.6 um straps the pads broke that rule,
# and the via arrays' end rows stood outside the M7 pads (V7.M7.EN.1).
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.576 -spacing 4.824 -pitch 10.8 -offset 3.262
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's deck wants V6 and V7 cuts 78 nm apart and V8 cuts 114 nm, wider
# than pdngen's default arrays.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macro grid
# Over a macro, M6 is the only free horizontal signal layer, so the macro grid
# has no M6 straps: its M5 straps cross the macro's M4 supply pins and rise
# straight to M8. Owning M5 there also takes the core grid's M5 and M6 off the
# macros and their halo.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078}

pdngen

check_supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/2_4_pdn.odb
