# ECO on the filled, routed database: threshold-voltage swaps
# Each ASAP7 cell is drawn alike in its three threshold flavours but for the
# implant layer, so a swap keeps every cell's place, pins and wires, and the
# routing stays as the detailed router left it. The swaps are made against
# the extracted parasitics of the filled database:
# - each net over the slew limit gets the fastest flavour of its driver;
# - each setup endpoint below the margin gets faster flavours of the cells
#   on its data path, each kept only if it gains and hold stays above a floor;
# - a hold miss gets slower flavours of the cells on its data path, one at a
#   time, each kept only if setup stays within the margin.
# What swaps leave, a hold miss or a pin over the slew limit, gets delay cells
# or a buffer, which need the routers again (see below).
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] hold_cells.tcl]
read_db $build/5_3_fill.odb
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use
set block [ord::get_db_block]

# parasitics, then the constraints
# The kit has one set of extraction rules, so both corners read one SPEF.
# The SDC picks the register nearest the mean clock arrival as the port
# budgets' reference when it is read, so it is read after the parasitics:
# read before them, on the second routing's ECO database, it picked another
# register, and this stage read setup 10.2 ps better than sign-off
# (pb_data[76], -16.5 against -26.7 ps); read after them, as in the final
# stage, the figure equals sign-off's.
read_spef -corner slow $build/5_3_fill.spef
read_spef -corner fast $build/5_3_fill.spef
set ::clock_tree_built 1
read_sdc $sdc_file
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

# No global route is opened in this session: with the router's incremental
# mode open, the swaps of the second routing's ECO took the routes off the
# swapped cells' nets (130 nets, found by sign-off's LVS). Without it a swap
# keeps every wire.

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
# setup, with the test controls as the functional SDC holds them
# The resizer's own threshold swaps (repair_timing -sequence vt_swap) changed
# nothing on the second routing, so each endpoint below the margin gets
# faster flavours of the cells on its data path, one cell at a time from the
# endpoint back, each kept only if it gains at the endpoint and the worst
# hold slack at either corner stays above its floor.
proc worst_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_cmd min]]
}
proc total_negative {side} {
  return [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}
# The endpoint's own cell comes last: a faster flop or clock gate has less
# setup time, but it also clocks its registers earlier, so it is kept only if
# the total negative setup slack does not grow. On the third routing five
# pb_queue gate enables were left 2 to 11 ps short with every data cell at
# SLVT, against the ICG's 71 ps of setup time at SS.
set setup_margin 10
# The block closes with at least 6 ps of hold slack at every corner, because
# hold inside a block reads 4 to 6 ps worse in flat timing at the top. This
# stage read the third routing's fast-corner hold 1.4 ps better than
# sign-off, so it works to 9 ps.
set hold_floor 9
dict set swaps setup 0
for {set pass 1} {$pass <= 3} {incr pass} {
  set work {}
  foreach path_end [find_timing_paths -path_delay max -slack_max $setup_margin -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint_cell [sta::sta_to_db_inst [[[$path_end vertex] pin] instance]]
    set cells [lmap inst [data_cells $path_end] { $inst getName }]
    if {$endpoint_cell ne "NULL" && $endpoint_cell ne "" && ![[$endpoint_cell getMaster] isBlock]} {
      lappend cells [$endpoint_cell getName]
    }
    lappend work [list [[$path_end vertex] pin] $cells]
  }
  puts "setup pass $pass: [llength $work] endpoints below $setup_margin ps"
  if {![llength $work]} break
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    foreach name $cells {
      set slack [endpoint_setup_slack $endpoint]
      if {$slack >= $setup_margin} break
      set inst [$block findInst $name]
      lassign [flavour_of [[$inst getMaster] getName]] base flavour
      if {$flavour eq "" || $flavour eq "SL"} continue
      set next [dict get {R L L SL} $flavour]
      set hold_before [worst_hold]
      set tns_before [total_negative max]
      set old [$inst getMaster]
      if {![swap_flavour $inst $next]} continue
      if {[endpoint_setup_slack $endpoint] <= $slack + 0.05 || [worst_hold] < min($hold_before, $hold_floor) - 0.01
          || [total_negative max] < $tns_before - 0.01} {
        $inst swapMaster $old
        dict incr swaps undone
      } else {
        dict incr swaps setup
        incr changed
      }
    }
  }
  if {!$changed} break
}
report_corners "after setup swaps"
report_checks -path_delay max -group_path_count 10 -format end -digits 1

