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
# A branch starts at the clock pin of the nearest clock gate above the
# register, or for ungated registers at the input of the tree builder's
# register-tree root buffer (clkbuf_regs_*), where a delay can be added for
# the whole branch.
proc clock_branches {clock} {
  sta::worst_slack_cmd max
  set branches [dict create]
  foreach pin [sta::all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    if {[clock_arrival $pin $clock slow] eq ""} continue
    set net [[$inst findITerm [sta::get_name [$pin port]]] getNet]
    set head ""
    while {$head eq ""} {
      set driver [net_driver $net]
      if {$driver eq ""} break
      if {[string match ICG* [[$driver getMaster] getName]]} {
        set head "[$driver getName]/CLK"
      } elseif {[string match clkbuf_regs_* [$driver getName]]} {
        set head [iterm_name [input_pin $driver]]
      } else {
        set net [[input_pin $driver] getNet]
      }
    }
    if {$head ne ""} {
      dict lappend branches $head $pin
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
# adds or removes one cell where that comes closer at the worse corner.
proc pad_clock_pins {items prefix tolerance rounds} {
  global clock_pad_cells
  set cells {}
  dict for {cell delays} $clock_pad_cells {
    lappend cells [list $cell {*}$delays]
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
      if {[llength $chain] > 1} {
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

# Balances a clock's branches at both corners: every branch is padded up to
# the latest branch's mean arrival. Returns the number of cells.
proc balance_branches {clock tolerance rounds} {
  set branches [clock_branches $clock]
  if {[dict size $branches] < 2} {
    return 0
  }
  sta::worst_slack_cmd max
  set means_slow [branch_means $branches $clock slow]
  set means_fast [branch_means $branches $clock fast]
  set target_slow [tcl::mathfunc::max {*}[dict values $means_slow]]
  set target_fast [tcl::mathfunc::max {*}[dict values $means_fast]]
  set items {}
  dict for {head pins} $branches {
    set probe "[file dirname $head]/[expr {[string match */CLK $head] ? "GCLK" : "Y"}]"
    lappend items [list $head $probe $clock \
      [expr {[dict get $means_slow $head] - [pin_arrival $probe $clock slow]}] \
      [expr {[dict get $means_fast $head] - [pin_arrival $probe $clock fast]}] \
      $target_slow $target_fast]
  }
  puts [format "%s: %d branches, target %.1f ps slow, %.1f ps fast" $clock [llength $items] $target_slow $target_fast]
  return [pad_clock_pins $items "${clock}_balance" $tolerance $rounds]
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

# Pads each macro's clock pin to lead ps ahead of the mean register at both
# corners. The tree builder hangs the macros on the clock gates' tree, which
# reaches them well ahead of the registers. The clock pin takes 25 fF, so a
# BUFx8 drives it and the delay cells go in front of that buffer.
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
  return [pad_clock_pins $items macro_delay $tolerance $rounds]
}

# Registers left on a trunk net
# Sink clustering can leave a few registers on a net of the tree that also
# drives leaf buffers. Such a net is long and heavily loaded, and on the first
# routed database three registers on one had 87.9 ps of clock slew at the
# typical corner (the limit is 60 ps). Each such group of registers gets a
# leaf buffer of its own at its centre, as every other register has.
proc buffer_trunk_registers {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  set inserted 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} continue
    set buffers 0
    set registers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set name [[$load getMaster] getName]
      if {[string match clkbuf_* [$load getName]]} {
        incr buffers
      } elseif {[[$load getMaster] isBlock] || [string match ICG* $name]} {
        continue
      } elseif {[[$load getMaster] isSequential]} {
        lappend registers $iterm
      }
    }
    if {!$buffers || ![llength $registers]} continue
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
    puts "leaf buffer $name for $count registers on [$net getName] ($buffers buffers)"
    incr inserted
  }
  return $inserted
}
