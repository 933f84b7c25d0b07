# Clock arrivals, branch balancing and macro clock taps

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

proc pin_arrival {name clock corner} {
  return [clock_arrival [sta::find_pin $name] $clock $corner]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  return [expr {([lindex $sorted [expr {($count - 1) / 2}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock pins of the registers of a clock, macros aside, grouped by branch.
# A branch starts at the clock pin of the clock gate that drives the
# register, or for an ungated register at the input of its leaf buffer, where
# a delay can be added for the whole branch.
proc clock_branches {clock} {
  sta::worst_slack_cmd max
  set branches [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {[clock_arrival $pin $clock slow] eq ""} continue
    set driver [net_driver [[$inst findITerm [sta::get_name [$pin port]]] getNet]]
    if {$driver eq ""} continue
    if {[string match ICG* [[$driver getMaster] getName]]} {
      dict lappend branches "[$driver getName]/CLK" $pin
    } else {
      dict lappend branches [iterm_name [input_pin $driver]] $pin
    }
  }
  return $branches
}

# Mean register arrival of each branch at a corner.
proc branch_means {branches clock corner} {
  set means [dict create]
  dict for {head pins} $branches {
    dict set means $head [mean [lmap pin $pins { clock_arrival $pin $clock $corner }]]
  }
  return $means
}

# Delay cells for padding, with their delay in ps at the slow and fast
# corners, from a trial insertion in front of a clock gate. Their ratios of
# fast to slow delay run from 0.48 (RVT delay cells) to 0.6 (LVT buffers),
# which lets a chain match a target at both corners.
set ::clock_pad_cells {
  BUFx4f_ASAP7_75t_L  {18 10}
  BUFx2_ASAP7_75t_SL  {17 10}
  BUFx12_ASAP7_75t_L  {22 13}
  BUFx2_ASAP7_75t_R   {33 16}
  HB1xp67_ASAP7_75t_L {32 17}
  HB2xp67_ASAP7_75t_L {44 24}
  HB4xp67_ASAP7_75t_L {72 39}
  HB1xp67_ASAP7_75t_R {48 23}
  HB2xp67_ASAP7_75t_R {78 39}
  HB4xp67_ASAP7_75t_R {99 49}
}

# Chain of at most count cells, from index first of the list on, whose delays
# come nearest to the errors at both corners; {cost cells}.
proc best_chain {error_slow error_fast cells first count} {
  set best [list [expr {max(abs($error_slow), abs($error_fast))}] {}]
  if {$count == 0} {
    return $best
  }
  for {set index $first} {$index < [llength $cells]} {incr index} {
    lassign [lindex $cells $index] cell delay_slow delay_fast
    if {$delay_slow > $error_slow + 10.0} continue
    lassign [best_chain [expr {$error_slow - $delay_slow}] [expr {$error_fast - $delay_fast}] $cells $index [expr {$count - 1}]] cost rest
    set cost [expr {$cost + 0.3}]
    if {$cost < [lindex $best 0]} {
      set best [list $cost [concat [list $cell] $rest]]
    }
  }
  return $best
}

proc insert_pad_cell {pin cell name} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $pin]
  set box [$iterm getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  # A Verilog netlist keeps instances and nets in one name space.
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  set upstream [$iterm getNet]
  $iterm disconnect
  [input_pin $buffer] connect $upstream
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}

# Pads clock pins with delay cells until each meets its target arrival at
# both corners. Each item is {pin probe clock offset_slow offset_fast
# target_slow target_fast}: cells go in front of pin, and the arrival that
# counts is the probe pin's plus the offset (a branch's latency below its
# gate, measured at the gate's output because the gate's delay follows its
# input slew). The first round inserts a whole chain from the table above,
# aimed a tenth short because a chain overshoots more often than not. Each
# later round scales the table by what the item's chain measured and swaps,
# adds or removes one cell where that comes closer at the worse corner. Only
# the table's cells that match pattern are used.
proc pad_clock_pins {items prefix tolerance rounds pattern} {
  global clock_pad_cells
  set cells {}
  dict for {cell delays} $clock_pad_cells {
    if {[string match $pattern $cell]} {
      lappend cells [list $cell {*}$delays]
    }
  }
  set estimates [dict create {*}[concat {*}[lmap entry $cells { list [lindex $entry 0] [lrange $entry 1 2] }]]]
  set chains [dict create]
  set bases [dict create]
  set inserted 0
  for {set round 0} {$round <= $rounds} {incr round} {
    # Cells go in at the pin they pad, and legalisation moves them. Where the
    # gates sit close together it moved them 20 to 30 um (the timer macros'
    # entry gates on the second clock tree), and the zigzag wire made those
    # branches 200 ps later than their target at SS. Each round legalises
    # first, so that it measures the wire that the chain will have.
    detailed_placement
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set misses 0
    set changed 0
    set worst_slow 0.0
    set worst_fast 0.0
    foreach item $items {
      lassign $item pin probe clock offset_slow offset_fast target_slow target_fast
      set now_slow [pin_arrival $probe $clock slow]
      set now_fast [pin_arrival $probe $clock fast]
      set error_slow [expr {$target_slow - $now_slow - $offset_slow}]
      set error_fast [expr {$target_fast - $now_fast - $offset_fast}]
      set worst_slow [expr {max($worst_slow, abs($error_slow))}]
      set worst_fast [expr {max($worst_fast, abs($error_fast))}]
      set worst [expr {max(abs($error_slow), abs($error_fast))}]
      if {$worst <= $tolerance} continue
      incr misses
      if {$round == $rounds} {
        puts [format "  off target: %-50s %6.1f ps slow %6.1f ps fast" $probe $error_slow $error_fast]
        continue
      }

      if {![dict exists $chains $pin]} {
        dict set bases $pin [list $now_slow $now_fast]
        lassign [best_chain [expr {0.9 * $error_slow}] [expr {0.9 * $error_fast}] $cells 0 4] cost chain
        set made {}
        foreach cell [lreverse $chain] {
          lappend made [insert_pad_cell $pin $cell "${prefix}_$inserted"]
          incr inserted
        }
        dict set chains $pin [lreverse $made]
        if {[llength $chain]} {
          incr changed
        }
        continue
      }

      # scale the table to this chain, then the best single swap or addition
      set chain [dict get $chains $pin]
      lassign [dict get $bases $pin] base_slow base_fast
      set sum_slow 0.0
      set sum_fast 0.0
      foreach inst $chain {
        lassign [dict get $estimates [[$inst getMaster] getName]] delay_slow delay_fast
        set sum_slow [expr {$sum_slow + $delay_slow}]
        set sum_fast [expr {$sum_fast + $delay_fast}]
      }
      set scale_slow [expr {$sum_slow > 0 ? ($now_slow - $base_slow) / $sum_slow : 1.0}]
      set scale_fast [expr {$sum_fast > 0 ? ($now_fast - $base_fast) / $sum_fast : 1.0}]
      set best ""
      set best_worst $worst
      foreach candidate $cells {
        lassign $candidate cell new_slow new_fast
        set new_slow [expr {$new_slow * $scale_slow}]
        set new_fast [expr {$new_fast * $scale_fast}]
        set left [expr {max(abs($error_slow - $new_slow), abs($error_fast - $new_fast))}]
        if {$left < $best_worst} {
          set best [list add $cell]
          set best_worst $left
        }
        foreach inst $chain {
          lassign [dict get $estimates [[$inst getMaster] getName]] old_slow old_fast
          set left [expr {max(abs($error_slow + $old_slow * $scale_slow - $new_slow), abs($error_fast + $old_fast * $scale_fast - $new_fast))}]
          if {$left < $best_worst} {
            set best [list swap $cell $inst]
            set best_worst $left
          }
        }
      }
      if {[llength $chain]} {
        set last [lindex $chain end]
        lassign [dict get $estimates [[$last getMaster] getName]] old_slow old_fast
        set left [expr {max(abs($error_slow + $old_slow * $scale_slow), abs($error_fast + $old_fast * $scale_fast))}]
        if {$left < $best_worst} {
          set best [list remove "" $last]
          set best_worst $left
        }
      }
      if {$best eq ""} continue
      lassign $best action cell inst
      if {$action eq "remove"} {
        set output [$inst findITerm Y]
        set downstream [$output getNet]
        set upstream [[input_pin $inst] getNet]
        foreach sink [$downstream getITerms] {
          if {$sink ne $output} {
            $sink disconnect
            $sink connect $upstream
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $downstream
        dict set chains $pin [lrange $chain 0 end-1]
      } elseif {$action eq "swap"} {
        $inst swapMaster [[ord::get_db] findMaster $cell]
      } else {
        dict lappend chains $pin [insert_pad_cell $pin $cell "${prefix}_$inserted"]
        incr inserted
      }
      incr changed
    }
    puts [format "padding round %d: %d of %d pins off by more than %.0f ps (worst %.1f slow, %.1f fast), %d changed" \
      $round $misses [llength $items] $tolerance $worst_slow $worst_fast $changed]
    if {!$changed} break
  }
  return $inserted
}

# Balances a clock's branches at both corners: every branch whose mean
# arrival is more than tolerance ahead of the target at either corner is
# padded up to it. The target is the median register, or with latest the
# latest branch. Clock gates are padded with buffers only: a delay cell's
# slow edge made the gate behind it up to 45 ps later than the cell's own
# delay. Returns the number of cells.
proc balance_branches {clock target tolerance rounds} {
  set branches [clock_branches $clock]
  if {[dict size $branches] < 2} {
    return 0
  }
  sta::worst_slack_cmd max
  set means_slow [branch_means $branches $clock slow]
  set means_fast [branch_means $branches $clock fast]
  if {$target eq "latest"} {
    set target_slow [tcl::mathfunc::max {*}[dict values $means_slow]]
    set target_fast [tcl::mathfunc::max {*}[dict values $means_fast]]
  } else {
    set target_slow [median [register_arrivals $clock slow]]
    set target_fast [median [register_arrivals $clock fast]]
  }
  set items {}
  dict for {head pins} $branches {
    set mean_slow [dict get $means_slow $head]
    set mean_fast [dict get $means_fast $head]
    if {max($target_slow - $mean_slow, $target_fast - $mean_fast) <= $tolerance} continue
    set probe "[file dirname $head]/[expr {[string match */CLK $head] ? "GCLK" : "Y"}]"
    lappend items [list $head $probe $clock \
      [expr {$mean_slow - [pin_arrival $probe $clock slow]}] \
      [expr {$mean_fast - [pin_arrival $probe $clock fast]}] \
      $target_slow $target_fast]
  }
  puts [format "%s: %d branches, %d early, target %.1f ps slow, %.1f ps fast" $clock \
    [dict size $branches] [llength $items] $target_slow $target_fast]
  if {![llength $items]} {
    return 0
  }
  return [pad_clock_pins $items "${clock}_balance" $tolerance $rounds BUF*]
}

# Arrivals at the registers' clock pins, macros aside.
proc register_arrivals {clock corner} {
  sta::worst_slack_cmd max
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

proc register_mean {clock corner} {
  return [mean [register_arrivals $clock $corner]]
}


# A trunk of its own for the macros. For each quarter of the core, a root
# buffer beside the tree's root buffer, on the clock port's net, drives the
# wire to a buffer at the centre of that quarter's macro clock pins. The
# macros then sit three buffers below the port, well ahead of the registers,
# and pad_macros delays each one to its lead. Hung on the output of the
# tree's root buffer instead, the four long wires made every register 100 ps
# later, and with one root buffer for all four the macros were barely ahead.
proc macro_trunk {macros clock cell} {
  set block [ord::get_db_block]
  set port_net [[$block findBTerm $clock] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1} {
    error "$clock drives [llength $loads] cells at its port, not one root buffer"
  }
  set root_place [[lindex $loads 0] getLocation]
  set master [[ord::get_db] findMaster $cell]
  set core [$block getCoreArea]
  set middle_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set groups [dict create]
  foreach inst $macros {
    set box [[$inst findITerm clk] getBBox]
    set side [expr {[$box xMin] > $middle_x ? "east" : "west"}][expr {[$box yMin] > $middle_y ? "north" : "south"}]
    dict lappend groups $side $inst
  }
  dict for {side members} $groups {
    set root [odb::dbInst_create $block $master ${clock}_macro_root_$side]
    $root setLocation {*}$root_place
    $root setPlacementStatus PLACED
    set trunk [odb::dbNet_create $block ${clock}_macro_root_${side}_net]
    $trunk setSigType CLOCK
    [input_pin $root] connect $port_net
    [$root findITerm Y] connect $trunk
    set xs [lmap inst $members { [[$inst findITerm clk] getBBox] xMin }]
    set ys [lmap inst $members { [[$inst findITerm clk] getBBox] yMin }]
    set x [expr {int([mean $xs])}]
    set y [expr {int([mean $ys])}]
    # Repeaters every 90 um or less along the way: a bare wire keeps most of
    # its delay at FF while the registers' buffers speed up, and the far
    # quarter's macros then led by only 2 to 14 ps at FF against 49 to 60 at SS.
    lassign $root_place root_x root_y
    set length [expr {(abs($x - $root_x) + abs($y - $root_y)) / double([$block getDbUnitsPerMicron])}]
    set repeaters [expr {int($length / 90.0)}]
    for {set index 1} {$index <= $repeaters} {incr index} {
      set fraction [expr {double($index) / ($repeaters + 1)}]
      set repeater [odb::dbInst_create $block $master ${clock}_macro_repeater_${side}_$index]
      $repeater setLocation [expr {int($root_x + $fraction * ($x - $root_x))}] [expr {int($root_y + $fraction * ($y - $root_y))}]
      $repeater setPlacementStatus PLACED
      set next [odb::dbNet_create $block ${clock}_macro_repeater_${side}_${index}_net]
      $next setSigType CLOCK
      [input_pin $repeater] connect $trunk
      [$repeater findITerm Y] connect $next
      set trunk $next
    }
    set name ${clock}_macro_trunk_$side
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [input_pin $buffer] connect $trunk
    [$buffer findITerm Y] connect $net
    foreach inst $members {
      [$inst findITerm clk] connect $net
    }
    puts [format "macro trunk %s: %d macros, %.0f um, %d repeaters" $side [llength $members] $length $repeaters]
  }
}

# Pads each macro's clock pin, behind a driver of its own, to lead ps ahead
# of the mean register at both corners.
proc pad_macros {macros clock lead tolerance rounds} {
  set target_slow [expr {[register_mean $clock slow] - $lead}]
  set target_fast [expr {[register_mean $clock fast] - $lead}]
  puts [format "%s: macro target %.1f ps slow, %.1f ps fast" $clock $target_slow $target_fast]
  set items {}
  foreach inst $macros {
    set pin "[$inst getName]/clk"
    set driver [insert_pad_cell $pin BUFx8_ASAP7_75t_L "[string map {. _ [ _ ] _ \\ {}} [$inst getName]]_clock_driver"]
    lappend items [list [iterm_name [input_pin $driver]] $pin $clock 0.0 0.0 $target_slow $target_fast]
  }
  return [pad_clock_pins $items macro_delay $tolerance $rounds *]
}

# Splits a list of {item x y} into groups of at most size items whose box
# spans at most span (in database units), halving the longer side at the
# median.
proc split_by_place {points size span} {
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && max($width, $height) <= $span || [llength $points] < 2} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_by_place [lrange $sorted $half end] $size $span]]
}

# Clock gates by their registers
# Every clock gate on one of the root nets is given the master cell and
# copies with the same enables, so that each gate drives one group of at
# most size sinks within span um, and is placed at the centre of its group.
# Returns the number of copies.
proc split_clock_gates {roots master size span} {
  set block [ord::get_db_block]
  set gate_master [[ord::get_db] findMaster $master]
  set span [expr {round($span * [$block getDbUnitsPerMicron])}]
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set root [[$inst findITerm CLK] getNet]
    if {$root eq "NULL" || [$root getName] ni $roots} continue
    set gated [[$inst findITerm GCLK] getNet]
    set points {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isInputSignal]} continue
      set box [$iterm getBBox]
      lappend points [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {![llength $points]} continue
    $inst swapMaster $gate_master
    set base [string map {. _ [ _ ] _ \\ {}} [$inst getName]]
    set index 0
    foreach group [split_by_place $points $size $span] {
      set x [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 1 }]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap point $group { lindex $point 2 }]] / double([llength $group]))}]
      if {$index == 0} {
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block $gate_master "${base}_$index"]
        set net [odb::dbNet_create $block "${base}_${index}_clock"]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          set source [[$inst findITerm $pin] getNet]
          if {$source ne "NULL"} {
            [$gate findITerm $pin] connect $source
          }
        }
        [$gate findITerm GCLK] connect $net
        foreach point $group {
          set iterm [lindex $point 0]
          $iterm disconnect
          $iterm connect $net
        }
        incr added
      }
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      incr index
    }
  }
  return $added
}

