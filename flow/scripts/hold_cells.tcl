# Hold repair by delay cells at the endpoints
# The resizer's hold repair puts its buffers at the driver, where they delay
# every load. An rx_data bit reaches the same bit of both receive-buffer
# entries, whose clocks differ, so on the second routing one entry missed
# hold at FF while the other missed setup at SS on the same driver, and the
# repair left both. Here each endpoint below the hold margin gets one of the
# kit's delay cells in front of its own pin: the smallest that meets the
# margin without taking that endpoint's setup slack below its own or the
# setup margin. Returns {inserted cells, nets that changed, endpoints left
# short}. The caller places the cells and routes their nets.

proc endpoint_hold_slack {pin} {
  set ends [find_timing_paths -path_delay min -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}
proc endpoint_setup_slack {pin} {
  set ends [find_timing_paths -path_delay max -to $pin -group_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc endpoint_delay_cells {prefix hold_margin setup_margin} {
  set block [ord::get_db_block]
  set hold_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
  set inserted {}
  set touched {}
  set short {}
  set work {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 2000 -endpoint_path_count 1] {
    lappend work [sta::get_full_name [[$path_end vertex] pin]]
  }
  puts "delay cells: [llength $work] endpoints below $hold_margin ps"
  set index 0
  foreach name $work {
    set pin [sta::find_pin $name]
    set hold_before [endpoint_hold_slack $pin]
    if {$hold_before >= $hold_margin} continue
    set setup_before [endpoint_setup_slack $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} { error "no pin $name in the database" }
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend short "$name (macro pin)"
      continue
    }
    set net [$iterm getNet]
    while {[$block findInst $prefix$index] ne "NULL" || [$block findNet ${prefix}net_$index] ne "NULL"} { incr index }
    set cell_name $prefix$index
    set net_name ${prefix}net_$index
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $hold_cells 0]] $cell_name]
    lassign [[$iterm getInst] getLocation] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set new_net [odb::dbNet_create $block $net_name]
    $iterm disconnect
    $iterm connect $new_net
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $new_net
    set kept ""
    foreach cell $hold_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell]
      if {[endpoint_setup_slack $pin] < min($setup_before, $setup_margin) - 0.01} break
      set kept $cell
      if {[endpoint_hold_slack $pin] >= $hold_margin} break
    }
    if {$kept eq ""} {
      # Even the smallest cell costs the endpoint its setup margin.
      $iterm disconnect
      $iterm connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $new_net
      lappend short "$name (no room for setup)"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $kept]
    set hold_after [endpoint_hold_slack $pin]
    puts [format "  %s: %s, hold %.1f -> %.1f ps, setup %.1f -> %.1f ps" $name $kept $hold_before $hold_after $setup_before [endpoint_setup_slack $pin]]
    if {$hold_after < $hold_margin} {
      lappend short [format "%s (%.1f ps)" $name $hold_after]
    }
    lappend inserted $cell_name
    lappend touched [$net getName] $net_name
  }
  puts "delay cells: [llength $inserted] inserted; [llength $short] endpoints still below $hold_margin ps: [lrange $short 0 9]"
  return [list $inserted $touched $short]
}
