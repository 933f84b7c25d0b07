# Scan chains, stitched by placement on the placed design
source [file join [file dirname [info script]] open.tcl]
read_db $build/3_2_place.odb

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The clock port behind a register's clock pin, through clock gates and buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      error "clock net [$net getName] is driven by $master"
    }
  }
}

# Registers and input ports in the fan-in of a pin, through a few gates.
proc fanin_sources {iterm depth} {
  set sources {}
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    lappend sources port [$bterm getName]
  }
  foreach pin [$net getITerms] {
    if {![$pin isOutputSignal]} continue
    set inst [$pin getInst]
    if {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      lappend sources register $inst
    } elseif {$depth > 0} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend sources {*}[fanin_sources $input [expr {$depth - 1}]]
        }
      }
    }
  }
  return $sources
}

# scan flops by clock domain
set domains [dict create]
set domain_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source ni {core_clk fab_clk}} {
    error "[$inst getName] is clocked from $source"
  }
  dict set domain_of $inst $source
}

# A synchronizer's first stage stays out of every chain, so that it feeds
# nothing but its second stage. Its scan input takes its own D net.
set first_stages {}
dict for {inst source} $domain_of {
  if {![regexp {\.stage1\$} [$inst getName]]} continue
  set foreign 0
  foreach {kind item} [fanin_sources [$inst findITerm D] 4] {
    if {$kind eq "port" || ($kind eq "register" && [dict exists $domain_of $item] && [dict get $domain_of $item] ne $source)} {
      set foreign 1
    }
  }
  if {!$foreign} {
    error "[$inst getName] is named as a synchronizer stage but samples nothing from outside $source"
  }
  lappend first_stages $inst
}
foreach inst $first_stages {
  dict unset domain_of $inst
  set si [$inst findITerm SI]
  $si disconnect
  $si connect [[$inst findITerm D] getNet]
  puts "not stitched: [$inst getName]"
}
dict for {inst source} $domain_of {
  dict lappend domains $source $inst
}

