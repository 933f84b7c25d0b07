# ECO on the filled database: repair on extracted parasitics, reroute what changed
source [file join [file dirname [info script]] corners.tcl]
read_db $build/5_3_fill.odb
set ::clock_tree_built 1
read_sdc $sdc_file
unset_case_analysis [get_ports {scan_en mbist_mode}]
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

set block [ord::get_db_block]

# parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
read_spef -corner slow $build/5_3_fill.spef
read_spef -corner fast $build/5_3_fill.spef
report_corners "before the ECO"

# Pins and places of every net, to find the ones that the repair touches.
proc net_shapes {} {
  set shapes [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]"
    }
    dict set shapes [$net getName] [lsort $pins]
  }
  return $shapes
}

remove_fillers
set before [net_shapes]
set kept [dict create]
foreach inst [$block getInsts] {
  dict set kept [$inst getName] [[$inst getMaster] getName]
}

# The incremental route has no rip-up rounds of its own. A little congestion
# where the repair adds cells is left to the detailed router, which resolves
# it or reports the markers that the routing check then sees.
global_route -start_incremental -allow_congestion
repair_design
repair_timing -setup -repair_tns 100
repair_hold 10

# Only new and resized cells move in legalisation.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $kept $name] && [dict get $kept $name] eq [[$inst getMaster] getName] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net whose pins changed or moved are removed and routed again.
set after [net_shapes]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO: $rerouted nets to route again"
global_route -end_incremental -allow_congestion -congestion_report_file $build/reports/eco_congestion.rpt

set_thread_count $detail_route_threads
detailed_route \
  -output_drc $build/reports/eco_drc.rpt \
  -droute_end_iter 64 \
  -or_seed 1 \
  -verbose 1
check_antennas -report_file $build/reports/eco_antennas.rpt

filler_placement $fillers
global_connect
check_supplies

write_db $build/5_4_eco.odb