set hold_margin $hold_floor
for {set pass 1} {$pass <= 3} {incr pass} {
  # Endpoints and cells are read before any swap: a swap leaves the timer's
  # path objects stale.
  set work {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1] {
    lappend work [list [[$path_end vertex] pin] [lmap inst [data_cells $path_end] { $inst getName }]]
  }
  puts "hold pass $pass: [llength $work] endpoints below $hold_margin ps"
  if {![llength $work]} break
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    foreach name $cells {
      if {[endpoint_hold_slack $endpoint] >= $hold_margin} break
      set inst [$block findInst $name]
      lassign [flavour_of [[$inst getMaster] getName]] base flavour
      if {$flavour eq "" || $flavour eq "R"} continue
      set next [dict get {SL L L R} $flavour]
      set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
      set tns_before [total_negative max]
      set endpoint_before [endpoint_setup_slack $endpoint]
      set old [$inst getMaster]
      if {![swap_flavour $inst $next]} continue
      # A swap stays if the worst setup slack, the endpoint's own and the
      # total negative setup slack all stay within the margin.
      if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < min($setup_before, $setup_margin) - 0.01
          || [endpoint_setup_slack $endpoint] < min($endpoint_before, $setup_margin) - 0.01
          || [total_negative max] < $tns_before - 0.01} {
        $inst swapMaster $old
        dict incr swaps undone
      } else {
        dict incr swaps hold
        incr changed
      }
    }
  }
  if {!$changed} break
}
report_corners "after hold swaps"
report_checks -path_delay min -group_path_count 10 -format end -digits 1
puts "ECO swaps: $swaps"

# Nothing moved and no cell changed its size.
if {[footprints] ne $before} {
  error "the swaps moved or resized a cell"
}

