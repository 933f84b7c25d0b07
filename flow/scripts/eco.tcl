# ECO on the filled, routed database: threshold-voltage swaps
# Each ASAP7 cell is drawn alike in its three threshold flavours but for the
# implant layer, so a swap keeps every cell's place, pins and wires, and the
# routing stays as the detailed router left it. Buffers and larger cells
# would need the router again, and on a routed database it stops on pins
# that it cannot reach (DRT-1231), so they are left out. The swaps are made
# against the extracted parasitics of the filled database:
# - each net over the slew limit gets the fastest flavour of its driver;
# - setup is repaired by swaps alone, with a margin for the difference
#   between this extraction and sign-off's;
# - a hold miss gets slower flavours of the cells on its data path, one at a
#   time, each kept only if setup stays within the margin.
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] pin_check.tcl]
read_db $build/5_3_fill.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# parasitics
# The kit has one set of extraction rules, so both corners read one SPEF.
read_spef -corner slow $build/5_3_fill.spef
read_spef -corner fast $build/5_3_fill.spef
# mbist_mode is free as in the other stages: memory BIST runs at speed.
unset_case_analysis [get_ports mbist_mode]
report_corners "before the ECO"

# Places and sizes of every instance, to show that the ECO moved nothing.
proc footprints {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    lappend found "[$inst getName] [$inst getLocation] [$inst getOrient] [$master getWidth] [$master getHeight]"
  }
  return [lsort $found]
}
set before [footprints]
set routed_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    lappend routed_nets [$net getName]
  }
}

# The resizer reports each swap to the global router, which needs its
# incremental mode open for that. Nothing is routed again.
global_route -start_incremental -allow_congestion

# A cell's name without its flavour, and the flavour: SL (super-low
# threshold, fastest), L or R (regular, slowest).
proc flavour_of {master} {
  if {[regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return [list $base $flavour]
  }
  return {}
}
proc swap_flavour {inst flavour} {
  lassign [flavour_of [[$inst getMaster] getName]] base
  set master [[ord::get_db] findMaster $base$flavour]
  if {$master eq "NULL"} {
    return 0
  }
  $inst swapMaster $master
  return 1
}
set swaps [dict create slew 0 hold 0 undone 0]

# slew
# The pins over the SDC's slew limit, as the timer lists them; the count must
# match its own, or the stage stops.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators -digits 1
  set text [utl::teeStringEnd]
  set pins [regexp -all -inline -line {^(\S+)\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+ \(VIOLATED\)$} $text]
  set pins [lmap {line pin} $pins { set pin }]
  set count [sta::max_slew_violation_count]
  if {[llength $pins] != $count} {
    error "read [llength $pins] slew violations from the report, the timer counts $count"
  }
  return $pins
}
set block [ord::get_db_block]
set violators [slew_violators]
puts "slew: [llength $violators] pins over the limit"
foreach name $violators {
  set iterm [$block findITerm $name]
  if {$iterm eq "NULL"} continue
  set driver ""
  foreach candidate [[$iterm getNet] getITerms] {
    if {[$candidate isOutputSignal]} {
      set driver [$candidate getInst]
    }
  }
  if {$driver eq "" || [[$driver getMaster] isBlock]} continue
  lassign [flavour_of [[$driver getMaster] getName]] base flavour
  if {$flavour eq "" || $flavour eq "SL"} continue
  if {[swap_flavour $driver SL]} {
    puts "  [$driver getName] to SLVT, for $name"
    dict incr swaps slew
  }
}
puts "slew: [llength [slew_violators]] pins over the limit after [dict get $swaps slew] swaps"

# setup, with the test controls as the functional SDC holds them
set setup_margin 15
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
repair_timing -setup -sequence vt_swap -setup_margin $setup_margin -repair_tns 100 \
  -skip_pin_swap -skip_gate_cloning -skip_size_down -skip_buffering -skip_buffer_removal \
  -skip_last_gasp -verbose
# Even so the resizer sized two cells up on the first run of this stage, and
# the footprint check below stopped it. A cell that changed more than its
# flavour goes back to its old cell.
set reverted 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  if {$old eq [$inst getMaster]} continue
  if {[lindex [flavour_of [$old getName]] 0] ne [lindex [flavour_of [[$inst getMaster] getName]] 0]} {
    $inst swapMaster $old
    incr reverted
  }
}
puts "setup: $reverted resized cells put back"
report_corners "after setup swaps"

# hold
# Cells of a path's data part, from the endpoint back to the launching
# register or port.
proc data_cells {path_end} {
  set cells {}
  foreach pin [lrange [[$path_end path] pins] 1 end] {
    if {[catch {sta::sta_to_db_inst [$pin instance]} inst] || $inst eq "NULL" || $inst eq ""} break
    if {$inst in $cells} continue
    lappend cells $inst
    if {[[$inst getMaster] isSequential]} break
  }
  return $cells
}
proc endpoint_hold_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
set hold_margin 5
for {set pass 1} {$pass <= 3} {incr pass} {
  # Endpoints and cells are read before any swap: a swap leaves the timer's
  # path objects stale.
  set work {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend work [list [[$path_end vertex] pin] [lmap inst [data_cells $path_end] { $inst getName }]]
  }
  puts "hold pass $pass: [llength $work] endpoints below $hold_margin ps"
  if {![llength $work]} break
  foreach item $work {
    lassign $item endpoint cells
    foreach name $cells {
      if {[endpoint_hold_slack $endpoint] >= $hold_margin} break
      set inst [$block findInst $name]
      lassign [flavour_of [[$inst getMaster] getName]] base flavour
      if {$flavour eq "" || $flavour eq "R"} continue
      set next [dict get {SL L L R} $flavour]
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set old [$inst getMaster]
      if {![swap_flavour $inst $next]} continue
      set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
      if {$setup_after < min($setup_before, $setup_margin) - 0.01} {
        $inst swapMaster $old
        dict incr swaps undone
      } else {
        dict incr swaps hold
      }
    }
  }
}

report_corners "after the ECO"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1
puts "ECO swaps besides the resizer's setup swaps: $swaps"

# Nothing moved and no cell changed its size.
if {[footprints] ne $before} {
  error "the ECO moved or resized a cell"
}
# Every net that was routed still is. On the second routing the swaps left
# 130 nets of swapped cells without their routes, which only sign-off's LVS
# check found.
set unrouted {}
foreach name $routed_nets {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets lost their routes in the ECO, among them [lrange $unrouted 0 4]"
}
# The routes still reach every macro pin.
set opens [open_block_pins]
if {[llength $opens]} {
  error "[llength $opens] macro pins not reached after the ECO"
}

write_db $build/5_4_eco.odb
