# Pin order of the final database, edge by edge, for the chip top
source $::env(FLOW_SETTINGS)
set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
read_db $build/6_final.odb

# interfaces, as the specification's port table groups them
set interfaces {
  receive        {rx_*}                                 "receive header parser"
  doorbell       {db_*}                                 "doorbell engine"
  packet_builder {pb_*}                                 "packet builder"
  completion     {cq_*}                                 "completions"
  ahb            {ahb_*}                                "AHB-Lite slave"
  test           {scan_* test_mode mbist_*}             "scan and memory BIST"
  clock_reset    {core_clk fab_clk core_rst_n fab_rst_n} "clocks and resets"
}

proc interface_of {name} {
  foreach {interface patterns title} $::interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        return $interface
      }
    }
  }
  error "port $name belongs to no interface"
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# one shape per signal pin, on one die edge
set pins {north {} east {} south {} west {}}
set supplies {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies $name
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    lappend boxes {*}[$bpin getBoxes]
  }
  if {[llength $boxes] != 1} {
    error "port $name has [llength $boxes] pin shapes, not one"
  }
  set box [lindex $boxes 0]
  set edges {}
  if {[$box yMax] == [$die yMax]} { lappend edges north }
  if {[$box xMax] == [$die xMax]} { lappend edges east }
  if {[$box yMin] == [$die yMin]} { lappend edges south }
  if {[$box xMin] == [$die xMin]} { lappend edges west }
  if {[llength $edges] != 1} {
    error "port $name touches [expr {[llength $edges] ? [join $edges { and }] : {no edge}}] of the die"
  }
  set x [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$die xMin]) / $dbu}]
  set y [expr {(([$box yMin] + [$box yMax]) / 2.0 - [$die yMin]) / $dbu}]
  set direction [string tolower [$bterm getIoType]]
  dict lappend pins [lindex $edges 0] [list $name $direction [[$box getTechLayer] getName] $x $y [interface_of $name]]
}

# clockwise from the north-west corner
set order {
  north {3 -increasing}
  east  {4 -decreasing}
  south {3 -decreasing}
  west  {4 -increasing}
}

set file [open $views/${design}_pin_order.txt w]
puts $file "# $design pin order, written by flow/scripts/pin_order.tcl from the final database"
puts $file "#"
puts $file "# The edges run clockwise from the north-west corner: north from west to east,"
puts $file "# east from north to south, south from east to west and west from south to north."
puts $file [format "# x and y are pin centres in um from the lower-left corner of the %.3f x %.3f um block." \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
puts $file "# The supply pins [join [lsort $supplies] { and }] are straps across the block and are not listed."
puts $file "#"
puts $file "# Interfaces:"
foreach {interface patterns title} $interfaces {
  puts $file [format "#   %-15s %s (%s)" $interface $title [join $patterns {, }]]
}
puts $file "#"
puts $file "# Pins per edge: [join [lmap edge {north east south west} { format {%s %d} $edge [llength [dict get $pins $edge]] }] {, }]"
puts $file "#"
puts $file [format "# %-5s %5s  %-16s %-6s %-5s %9s %9s  %s" edge order pin dir layer x y interface]
# Pins at one position on two layers keep their name order.
dict for {edge sort} $order {
  lassign $sort index sense
  set position 0
  foreach pin [lsort -real $sense -index $index [lsort -index 0 [dict get $pins $edge]]] {
    lassign $pin name direction layer x y interface
    puts $file [format "%-7s %5d  %-16s %-6s %-5s %9.3f %9.3f  %s" $edge [incr position] $name $direction $layer $x $y $interface]
  }
}
close $file
