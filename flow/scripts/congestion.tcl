# Global-route probe of the placed design: overflow per layer and a congestion map
source [file join [file dirname [info script]] open.tcl]
read_db $build/3_2_place.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
file mkdir $build/reports

# A placement that needs more rip-up rounds than this does not route, so the
# probe stops there and reports the overflow that is left.
global_route -allow_congestion -congestion_iterations $probe_iterations \
  -congestion_report_file $build/reports/congestion.rpt -verbose

# gcell map, every layer and each routing layer alone
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $build/reports/congestion.csv
foreach layer $probe_layers {
  gui::set_heatmap Routing Layer $layer
  gui::set_heatmap Routing rebuild
  gui::dump_heatmap Routing $build/reports/congestion_$layer.csv
}

# pictures: macros under the map, with gcells binned by usage
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc box_line {group box} {
  global dbu
  format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]
}
set floorplan [list [box_line die [$block getDieArea]]]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend floorplan [box_line macro [$inst getBBox]] [box_line outline [$inst getBBox]]
  }
}
file mkdir $build/images
foreach map [concat {{}} $probe_layers] {
  set name [expr {$map eq "" ? "congestion" : "congestion_$map"}]
  set boxes $build/images/$name.boxes
  set channel [open $boxes w]
  puts $channel [join $floorplan \n]
  set csv [open $build/reports/$name.csv]
  gets $csv
  while {[gets $csv line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    set level ""
    foreach bound {50 70 85 100} {
      if {$value >= $bound} {
        set level usage$bound
      }
    }
    if {$value > 100} {
      set level overflow
    }
    if {$level ne ""} {
      puts $channel "$level $x0 $y0 $x1 $y1"
    }
  }
  close $csv
  close $channel
  exec klayout -zz -r [file join [file dirname [info script]] image.py] \
    -rd boxes=$boxes -rd png=$build/images/$name.png -rd width=800 >@ stdout 2>@ stderr
  file delete $boxes
}
