# Hand-off views read back, one view per session
set views $::env(VIEWS_DIR)
set step $::env(STEP)
set dump [open $::env(DUMP) w]
fconfigure stdout -buffering line

proc dump_ports {dump ports} {
  foreach port $ports {
    puts $dump "port [get_full_name $port] [get_property $port direction]"
  }
}

# abstract
if {$step eq "lef"} {
  source $::env(FLOW_SETTINGS)
  set_thread_count 1
  puts "section read"
  read_lef $tech_lef
  read_lef $views/tpe_top.lef

  puts "section dump"
  set db [ord::get_db]
  foreach library [$db getLibs] {
    set master [$library findMaster tpe_top]
    if {$master eq "NULL"} {
      continue
    }
    puts $dump "macro [$master getName] [$master getWidth] [$master getHeight] [[$db getTech] getDbUnitsPerMicron] [$master getType]"
    foreach term [$master getMTerms] {
      puts $dump "pin [$term getName] [$term getIoType] [$term getSigType]"
      foreach mpin [$term getMPins] {
        foreach box [$mpin getGeometry] {
          puts $dump "shape [$term getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
      }
    }
  }
  puts $dump end
  close $dump
  exit
}

# netlist with the kit's cells and one mode's constraints
if {$step eq "netlist"} {
  source $::env(FLOW_SETTINGS)
  suppress_msg 1212
  puts "section libraries"
  foreach lib [concat [cell_libs SS] $macro_libs] {
    read_liberty $lib
  }

  puts "section read"
  read_verilog $views/tpe_top.v
  link_design tpe_top
  puts $dump "design [current_design] [llength [get_cells *]]"
  dump_ports $dump [get_ports *]

  # A one-instance top with every port of the netlist, for the Liberty link.
  set ranges {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [string map {bidirect inout} [get_property $port direction]]
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base index]} {
      if {[dict exists $ranges $base]} {
        lassign [dict get $ranges $base] direction low high
        set low [expr {min($low, $index)}]
        set high [expr {max($high, $index)}]
      } else {
        set low $index
        set high $index
      }
      dict set ranges $base [list $direction $low $high]
    } else {
      dict set ranges $name [list $direction {} {}]
    }
  }
  set declarations {}
  set connections {}
  dict for {name range} $ranges {
    lassign $range direction low high
    set width [expr {$low eq "" ? "" : "\[$high:$low\] "}]
    lappend declarations "  $direction $width$name;"
    lappend connections "    .$name\($name\)"
  }
  set top [open $::env(TOP_NETLIST) w]
  puts $top "module views_top ([join [dict keys $ranges] {, }]);"
  puts $top [join $declarations \n]
  puts $top "  tpe_top block (\n[join $connections ,\n]\n  );"
  puts $top endmodule
  close $top

  puts "section sdc"
  read_sdc $views/tpe_top_$::env(MODE).sdc

  puts "section dump"
  foreach clock [all_clocks] {
    puts $dump "clock [get_name $clock] [get_property $clock period]"
  }
  puts $dump end
  close $dump
  exit
}

# one corner's timing model, alone in its session
set corner $::env(CORNER)
puts "section read"
read_liberty $views/tpe_top_$corner.lib

puts "section dump"
foreach library [get_libs *] {
  puts $dump "library [get_name $library]"
}
set cell [get_lib_cells -quiet */tpe_top]
foreach lib_cell $cell {
  puts $dump "cell [get_full_name $lib_cell]"
}
foreach port [get_lib_pins -quiet -of_objects $cell] {
  if {[$port is_bus] || [$port is_bundle]} {
    continue
  }
  puts $dump "port [get_name $port] [get_property $port direction] [expr {[$port is_pwr_gnd] ? "supply" : "signal"}]"
}
foreach arc_set [concat {*}[get_timing_edges -of_objects $cell]] {
  set from [$arc_set from]
  set from_name [expr {$from eq "NULL" ? "-" : [get_name $from]}]
  puts $dump "arc $from_name [get_name [$arc_set to]] [$arc_set role]"
}

puts "section link"
read_verilog $::env(TOP_NETLIST)
link_design views_top
puts $dump "instance [get_full_name [get_lib_cells -of_objects [get_cells block]]]"
foreach pin [get_pins block/*] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq "" || $net eq "NULL"} {
    puts $dump "open [get_name $pin]"
  }
}

# Clock-to-output with the clocks propagated: with ideal clocks the tool
# takes the model's own clock tree path off every arc.
puts "section timing"
create_clock -name core_clk -period 1111 [get_ports core_clk]
create_clock -name fab_clk -period 2500 [get_ports fab_clk]
set_clock_groups -asynchronous -group core_clk -group fab_clk
set_propagated_clock [all_clocks]
set_output_delay 0 -clock core_clk [all_outputs]
set_output_delay 0 -clock fab_clk -add_delay [all_outputs]
set outputs [llength [all_outputs]]
foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count $outputs -endpoint_path_count 1] {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set clock [get_name [get_property $path_end startpoint_clock]]
  puts $dump [format "arrival %s %s %.3f" $endpoint $clock [expr {[$path_end data_arrival_time] * 1e12}]]
}
puts $dump end
close $dump
