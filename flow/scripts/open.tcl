# Opening of every OpenROAD stage: settings, libraries and the checks that stop the flow

source $::env(FLOW_SETTINGS)
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
  source $::env(SETTINGS_OVERRIDE)
}
set build $::env(BUILD_DIR)
set_thread_count $threads
suppress_message STA 1212

foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty $lib
}

# Wire parasitics of the platform. M8 and M9 have none there, so they get the
# extraction rules' figures for the power grid analysis.
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

# An SDC line whose object matches nothing only warns in OpenSTA: stop on it.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-[0-9]+\].*not found.*$} $log unmatched]} {
    error "$sdc names an object that does not exist: $unmatched"
  }
}

# Stop on unconstrained endpoints, unclocked registers, loops and the rest
# that check_setup only prints. check_setup does not see a port without a
# delay, so each port that is neither constant nor unloaded must start or end
# a timed path.
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  if {[string trim $log] ne ""} {
    error "check_setup is not clean"
  }

  set untimed {}
  set block [ord::get_db_block]
  set timed [dict create]
  foreach end [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    dict set timed [get_full_name [[$end path] pin]] 1
  }
  foreach port [all_outputs] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {![dict exists $timed $name]} {
      lappend untimed $name
    }
  }
  foreach port [all_inputs -no_clocks] {
    set name [get_full_name $port]
    if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
    if {![llength [[[$block findBTerm $name] getNet] getITerms]]} continue
    if {![llength [find_timing_paths -from $port -group_path_count 1]]} {
      lappend untimed $name
    }
  }
  if {[llength $untimed]} {
    error "[llength $untimed] ports start or end no timed path: [lrange $untimed 0 9]"
  }
}

# Every supply pin of every instance sits on VDD or VSS.
proc check_supplies {} {
  set floating 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
        puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr floating
      }
    }
  }
  if {$floating} {
    error "$floating supply pins are not connected"
  }
}