# chains per domain
# Every domain gets enough chains for the length limit, and the rest go to the
# domains with the longest chains, so that shift time is as short as it can be.
set flop_count 0
set chain_counts [dict create]
dict for {source flops} $domains {
  set count [llength $flops]
  incr flop_count $count
  dict set chain_counts $source [expr {($count + $scan_max_chain_length - 1) / $scan_max_chain_length}]
}
while {[tcl::mathop::+ {*}[dict values $chain_counts]] < $scan_max_chains} {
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
if {[tcl::mathop::+ {*}[dict values $chain_counts]] > $scan_max_chains} {
  error "$flop_count scan flops need more than $scan_max_chains chains of $scan_max_chain_length"
}

# Position of a point on a Hilbert curve of 2^order by 2^order cells.
proc hilbert_index {order x y} {
  set size [expr {1 << $order}]
  set index 0
  for {set step [expr {$size >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {!$ry} {
      if {$rx} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc pin_location {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# order and cut
# Each domain's flops are sorted along a Hilbert curve over the die and cut
# into chains of equal length, so that every chain covers a compact patch.
set die [$block getDieArea]
set order 10
set cells [expr {1 << $order}]
set chains {}
dict for {source flops} $domains {
  set keyed {}
  foreach inst $flops {
    lassign [pin_location [$inst findITerm SI]] x y
    set column [expr {min($cells - 1, int(double($x - [$die xMin]) / [$die dx] * $cells))}]
    set row [expr {min($cells - 1, int(double($y - [$die yMin]) / [$die dy] * $cells))}]
    lappend keyed [list [hilbert_index $order $column $row] $inst]
  }
  set ordered [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set count [dict get $chain_counts $source]
  set total [llength $ordered]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    lappend chains [list $source [lrange $ordered $first $last]]
  }
}

# ports
# Chains and port pairs are matched in order along the south edge, and each
# chain starts at its end nearer the scan input.
set ports {}
for {set index 0} {$index < $scan_max_chains} {incr index} {
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan port pair $index is missing"
  }
  lappend ports [list [lindex [port_location $scan_in] 0] $index $scan_in $scan_out]
}
set ports [lsort -integer -index 0 $ports]
set keyed {}
foreach chain $chains {
  set flops [lindex $chain 1]
  set ends [concat [pin_location [[lindex $flops 0] findITerm SI]] [pin_location [[lindex $flops end] findITerm SI]]]
  lappend keyed [list [expr {min([lindex $ends 0], [lindex $ends 2])}] $chain]
}
set chains [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
# The constraints time the last port pair, scan_in[15] and scan_out[15],
# against fab_clk and the others against core_clk, so fab_clk's one chain
# takes that pair whatever its place, and the core_clk chains take the rest
# in order along the edge.
set fab_chains [lsearch -all -inline -index 0 $chains fab_clk]
set core_chains [lsearch -all -inline -index 0 -not $chains fab_clk]
if {[llength $fab_chains] != 1 || [llength $chains] != $scan_max_chains} {
  error "the constraints expect $scan_max_chains chains, one of them on fab_clk; stitching made [llength $chains] with [llength $fab_chains] on fab_clk"
}
set fab_index [expr {$scan_max_chains - 1}]
set chains [concat $core_chains $fab_chains]
set ports [concat [lsearch -all -inline -index 1 -not -integer $ports $fab_index] [lsearch -all -inline -index 1 -integer $ports $fab_index]]

# stitch
# SDFH has only QN, so the data inverts at every flop of a chain. scan_out
# keeps its port buffer, whose tie-low input now takes the last flop.
set port_buffer BUFx2_ASAP7_75t_L
set stitched {}
foreach chain $chains port [lrange $ports 0 [expr {[llength $chains] - 1}]] {
  lassign $chain source flops
  lassign $port -> index scan_in scan_out
  set start [port_location $scan_in]
  if {[distance $start [pin_location [[lindex $flops end] findITerm SI]]] < [distance $start [pin_location [[lindex $flops 0] findITerm SI]]]} {
    set flops [lreverse $flops]
  }

  set in_net [$scan_in getNet]
  set previous $in_net
  foreach inst $flops {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_buffer ""
  foreach pin [[$scan_out getNet] getITerms] {
    if {[$pin isOutputSignal] && [[[$pin getInst] getMaster] getName] eq $port_buffer} {
      set out_buffer [$pin getInst]
    }
  }
  if {$out_buffer eq ""} {
    error "[$scan_out getName] has no $port_buffer port buffer"
  }
  set input [$out_buffer findITerm A]
  set tie_net [$input getNet]
  $input disconnect
  $input connect $previous
  foreach pin [$tie_net getITerms] {
    set tie [$pin getInst]
    if {[string match TIE* [[$tie getMaster] getName]] && [llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $tie
      break
    }
  }
  if {![llength [$tie_net getITerms]] && ![llength [$tie_net getBTerms]]} {
    odb::dbNet_destroy $tie_net
  }

  # The input port gets its own buffer at the pin.
  lassign $start x y
  set buffer_name "scan_in_buffer_$index"
  insert_buffer -buffer_cell $port_buffer -net [$in_net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $buffer_name -net_name "scan_in_$index"

  lappend stitched [list $index $source $flops]
}

# Trace every chain back from its ports: one domain, no synchronizer stage,
# within the length limit, and every scan flop but the first stages on exactly one chain.
proc scan_input_flops {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "SI"} {
      lappend found [$pin getInst]
    }
  }
  return $found
}
set seen [dict create]
foreach chain $stitched {
  lassign $chain index source flops
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set buffers [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? [$pin getInst] : [continue]} }]
  if {[llength $buffers] != 1} {
    error "scan_in\[$index\] drives [llength $buffers] cells, not one port buffer"
  }
  set net [[[lindex $buffers 0] findITerm Y] getNet]
  set length 0
  while {1} {
    set next [scan_input_flops $net]
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "chain $index forks at net [$net getName]"
    }
    set inst [lindex $next 0]
    if {[dict exists $seen $inst]} {
      error "[$inst getName] is on two chains"
    }
    if {$inst in $first_stages} {
      error "chain $index passes synchronizer stage [$inst getName]"
    }
    if {[dict get $domain_of $inst] ne $source} {
      error "chain $index mixes $source with [dict get $domain_of $inst] at [$inst getName]"
    }
    dict set seen $inst 1
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {$length != [llength $flops] || $length > $scan_max_chain_length} {
    error "chain $index holds $length flops, stitched [llength $flops], limit $scan_max_chain_length"
  }
  set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [lmap pin [$out_net getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }]
  if {[llength $driver] != 1 || [[[lindex $driver 0] findITerm A] getNet] ne $net} {
    error "chain $index does not end at scan_out\[$index\]"
  }
}
if {[dict size $seen] != [dict size $domain_of]} {
  error "[dict size $seen] of [dict size $domain_of] scan flops are on a chain"
}

# chain report
file mkdir $build/reports
set report [open $build/reports/scan_chains.rpt w]
set stitched [lsort -integer -index 0 $stitched]
puts $report [format "%-5s %-8s %6s %10s" chain clock flops wire_um]
foreach chain $stitched {
  lassign $chain index source flops
  set wire 0
  set previous [port_location [$block findBTerm "scan_in\[$index\]"]]
  foreach inst $flops {
    set here [pin_location [$inst findITerm SI]]
    set wire [expr {$wire + [distance $previous $here]}]
    set previous $here
  }
  set wire [expr {$wire + [distance $previous [port_location [$block findBTerm "scan_out\[$index\]"]]]}]
  puts $report [format "%-5d %-8s %6d %10.1f" $index $source [llength $flops] [expr {double($wire) / $dbu}]]
}
puts $report ""
foreach inst $first_stages {
  puts $report "not stitched: [$inst getName]"
}
foreach chain $stitched {
  lassign $chain index source flops
  puts $report ""
  puts $report "chain $index ($source): scan_in\[$index\] -> scan_out\[$index\]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
}
close $report
puts "[llength $stitched] chains, [dict size $seen] flops; see $build/reports/scan_chains.rpt"

# The new port buffers take their rows.
detailed_placement
check_placement -verbose

write_db $build/3_3_scan_stitch.odb
