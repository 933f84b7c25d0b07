# Holds a placed tpe_top and the flow settings to the floorplan and scan targets.
# CHECKED_ODB names the database; SETTINGS_OVERRIDE, if set, is sourced after the settings.

source $::env(FLOW_SETTINGS)
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
  source $::env(SETTINGS_OVERRIDE)
}
set build $::env(BUILD_DIR)
read_db $::env(CHECKED_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

set failures 0
proc verdict {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc level {layer_name} {
  set layer [$::tech findLayer $layer_name]
  if {$layer eq "NULL"} {
    return 99
  }
  return [$layer getRoutingLevel]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# settings
verdict [expr {$core_utilization == 0.53}] "settings utilization" "starting utilization $core_utilization, target 0.53"
verdict [expr {$die_aspect == 1.6}] "settings aspect" "die aspect $die_aspect, target 1.6"
foreach {name layers} [list signal_layers $signal_layers clock_layers $clock_layers \
                         pin_layers_horizontal $pin_layers_horizontal pin_layers_vertical $pin_layers_vertical] {
  set levels [lmap layer $layers { level $layer }]
  set ok [expr {[tcl::mathfunc::min {*}$levels] >= 1 && [tcl::mathfunc::max {*}$levels] <= 7}]
  verdict $ok "settings $name" "$layers, signals only on M1 to M7"
}
verdict [expr {$power_pin_layer eq "M9"}] "settings supply pins" "block supply pins on $power_pin_layer, target M9"
verdict [expr {$scan_max_chains <= 16 && $scan_max_chain_length <= 650}] "settings scan" \
  "$scan_max_chains chains of at most $scan_max_chain_length flops, limit 16 of 650"

# outline
set die [$block getDieArea]
set width [microns [$die dx]]
set height [microns [$die dy]]
set aspect [expr {$width / $height}]
verdict [expr {abs($aspect - 1.6) <= 0.005 * 1.6 && $width > $height}] "outline" \
  [format "die %.3f x %.3f um, aspect %.4f" $width $height $aspect]

# starting utilization, from the floorplan checkpoint
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $build/2_1_floorplan.odb
set start_block [[$start_db getChip] getBlock]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set utilization [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}]
verdict [expr {abs($utilization - 0.53) <= 0.02}] "utilization" \
  [format "%.1f%% of the core at the floorplan, target 53%% within 2 points" [expr {100 * $utilization}]]
odb::dbDatabase_destroy $start_db

# macros: row, orientation, and pin edges facing the channel
set macros {}
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  lappend macros $inst
  set name [$inst getName]
  set box [$inst getBBox]
  set row [expr {[$box yMin] > $middle ? "north" : "south"}]
  if {[regexp {g_bank\\?\[([0-7])\\?\]\.u_sram_(lo|hi)\.} $name -> bank half]} {
    set planned_row [expr {$bank % 2 ? "south" : "north"}]
    set planned [dict get $bank_orient $planned_row $half]
  } elseif {[regexp {g_macro\\?\[([0-3])\\?\]\.u_sram\.} $name -> macro]} {
    set planned_row [expr {$macro < 2 ? "north" : "south"}]
    set planned [dict get $timer_orient $planned_row]
  } else {
    verdict 0 "macro $name" "not in the plan"
    continue
  }
  verdict [expr {$row eq $planned_row && [$inst getOrient] eq $planned && [$inst isFixed]}] "macro $name" \
    "[$inst getOrient] in the $row row, plan $planned in the $planned_row row"
}
verdict [expr {[llength $macros] == 20}] "macro count" "[llength $macros] macros, plan 20"

# macro pins on the M4 and M5 tracks
proc track_grid {layer_name axis} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
set pin_rows [track_grid M4 y]
set pin_columns [track_grid M5 x]
set off_track {}
set macro_pins 0
foreach inst $macros {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
    incr macro_pins
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($x - [lindex $pin_columns 0]) % [lindex $pin_columns 1] || ($y - [lindex $pin_rows 0]) % [lindex $pin_rows 1]} {
      lappend off_track "[$inst getName]/[[$pin getMTerm] getName]"
    }
  }
}
verdict [expr {$macro_pins > 0 && [llength $off_track] == 0}] "macro pins on tracks" \
  "[llength $off_track] of $macro_pins macro signal pins off the M4 and M5 tracks [lrange $off_track 0 2]"