# hold by delay cells, slew by buffers
# Endpoints still below the margin get delay cells at their pins
# (hold_cells.tcl). A net whose loads are still over the slew limit gets a
# buffer halfway between its driver and those loads, which takes them over,
# so that neither half carries the whole wire. The new cells are then placed
# with every other cell held, their nets and the nets they split lose their
# wires, and the global and detailed routers route those again. That
# detailed route costs about what a full route does (on the second routing
# 30% of its first pass after 12 minutes on 13 threads, at 32 GB), so the
# step runs only when sign-off would fail without it, on a hold miss below
# 0 ps or a pin over the slew limit. ECO_DELAY_CELLS=1 runs it always, and
# ECO_DELAY_CELLS=0 never.
set inserted {}
set touched {}
set hold_misses [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]]
set slew_misses [llength [slew_violators]]
set delay_cells [expr {[info exists ::env(ECO_DELAY_CELLS)] ? $::env(ECO_DELAY_CELLS) : ($hold_misses || $slew_misses)}]
puts "after the swaps: $hold_misses endpoints below 0 ps hold, $slew_misses pins over the slew limit; delay cells and buffers [expr {$delay_cells ? "on" : "off"}]"
if {$delay_cells} {
  # The routers see every change from here on.
  global_route -start_incremental -allow_congestion
  lassign [endpoint_delay_cells eco_hold_ $hold_margin $setup_margin] inserted touched short

  set loads [dict create]
  foreach name [slew_violators] {
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      puts "slew: $name is no load pin, left as it is"
      continue
    }
    dict lappend loads [[$iterm getNet] getName] $name
  }
  dict for {net_name names} $loads {
    set net [$block findNet $net_name]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "slew: net $net_name has no driver"
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach name $names {
      lassign [[[$block findITerm $name] getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [sta::find_pin $name]
    }
    set units [$block getDbUnitsPerMicron]
    set x [expr {($driver_x + $sum_x / [llength $names]) / 2.0 / $units}]
    set y [expr {($driver_y + $sum_y / [llength $names]) / 2.0 / $units}]
    # insert_buffer appends a number to the names it is given
    insert_buffer -net [get_nets -quiet $net_name] -load_pins $pins -buffer_cell BUFx4f_ASAP7_75t_R \
      -location [list $x $y] -buffer_name eco_slew_ -net_name eco_slew_net_
    set new_net [[$block findITerm [lindex $names 0]] getNet]
    set buffer [[$new_net getFirstOutput] getInst]
    puts [format "slew: %s at %.1f %.1f um takes %d loads of %s" [$buffer getName] $x $y [llength $pins] $net_name]
    lappend inserted [$buffer getName]
    lappend touched $net_name [$new_net getName]
  }
} else {
  set left [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1]
  puts "delay cells: off; [llength $left] endpoints below 0 ps hold"
  foreach path_end [lrange $left 0 19] {
    puts [format "  %s %.1f ps" [sta::get_full_name [[$path_end vertex] pin]] [sta::time_sta_ui [$path_end slack]]]
  }
}
report_corners "after delay cells"

if {[llength $inserted]} {
  # placement of the new cells alone
  remove_fillers
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getName] in $inserted || [$inst isFixed]} continue
    lappend held [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach item $held {
    lassign $item inst status
    $inst setPlacementStatus $status
  }
  check_placement -verbose
  # The nets that lost or gained a pin route again.
  foreach name [lsort -unique $touched] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -allow_congestion
  set_thread_count $detail_route_threads
  # The router can stop on a pin that it finds no access to (DRT-1231) on
  # nets that were not touched; those nets lose their wires too, and it runs
  # again.
  for {set round 1} {1} {incr round} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route -output_drc $build/reports/eco_route_drc.rpt -droute_end_iter 64 \
        -or_seed 1 -save_guide_updates -verbose 1
    } message]
    set log [utl::teeStringEnd]
    if {!$failed} break
    set nets [lsort -unique [regexp -all -inline {net [^ ]+} "$message\n$log"]]
    puts "detailed route, round $round: $message"
    if {$round >= 3 || ![string match *DRT-1231* "$message\n$log"]} {
      error "the ECO's detailed route stopped: $message"
    }
    foreach item $nets {
      set net [$block findNet [lindex $item 1]]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  set violations [regexp -all -inline -line {Number of violations = (\d+)} $log]
  puts "ECO detailed route: [lindex $violations end end] violations"
  filler_placement $fillers
  check_placement -verbose
  global_connect
  check_supplies
}

report_corners "after the ECO"
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

# Only the new cells and fillers moved.
set after [lsearch -all -inline -not -regexp [footprints] {^(eco_(hold|slew)_\d+|FILLER\S*) }]
set earlier [lsearch -all -inline -not -regexp $before {^FILLER\S* }]
set after [lsearch -all -inline -not -regexp $after {^FILLER}]
if {$after ne $earlier} {
  error "the ECO moved or resized a cell besides its own"
}
# Every net that was routed still is. On the second routing the swaps left
# 130 nets of swapped cells without their routes, which only sign-off's LVS
# check found.
set unrouted {}
foreach name [concat $routed_nets $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted]} {
  error "[llength $unrouted] nets have no routes after the ECO, among them [lrange $unrouted 0 4]"
}
# Whether the routes still reach every pin is checked in the next step
# (pin_check.tcl on this database).

write_db $build/5_4_eco.odb
