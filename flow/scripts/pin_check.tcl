# Pins that their net's routing misses
# The detailed router's own connectivity check only sees the pins that a wire
# end touches, so a wire that stops short of a pin leaves no violation. On
# three routings the wires of several address nets of bank 4's lo macro
# stopped at a via 0.13 to 0.24 um east of the pin, and only sign-off's LVS check
# saw it. Every pin of every routed signal net is checked here against its
# net's wire, and a pin that no wire reaches stops the flow.
# PIN_CHECK_ODB names the database and PIN_CHECK_REPORT the list of misses.
read_db $::env(PIN_CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Rectangles of a wire, by layer name: each segment widened by half the
# layer's width at its sides and ends, and each via's own shapes. Patches
# (RECT) are left out, so a pin that only a patch touches counts as missed.
proc wire_shapes {wire} {
  set shapes [dict create]
  set decoder [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $decoder $wire
  set layer ""
  set last ""
  while {1} {
    set op [odb::dbWireDecoder_next $decoder]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [odb::dbWireDecoder_getLayer $decoder]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [odb::dbWireDecoder_getPoint $decoder] 0 1]
      lassign $point x2 y2
      lassign [expr {$last eq "" ? $point : $last}] x1 y1
      set half [expr {[$layer getWidth] / 2}]
      dict lappend shapes [$layer getName] [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                                                 [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [odb::dbWireDecoder_getVia $decoder]
      } else {
        set via [odb::dbWireDecoder_getTechVia $decoder]
      }
      lassign $last x y
      foreach box [$via getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer eq "NULL" || [$box_layer getType] ne "ROUTING"} continue
        dict lappend shapes [$box_layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                                       [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
      set layer [expr {$layer eq [$via getBottomLayer] ? [$via getTopLayer] : [$via getBottomLayer]}]
    }
  }
  odb::delete_dbWireDecoder $decoder
  return $shapes
}

proc touches {shapes layer x1 y1 x2 y2} {
  if {![dict exists $shapes $layer]} {
    return 0
  }
  foreach rect [dict get $shapes $layer] {
    lassign $rect a b c d
    if {$c >= $x1 && $a <= $x2 && $d >= $y1 && $b <= $y2} {
      return 1
    }
  }
  return 0
}

# every pin of every routed signal net
# A pin counts as reached when a wire shape on one of its layers touches
# the pin's placed extent on that layer.
set opens {}
set checked 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  if {[llength $iterms] + [llength $bterms] < 2} continue
  set wire [$net getWire]
  set shapes [expr {$wire eq "NULL" ? [dict create] : [wire_shapes $wire]}]
  foreach iterm $iterms {
    incr checked
    set box [$iterm getBBox]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
          lappend layers [$layer getName]
        }
      }
    }
    set reached 0
    foreach layer [lsort -unique $layers] {
      if {[touches $shapes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
        set reached 1
        break
      }
    }
    if {!$reached} {
      lappend opens [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$net getName] [join [lsort -unique $layers] ,] \
        [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
  }
  foreach bterm $bterms {
    incr checked
    set reached 0
    set where ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set where [list $layer [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
        if {[touches $shapes $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
          set reached 1
        }
      }
    }
    if {!$reached} {
      lappend opens [concat [list [$bterm getName] [$net getName]] $where]
    }
  }
}

# report, and stop on any miss
set report $::env(PIN_CHECK_REPORT)
file mkdir [file dirname $report]
set out [open $report w]
puts $out "[file tail $::env(PIN_CHECK_ODB)]: [llength $opens] of $checked pins not reached by their nets' routes"
foreach open $opens {
  lassign $open pin net layer x y
  puts $out [format "  %s (%s) %s at (%.3f, %.3f) um" $pin $net $layer $x $y]
}
close $out
puts [string trimright [exec cat $report]]
if {[llength $opens]} {
  error "[llength $opens] pins not reached by their nets' routes, listed above"
}