# each local read mux pair shares one channel column
set columns [dict create]
foreach inst $macros {
  if {[regexp {g_bank\\?\[([0-7])\\?\]\.u_sram_(lo|hi)\.} [$inst getName] -> bank half]} {
    dict lappend columns [expr {$bank / 2}] [$inst getName] [[$inst getBBox] xMin]
  }
}
foreach pair [lsort [dict keys $columns]] {
  set spans {}
  foreach {name x} [dict get $columns $pair] {
    lappend spans $x
  }
  set lefts [lsort -unique -integer $spans]
  verdict [expr {[llength $spans] == 4 && [llength $lefts] == 2}] "pair column $pair" \
    "banks [expr {2 * $pair}] and [expr {2 * $pair + 1}] stand at [llength $lefts] macro positions across the rows, plan 2"
}

# keep-outs: back-to-back macros have a placement blockage over their gap,
# and channels between facing pin edges are at least bank_channel wide
set blockages [$block getBlockages]
set gaps 0
set covered 0
set narrow {}
foreach inst $macros {
  set box [$inst getBBox]
  foreach other $macros {
    set far [$other getBBox]
    if {[$box yMax] <= [$far yMin] || [$far yMax] <= [$box yMin]} continue
    set gap [microns [expr {[$far xMin] - [$box xMax]}]]
    if {$gap <= 0} continue
    set faces_pins [expr {[$inst getOrient] in {MY R180} && [$other getOrient] in {R0 MX}}]
    if {$faces_pins && $gap < $bank_channel - 0.01} {
      lappend narrow [format "%s %.2f um" [$inst getName] $gap]
    }
    if {$gap > 2 * $macro_gap} continue
    incr gaps
    foreach blockage $blockages {
      set keepout [$blockage getBBox]
      if {[$blockage isSoft]} continue
      if {[$keepout xMin] <= [$box xMax] && [$keepout xMax] >= [$far xMin] &&
          [$keepout yMin] <= max([$box yMin], [$far yMin]) && [$keepout yMax] >= min([$box yMax], [$far yMax])} {
        incr covered
        break
      }
    }
  }
}
verdict [expr {$gaps == 4 && $covered == $gaps}] "keep-outs" "$covered of $gaps back-to-back gaps under a placement blockage, plan 4"
verdict [expr {![llength $narrow]}] "channels" "channels narrower than $bank_channel um: [expr {[llength $narrow] ? $narrow : "none"}]"
foreach inst $macros {
  if {![regexp {g_macro} [$inst getName]]} continue
  set box [$inst getBBox]
  set gap ""
  foreach other $macros {
    set far [$other getBBox]
    if {[$far xMax] > [$box xMin] || [$box yMax] <= [$far yMin] || [$far yMax] <= [$box yMin]} continue
    set width [microns [expr {[$box xMin] - [$far xMax]}]]
    if {$gap eq "" || $width < $gap} {
      set gap $width
    }
  }
  verdict [expr {$gap ne "" && $gap >= $timer_channel - 0.01}] "timer channel [$inst getName]" \
    "pin channel [expr {$gap eq "" ? "open" : [format "%.2f um" $gap]}], plan $timer_channel um"
}
set rows_over_macros 0
foreach row [$block getRows] {
  set row_box [$row getBBox]
  foreach inst $macros {
    set box [$inst getBBox]
    if {[$row_box xMin] < [$box xMax] && [$box xMin] < [$row_box xMax] && [$row_box yMin] < [$box yMax] && [$box yMin] < [$row_box yMax]} {
      incr rows_over_macros
    }
  }
}
verdict [expr {$rows_over_macros == 0}] "row halo" "$rows_over_macros rows run under a macro"

