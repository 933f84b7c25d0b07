# Floorplan: outline, macros, blockages and pins
source [file join [file dirname [info script]] open.tcl]

read_lef $tech_lef
foreach lef [concat [cell_lefs] $macro_lefs] {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design $design

read_constraints $::env(SDC_FILE)
check_constraints

# outline
# The die is 1.6 times as wide as tall, and the core holds the synthesized
# cells and the macros at the starting utilization. Once set from the first
# synthesis, die_size freezes it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height 0.270
set site_width 0.054
if {[llength $die_size]} {
  lassign $die_size die_width die_height
} else {
  set design_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set design_area [expr {$design_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core_area [expr {$design_area / $core_utilization}]
  set margin $core_margin
  set core_height [expr {(-($die_aspect - 1) * 2 * $margin + sqrt(pow(($die_aspect - 1) * 2 * $margin, 2) + 4 * $die_aspect * $core_area)) / (2 * $die_aspect)}]
  set core_height [expr {round($core_height / $row_height) * $row_height}]
  set die_height [expr {$core_height + 2 * $margin}]
  set die_width [expr {round($die_aspect * $die_height / $site_width) * $site_width}]
  puts [format "outline: %.1f um2 of cells and macros, die %.3f x %.3f um" $design_area $die_width $die_height]
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# macros
# Column k holds the bank pair that meets in local read mux k: bank 2k in the
# north row and bank 2k+1 in the south row, so both read buses reach that mux
# at the channel mouth without crossing a macro. Columns 0 and 1 form the west
# clusters, columns 2 and 3 the east ones. The banks of one cluster stand back
# to back macro_gap apart, and each bank's two macros face each other across
# its channel. The timer stacks stand at the east edge, their pins facing the
# east clusters across timer_channel, so the context buses to the east
# clusters cross no timer macro. The two macros of a stack are macro_gap
# apart too: abutted, the pin at the edge of one lay closer than M4's
# spacing to the other's obstruction.
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set bank_width 16.72
set bank_height 84.0
set timer_height 42.0
set cluster_width [expr {4 * $bank_width + 2 * $bank_channel + $macro_gap}]
set timer_left [expr {$core_right - $bank_width}]
set east_cluster_left [expr {$timer_left - $timer_channel - $cluster_width}]

set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  if {[regexp {g_bank\\?\[([0-7])\\?\]\.u_sram_(lo|hi)\.} $name -> bank half]} {
    set column [expr {$bank / 2}]
    set row [expr {$bank % 2 ? "south" : "north"}]
    set x [expr {$column < 2 ? $core_left : $east_cluster_left}]
    set x [expr {$x + ($column % 2) * (2 * $bank_width + $bank_channel + $macro_gap)}]
    if {$half eq "hi"} {
      set x [expr {$x + $bank_width + $bank_channel}]
    }
    set y [expr {$row eq "north" ? $core_top - $bank_height : $core_bottom}]
    set orient [dict get $bank_orient $row $half]
  } elseif {[regexp {g_macro\\?\[([0-3])\\?\]\.u_sram\.} $name -> macro]} {
    set row [expr {$macro < 2 ? "north" : "south"}]
    set x $timer_left
    set y [expr {$row eq "north" ? $core_top - $timer_height * ($macro + 1) - $macro_gap * $macro : $core_bottom + ($timer_height + $macro_gap) * (3 - $macro)}]
    set orient [dict get $timer_orient $row]
  } else {
    error "macro $name is not in the plan"
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  lappend placed $inst
}
if {[llength $placed] != 20} {
  error "placed [llength $placed] macros, the plan has 20"
}

# macro pins on tracks
# The macros' pins are 24 nm squares on M4 at the macro's edge. The router
# reaches them only where an M4 track runs through the centre and an M5 track
# crosses it, so each macro moves by less than a track pitch until its pins
# sit on both grids, moving towards the core's centre so that stacked macros
# move together. A mirrored copy needs another offset than an upright one.
proc track_grid {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
proc off_track {position grid} {
  lassign $grid origin step
  return [expr {($position - $origin) % $step}]
}
set pin_rows [track_grid M4 y]
set pin_columns [track_grid M5 x]
foreach inst $placed {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {SIGNAL CLOCK}} break
  }
  set box [$pin getBBox]
  set dx [off_track [expr {([$box xMin] + [$box xMax]) / 2}] $pin_columns]
  set dy [off_track [expr {([$box yMin] + [$box yMax]) / 2}] $pin_rows]
  lassign [$inst getLocation] x y
  set inside [$inst getBBox]
  if {$dx && [$inside xMin] + [$inside xMax] < [$core xMin] + [$core xMax]} {
    set dx [expr {$dx - [lindex $pin_columns 1]}]
  }
  if {$dy && [$inside yMin] + [$inside yMax] < [$core yMin] + [$core yMax]} {
    set dy [expr {$dy - [lindex $pin_rows 1]}]
  }
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x - $dx}] [expr {$y - $dy}]
  $inst setPlacementStatus FIRM
}

# hi macros one M4 track off their lo twin
# The two macros of a bank face each other with their pins on the same M4
# tracks, so a net to both pins was one straight M4 run across the channel.
# Where such a net came down from above near the lo pin, the detailed router
# split that run at its via and left the short piece to the lo pin out, on
# every routing (five address pins of bank 4's lo macro). The router's own
# connectivity check counts only the pins that a wire end touches, so it
# reported nothing. One track between facing pins gives each pin its own
# run; the hi macro moves towards the middle band, like the alignment above.
set pin_pitch [lindex $pin_rows 1]
foreach inst $placed {
  if {![regexp {\.u_sram_hi\.} [$inst getName]]} continue
  lassign [$inst getLocation] x y
  set inside [$inst getBBox]
  set step [expr {[$inside yMin] + [$inside yMax] < [$core yMin] + [$core yMax] ? $pin_pitch : -$pin_pitch}]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [expr {$y + $step}]
  $inst setPlacementStatus FIRM
}

# Every macro lies in the core, on the site grid and clear of the others.
foreach inst $placed {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "macro [$inst getName] leaves the core"
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    error "macro [$inst getName] is not placed firm"
  }
  foreach other $placed {
    if {$other eq $inst} continue
    set far [$other getBBox]
    if {[$box xMin] < [$far xMax] && [$far xMin] < [$box xMax] && [$box yMin] < [$far yMax] && [$far yMin] < [$box yMax]} {
      error "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# Back-to-back macros leave a gap too narrow for rows: keep cells out of it.
foreach inst $placed {
  set box [$inst getBBox]
  foreach other $placed {
    set far [$other getBBox]
    set gap [expr {[$far xMin] - [$box xMax]}]
    if {$gap <= 0 || $gap > 2 * $macro_gap * $dbu} continue
    if {[$box yMax] <= [$far yMin] || [$far yMax] <= [$box yMin]} continue
    set low [expr {max([$box yMin], [$far yMin])}]
    set high [expr {min([$box yMax], [$far yMax])}]
    create_blockage -region [list \
      [expr {double([$box xMax]) / $dbu}] [expr {double($low) / $dbu}] \
      [expr {double([$far xMin]) / $dbu}] [expr {double($high) / $dbu}]]
  }
}

# pins
source [file join [file dirname [info script]] pins.tcl]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 2 -min_distance_in_tracks

write_db $build/2_1_floorplan.odb
