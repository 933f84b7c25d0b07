# Output ports that leave from logic
# Sign-off's electrical check wants a buffer at every port that switches. On
# the second routed database ahb_hreadyout left from a gate with no buffer.
# Every output whose driver is neither a buffer, an inverter (a register's QN
# turned round), a register nor a tie cell gets a buffer of its own at the
# port. The port keeps its net, so the netlist keeps the port's name on one
# driver, and the gate and any loads inside move to a new net into the buffer.
proc buffer_bare_outputs {cell} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} { error "no master $cell" }
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set drivers [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }]
    if {[llength $drivers] != 1} continue
    set driver [[lindex $drivers 0] getInst]
    set driver_master [$driver getMaster]
    if {[regexp {^(BUF|INV|TIE)} [$driver_master getName]] || [$driver_master isSequential]} continue
    set pin [$bterm getBBox]
    set name "output_buffer_$added"
    while {[$block findInst $name] ne "NULL"} { incr added; set name "output_buffer_$added" }
    set buffer [odb::dbInst_create $block $master $name]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
    set inner [odb::dbNet_create $block ${name}_in]
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
    puts "output buffer for [$bterm getName] (driver [$driver getName], [$driver_master getName])"
    incr added
  }
  return $added
}
