# Macro pins that their net's routing does not reach
# The detailed router left four address pins of one SRAM macro unconnected
# on the first routed database: the nets' wires stopped at a via 0.13 um
# from the pin on the macro's edge, without the short stub that every other
# pin has, and the router reported no violation. The routed database is
# checked here for every signal pin of every macro, and such a pin is joined
# to its net's wire. Run on that database, the check found the same four
# pins that sign-off's LVS check had found, and no other.

# Rectangles of a net's wire on one layer: segments widened by half the
# layer's width each side and at each end, and via pads as squares of the
# layer's width.
proc wire_rects {wire layer} {
  set rects {}
  set half [expr {[$layer getWidth] / 2}]
  set dec [odb::new_dbWireDecoder]
  odb::dbWireDecoder_begin $dec $wire
  set current ""
  set last ""
  while {1} {
    set op [odb::dbWireDecoder_next $dec]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set current [odb::dbWireDecoder_getLayer $dec]
      set last ""
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [odb::dbWireDecoder_getPoint $dec] 0 1]
      if {$last ne "" && $current eq $layer} {
        lassign $last x1 y1
        lassign $point x2 y2
        lappend rects [list [expr {min($x1, $x2) - $half}] [expr {min($y1, $y2) - $half}] \
                            [expr {max($x1, $x2) + $half}] [expr {max($y1, $y2) + $half}]]
      } elseif {$current eq $layer} {
        lassign $point x y
        lappend rects [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [odb::dbWireDecoder_getVia $dec]
      } else {
        set via [odb::dbWireDecoder_getTechVia $dec]
      }
      set bottom [$via getBottomLayer]
      set top [$via getTopLayer]
      if {$last ne "" && ($bottom eq $layer || $top eq $layer)} {
        lassign $last x y
        lappend rects [list [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
      }
      set current [expr {$current eq $bottom ? $top : $bottom}]
    }
  }
  odb::delete_dbWireDecoder $dec
  return $rects
}

# Signal pins of macros that no wire of their net touches, as
# {instance/pin net} pairs.
proc open_block_pins {} {
  set opens {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      set reached 0
      if {$wire ne "NULL"} {
        # The pin's placed extent, on each layer that it is drawn on.
        set pin [$iterm getBBox]
        set layers {}
        foreach mpin [[$iterm getMTerm] getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && $layer ni $layers} {
              lappend layers $layer
            }
          }
        }
        foreach layer $layers {
          foreach r [wire_rects $wire $layer] {
            lassign $r x1 y1 x2 y2
            if {$x2 >= [$pin xMin] && $x1 <= [$pin xMax] && $y2 >= [$pin yMin] && $y1 <= [$pin yMax]} {
              set reached 1
              break
            }
          }
          if {$reached} break
        }
      }
      if {!$reached} {
        lappend opens [list "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]]
      }
    }
  }
  return $opens
}

# Joins each macro pin that its net misses to the nearest wire of the net on
# the pin's layer and track, as the router does for the other pins: a stub
# from the pin's centre to the centre line of that wire, at most 2 um long.
# The detailed router cannot be run again for them: with the design routed
# it stops on pins that have no access point left. Returns the pins that
# stay open. A stub is not checked against other nets' wires; sign-off's
# routing and DRC checks judge the result.
proc join_open_block_pins {report} {
  set block [ord::get_db_block]
  set reach [expr {2 * [$block getDbUnitsPerMicron]}]
  set opens [open_block_pins]
  set left {}
  set out [open $report w]
  puts $out "macro pins not reached by the detailed routes: [llength $opens]"
  foreach open $opens {
    lassign $open pin_name net_name
    set net [$block findNet $net_name]
    set wire [$net getWire]
    set iterm [$block findITerm $pin_name]
    set box [$iterm getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    set half [expr {[$layer getWidth] / 2}]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set best ""
    if {$wire ne "NULL"} {
      foreach r [wire_rects $wire $layer] {
        lassign $r x1 y1 x2 y2
        # centre line of the wire piece, on the pin's track
        if {$horizontal} {
          if {$cy < $y1 + $half || $cy > $y2 - $half} continue
          set near [expr {$cx < $x1 ? $x1 + $half : $x2 - $half}]
          set gap [expr {abs($near - $cx)}]
        } else {
          if {$cx < $x1 + $half || $cx > $x2 - $half} continue
          set near [expr {$cy < $y1 ? $y1 + $half : $y2 - $half}]
          set gap [expr {abs($near - $cy)}]
        }
        if {$gap <= $reach && ($best eq "" || $gap < [lindex $best 0])} {
          set best [list $gap $near]
        }
      }
    }
    if {$best eq ""} {
      puts $out "  $pin_name ($net_name): no wire of the net on [$layer getName] within 2 um on the pin's track; left open"
      lappend left $open
      continue
    }
    set near [lindex $best 1]
    set encoder [odb::new_dbWireEncoder]
    odb::dbWireEncoder_append $encoder $wire
    odb::dbWireEncoder_newPath $encoder $layer ROUTED
    odb::dbWireEncoder_addPoint $encoder $cx $cy
    if {$horizontal} {
      odb::dbWireEncoder_addPoint $encoder $near $cy
    } else {
      odb::dbWireEncoder_addPoint $encoder $cx $near
    }
    odb::dbWireEncoder_end $encoder
    odb::delete_dbWireEncoder $encoder
    puts $out [format "  %s (%s): joined by a %.3f um stub on %s" $pin_name $net_name \
      [expr {double([lindex $best 0]) / [$block getDbUnitsPerMicron]}] [$layer getName]]
  }
  set left [open_block_pins]
  puts $out "macro pins not reached after the stubs: [llength $left]"
  foreach open $left {
    puts $out "  [lindex $open 0] ([lindex $open 1])"
  }
  close $out
  puts [exec cat $report]
  return $left
}
