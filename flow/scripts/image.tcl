# Layout picture of the placed design, 800 pixels wide: the boxes of the die,
# macros, blockages and cells (by unit) are drawn by KLayout
source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
read_db $build/3_2_place.odb

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
file mkdir $build/images
set boxes $build/images/placed.boxes
set channel [open $boxes w]
proc put_box {channel group box} {
  global dbu
  puts $channel [format "%s %.3f %.3f %.3f %.3f" $group \
    [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
put_box $channel die [$block getDieArea]
foreach blockage [$block getBlockages] {
  put_box $channel blockage [$blockage getBBox]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    put_box $channel macro [$inst getBBox]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set path [split [$inst getName] .]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    put_box $channel $unit [$inst getBBox]
  }
}
close $channel

exec klayout -zz -r [file join [file dirname [info script]] image.py] \
  -rd boxes=$boxes -rd png=$build/images/placed.png -rd width=800 >@ stdout 2>@ stderr
file delete $boxes
