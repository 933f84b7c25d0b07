# Timing, area and Vt mix of the placed design in one mode
source [file join [file dirname [info script]] open.tcl]
read_db $build/3_2_place.odb
read_constraints $::env(SDC_FILE)
set_wire_parasitics
estimate_parasitics -placement
set mode [file rootname [file tail $::env(SDC_FILE)]]
set report $build/reports/$mode.place.rpt
file mkdir [file dirname $report]

utl::teeFileBegin $report
check_setup -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Vt mix of the standard cells
set counts [dict create LVT 0 RVT 0 SLVT 0]
set cells 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} continue
  if {[string match TAPCELL* $master]} continue
  dict incr counts [dict get {L LVT R RVT SL SLVT} $tag]
  incr cells
}
dict for {vt count} $counts {
  puts [format "%-5s %6d cells %5.1f%%" $vt $count [expr {100.0 * $count / $cells}]]
}
utl::teeFileEnd
