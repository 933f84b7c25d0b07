# Clock trees, macro clocks and timing repair at the slow and fast corners
source [file join [file dirname [info script]] corners.tcl]
read_db $build/3_3_scan_stitch.odb
read_sdc $sdc_file
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM clock pins off the tree
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers. They are hung on the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName] is clocked by [[$pin getNet] getName], not core_clk"
  }
  $pin disconnect
  lappend macros $inst
}

# trees
# Dummy loads balance nothing here, so they are left out.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load

# Port budgets follow the tree, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file

# Shift and memory BIST paths are repaired along with the functional ones:
# scan_en and mbist_mode are left free here, and sign-off holds them in each mode.
unset_case_analysis [get_ports {scan_en mbist_mode}]
estimate_parasitics -placement

# Latest arrival of the clock's rising edge at a pin, in ps, at one corner.
proc clock_arrival {pin clock corner} {
  set latest ""
  set paths [[lindex [$pin vertices] 0] path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) } [$path tag] -> scene source] || $scene ne $corner || $source ne $clock} continue
    set time [sta::time_sta_ui [$path arrival]]
    if {$latest eq "" || $time > $latest} {
      set latest $time
    }
  }
  $paths finish
  return $latest
}

# Arrivals at the registers' clock pins, macros aside.
proc register_arrivals {clock corner} {
  set times {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
    set time [clock_arrival $pin $clock $corner]
    if {$time ne ""} {
      lappend times $time
    }
  }
  return $times
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# macro clocks
# Each macro gets a buffer beside its clock pin, fed from the net of the
# register tree whose arrival puts the macro macro_lead ahead of the mean
# register at the slow corner. Only nets ahead of every clock gate qualify,
# and a tap far from the macro costs 0.2 ps a micron in the choice.
set macro_lead 50.0
set tolerance 10.0
set macro_buffer BUFx4_ASAP7_75t_L
report_worst_slack -max -digits 1
set target [expr {[mean [register_arrivals core_clk slow]] - $macro_lead}]

set taps {}
set nets [list [[$block findBTerm core_clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm Y]
    set places [list [center [$inst getBBox]]]
    foreach sink [[$output getNet] getITerms] {
      lappend places [center [[$sink getInst] getBBox]]
    }
    set arrival [clock_arrival [sta::find_pin "[$inst getName]/Y"] core_clk slow]
    lappend taps [list [$output getNet] $arrival $places]
    lappend nets [$output getNet]
  }
}
puts "[llength $taps] nets of the core_clk tree ahead of its clock gates, macro target [format %.1f $target] ps"

proc choose_tap {wanted place} {
  global taps dbu
  set best ""
  set best_cost 1e9
  foreach tap $taps {
    lassign $tap net arrival places
    set nearest 1e9
    foreach spot $places {
      set nearest [expr {min($nearest, (abs([lindex $spot 0] - [lindex $place 0]) + abs([lindex $spot 1] - [lindex $place 1])) / double($dbu))}]
    }
    set cost [expr {abs($arrival - $wanted) + 0.2 * $nearest}]
    if {$cost < $best_cost} {
      set best $tap
      set best_cost $cost
    }
  }
  return $best
}

set buffer_master [[ord::get_db] findMaster $macro_buffer]
set hung {}
set index 0
foreach inst $macros {
  set pin [$inst findITerm clk]
  set place [center [$pin getBBox]]
  set box [$inst getBBox]
  if {[lindex $place 0] - [$box xMin] < [$box xMax] - [lindex $place 0]} {
    set x [expr {[$box xMin] - int(2.5 * $dbu) - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + int(2.5 * $dbu)}]
  }
  set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
  $buffer setLocation $x [lindex $place 1]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block "macro_clock_$index"]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set tap [choose_tap [expr {$target - 20.0}] $place]
  [$buffer findITerm A] connect [lindex $tap 0]
  lappend hung [list $inst $buffer $tap]
  incr index
}

# One more choice for each macro off its target, from the measured offset.
estimate_parasitics -placement
report_worst_slack -max -digits 1
foreach item $hung {
  lassign $item inst buffer tap
  set error [expr {[clock_arrival [sta::find_pin "[$inst getName]/clk"] core_clk slow] - $target}]
  if {abs($error) > $tolerance} {
    set input [$buffer findITerm A]
    $input disconnect
    set tap [choose_tap [expr {[lindex $tap 1] - $error}] [center [[$inst findITerm clk] getBBox]]]
    $input connect [lindex $tap 0]
  }
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1

# Insertion delay and skew of each clock at its registers, and each macro's
# lead on the mean register of core_clk.
proc report_clock_tree {file} {
  global macros
  set report [open $file w]
  foreach corner {slow fast} {
    foreach clock {core_clk fab_clk} {
      set times [lsort -real [register_arrivals $clock $corner]]
      puts $report [format "%-8s %-4s registers %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
        $clock $corner [llength $times] [lindex $times 0] [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    set registers [mean [register_arrivals core_clk $corner]]
    foreach inst $macros {
      set arrival [clock_arrival [sta::find_pin "[$inst getName]/clk"] core_clk $corner]
      puts $report [format "%-4s macro %-45s arrival %6.1f lead %5.1f ps" \
        $corner [$inst getName] $arrival [expr {$registers - $arrival}]]
    }
  }
  close $report
}
file mkdir $build/reports
report_worst_slack -max -digits 1
report_clock_tree $build/reports/clock_tree.rpt
puts [exec cat $build/reports/clock_tree.rpt]

report_corners "after the tree"

# electrical repair, then setup, then hold
repair_design
repair_timing -setup -repair_tns 100
repair_hold 10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_clock_tree $build/reports/clock_tree.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

global_connect
check_supplies

write_db $build/4_1_cts.odb