# Registers beside other clock loads
# Sink clustering can leave a few registers on a net of the tree that also
# drives leaf buffers. Such a net is long and heavily loaded, and on the first
# routed database three registers on one had 87.9 ps of clock slew at the
# typical corner (the limit is 60 ps). Each such group of registers, and the
# clock gates beside them, gets a leaf buffer of its own at its centre, as
# every other register has. Ungated registers on a leaf net with clock gates
# get one too: it stands for the gates' delay, and a pad in front of it
# delays those registers alone.
proc buffer_trunk_registers {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    set buffers 0
    set gates {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[string match clkbuf_* [$load getName]]} {
        incr buffers
      } elseif {[[$load getMaster] isBlock]} {
        continue
      } elseif {[string match ICG* $name]} {
        lappend gates $iterm
      } elseif {[[$load getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
    if {$buffers} {
      set registers [concat $registers $gates]
    } elseif {![llength $gates]} {
      continue
    }
    if {![llength $registers]} continue
    set x 0
    set y 0
    foreach iterm $registers {
      set box [[$iterm getInst] getBBox]
      incr x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $registers]
    set name "clkleaf_$inserted\_[$net getName]"
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [expr {$x / $count}] [expr {$y / $count}]
    $buffer setPlacementStatus PLACED
    set leaf [odb::dbNet_create $block ${name}_net]
    $leaf setSigType CLOCK
    [input_pin $buffer] connect $net
    [$buffer findITerm Y] connect $leaf
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect $leaf
    }
    incr inserted
  }
  puts "leaf buffers for registers beside other clock loads: $inserted"
  return $inserted
}
