# Detailed route, signals on M2 to M7
source [file join [file dirname [info script]] corners.tcl]
read_db $build/5_1_global_route.odb
set_thread_count $detail_route_threads
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set drc_report $build/reports/detail_route_drc.rpt
file mkdir $build/reports
utl::teeStringBegin
detailed_route \
  -output_drc $drc_report \
  -droute_end_iter 64 \
  -or_seed 1 \
  -save_guide_updates \
  -verbose 1
set log [utl::teeStringEnd]

# The router's own count after its last iteration.
set violations [regexp -all -inline -line {Number of violations = (\d+)} $log]
if {![llength $violations]} {
  error "detailed_route printed no violation count"
}
puts "detailed route: [lindex $violations end] violations, markers in $drc_report"

# Pins that the routes miss stop the flow in the next step (pin_check.tcl),
# which reads the database written here.

# Antennas, by the technology LEF's rules (ASAP7 states none).
check_antennas -report_file $build/reports/antennas.rpt

write_db $build/5_2_detail_route.odb
