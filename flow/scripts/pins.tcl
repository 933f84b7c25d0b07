# Pin sides from the macro plan, sourced by the floorplan and global placement
# stages because the pin placer keeps no constraints in the database.
#
# West and east pins enter the middle band between the north and south macro
# rows. North and south pins use the centre column between the clusters.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band_low [$core yMin]
set band_high [$core yMax]
set column_low [$core xMin]
set column_high [$core xMax]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] < ([$core yMin] + [$core yMax]) / 2} {
    set band_low [expr {max($band_low, [$box yMax])}]
  } else {
    set band_high [expr {min($band_high, [$box yMin])}]
  }
  if {[$box xMax] < $core_middle} {
    set column_low [expr {max($column_low, [$box xMax])}]
  } else {
    set column_high [expr {min($column_high, [$box xMin])}]
  }
}

set side_region [dict create \
  west [format "left:%.3f-%.3f" [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]] \
  east [format "right:%.3f-%.3f" [expr {double($band_low) / $dbu}] [expr {double($band_high) / $dbu}]] \
  north [format "top:%.3f-%.3f" [expr {double($column_low) / $dbu}] [expr {double($column_high) / $dbu}]] \
  south [format "bottom:%.3f-%.3f" [expr {double($column_low) / $dbu}] [expr {double($column_high) / $dbu}]]]

foreach {side patterns} $pin_sides {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if {![llength $names]} {
    error "no port matches the $side side's patterns $patterns"
  }
  set_io_pin_constraint -pin_names $names -region [dict get $side_region $side]
}