# pins: side per interface, signal layers, supply pins
proc side_of {box} {
  set die [$::block getDieArea]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}
set misplaced {}
set unplanned {}
set pins_checked 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set planned ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  if {$planned eq ""} {
    lappend unplanned $name
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[side_of $box] ne $planned || [level $layer] > 7} {
        lappend misplaced "$name ([side_of $box], $layer)"
      }
    }
  }
  incr pins_checked
}
verdict [expr {![llength $unplanned]}] "pin plan" "ports without a side: [expr {[llength $unplanned] ? $unplanned : "none"}]"
verdict [expr {![llength $misplaced]}] "pin sides" \
  "$pins_checked ports, off their side or above M7: [expr {[llength $misplaced] ? [lrange $misplaced 0 9] : "none"}]"
foreach supply {VDD VSS} {
  set layers {}
  set bterm [$block findBTerm $supply]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  set layers [lsort -unique $layers]
  verdict [expr {$layers eq $power_pin_layer}] "supply pins $supply" "on [expr {[llength $layers] ? $layers : "no layer"}]"
}

# routing layers: nothing but the supplies above M7
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[level [[$shape getTechLayer] getName]] > 7} {
        incr high_wires
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [level [[$box getTechLayer] getName]] > 7} {
        incr high_wires
      }
    }
  }
}
verdict [expr {$high_wires == 0}] "signal layers" "$high_wires signal shapes above M7"

# scan: every flop but the reset synchronizers is a scan flop on scan_en
proc driving_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return ""
}
set scan_flops {}
set plain_flops {}
set bad_enable {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    lappend scan_flops $inst
    if {[driving_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
      lappend bad_enable [$inst getName]
    }
  } elseif {[regexp {^(DFF|SDFL|DHL|DLL)} $master]} {
    lappend plain_flops $inst
  }
}
set synchronizers 0
foreach inst $plain_flops {
  set source [driving_port [[$inst findITerm D] getNet]]
  if {$source in {core_rst_n fab_rst_n}} {
    incr synchronizers
  }
}
verdict [expr {[llength $plain_flops] == 4 && $synchronizers == 2}] "plain flops" \
  "[llength $plain_flops] flops without scan, of which $synchronizers take a reset pin; plan: the two reset synchronizers' 4 flops"
verdict [expr {[llength $scan_flops] > 0 && ![llength $bad_enable]}] "scan enable" \
  "[llength $scan_flops] scan flops, [llength $bad_enable] with SE not on scan_en"

# chains
# Before stitching every SI takes its own flop's QN, and the chains are those
# that scan_stitch.tcl will cut: it leaves out the synchronizers' first stages,
# gives each clock domain enough chains for the length setting, hands the rest
# of the chain count to the domains with the longest chains, and cuts each
# domain into chains of equal length. The partition is computed again here
# from the same settings (scan_stitch.tcl keeps its own copy), so a design or
# setting that cannot be stitched in 16 chains of 650 fails at placement.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return "no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $master
    }
  }
  return "no net"
}

# The scan flops whose SI a net reaches, through buffers and delay cells.
proc next_scan_flops {net} {
  set found {}
  set nets [list $net]
  set visited 0
  while {[llength $nets] && [incr visited] <= 1000} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set domains [dict create]
set domain_of [dict create]
set first_stages {}
set unclocked {}
set own_loops 0
foreach inst $scan_flops {
  if {[regexp {\.stage1\$} [$inst getName]]} {
    lappend first_stages $inst
    continue
  }
  set source [clock_port [$inst findITerm CLK]]
  if {$source ni {core_clk fab_clk}} {
    lappend unclocked "[$inst getName] ($source)"
    continue
  }
  dict lappend domains $source $inst
  dict set domain_of $inst $source
  if {$inst in [next_scan_flops [[$inst findITerm QN] getNet]]} {
    incr own_loops
  }
}
set flop_count [dict size $domain_of]
set stitched 0
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] && [llength [next_scan_flops [$bterm getNet]]]} {
    incr stitched
  }
}

if {!$stitched} {
  set chain_counts [dict create]
  dict for {source flops} $domains {
    dict set chain_counts $source [expr {([llength $flops] + $scan_max_chain_length - 1) / $scan_max_chain_length}]
  }
  while {$flop_count && [tcl::mathop::+ {*}[dict values $chain_counts]] < $scan_max_chains} {
    set longest ""
    set longest_length 0
    dict for {source chains} $chain_counts {
      set length [expr {double([llength [dict get $domains $source]]) / $chains}]
      if {$length > $longest_length} {
        set longest $source
        set longest_length $length
      }
    }
    dict incr chain_counts $longest
  }
  set chains 0
  set longest 0
  set detail {}
  dict for {source count} $chain_counts {
    set flops [llength [dict get $domains $source]]
    set length [expr {($flops + $count - 1) / $count}]
    incr chains $count
    set longest [expr {max($longest, $length)}]
    lappend detail "$source $flops flops in $count of at most $length"
  }
  set fab_chains [expr {[dict exists $chain_counts fab_clk] ? [dict get $chain_counts fab_clk] : 0}]
  verdict [expr {$flop_count > 0 && $own_loops == $flop_count && ![llength $unclocked] &&
                 $chains <= 16 && $longest <= 650 && $chains == $scan_max_chains && $fab_chains == 1}] "scan chains" \
    "not stitched, $flop_count scan flops will make $chains chains, longest $longest flops, limit 16 of 650\
     ([expr {[llength $detail] ? [join $detail {, }] : "no scan flop on core_clk or fab_clk"}]);\
     settings $scan_max_chains chains of at most $scan_max_chain_length, one on fab_clk;\
     $own_loops with SI on their own QN, [llength $first_stages] first stages left out,\
     [llength $unclocked] on another clock[expr {[llength $unclocked] ? " [lrange $unclocked 0 2]" : ""}]"
} else {
  # stitched: from each scan_in port along SI and QN
  set lengths {}
  set chained [dict create]
  set broken {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_in* [$bterm getName]]} continue
    set next [next_scan_flops [$bterm getNet]]
    set length 0
    set clocks {}
    while {[llength $next] == 1} {
      set inst [lindex $next 0]
      if {[dict exists $chained $inst] || ![dict exists $domain_of $inst]} {
        lappend broken "[$bterm getName] reaches [$inst getName] twice or off the chained flops"
        break
      }
      dict set chained $inst 1
      lappend clocks [dict get $domain_of $inst]
      incr length
      set next [next_scan_flops [[$inst findITerm QN] getNet]]
    }
    if {[llength $next] > 1} {
      lappend broken "[$bterm getName] forks after $length flops"
    }
    if {[llength [lsort -unique $clocks]] > 1} {
      lappend broken "[$bterm getName] mixes [lsort -unique $clocks]"
    }
    if {$length} {
      lappend lengths $length
    }
  }
  set chains [llength $lengths]
  set longest [expr {$chains ? [tcl::mathfunc::max {*}$lengths] : 0}]
  verdict [expr {$flop_count > 0 && ![llength $unclocked] && ![llength $broken] && $chains <= 16 && $longest <= 650 &&
                 $chains <= $scan_max_chains && $longest <= $scan_max_chain_length && [dict size $chained] == $flop_count}] "scan chains" \
    "stitched: $chains chains, longest $longest flops, limit 16 of 650, settings $scan_max_chains of $scan_max_chain_length; [dict size $chained] of $flop_count scan flops chained,\
     [llength $first_stages] first stages left out, [llength $unclocked] on another clock[expr {[llength $unclocked] ? " [lrange $unclocked 0 2]" : ""}];\
     faults: [expr {[llength $broken] ? [lrange $broken 0 2] : "none"}]"
}

if {$failures} {
  error "$failures floorplan or scan targets missed"
}
puts "all floorplan and scan targets met"
