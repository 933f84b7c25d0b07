# Opening of the stages that time the slow and fast corners together

source $::env(FLOW_SETTINGS)
if {[info exists ::env(SETTINGS_OVERRIDE)]} {
  source $::env(SETTINGS_OVERRIDE)
}
set build $::env(BUILD_DIR)
set sdc_file $::env(SDC_FILE)

set_thread_count $threads
suppress_message STA 1212

# SS and FF Liberty for every flavour. The macros have a typical view only,
# which both corners read and the SDC derates.
define_corners slow fast
foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -corner slow $lib
}
foreach lib [concat [cell_libs FF] $macro_libs] {
  read_liberty -corner fast $lib
}

# Wire parasitics. The kit has one set of RC figures, so the slow and the
# fast corner take the same ones. Clock wires are estimated on M5, where the
# tree runs, rather than at the platform's 51 ohm/um.
proc set_wire_parasitics {} {
  source $::platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_wire_rc -clock -layer M5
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

# filler cells of every flavour
set fillers {}
foreach vt $vt_flavours {
  set tag [dict get {LVT L RVT R SLVT SL} $vt]
  lappend fillers FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag
}

# Hold repair may take the kit's HB delay cells, which dont_use bars elsewhere.
proc repair_hold {margin} {
  set delay_cells [get_lib_cells {*/HB1xp67_ASAP7_75t_* */HB2xp67_ASAP7_75t_* */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*}]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin -max_buffer_percent 20
  set_dont_use $delay_cells
}

# Worst and total slack at each corner.
proc report_corners {title} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      puts [format "%s %-4s %s: worst %.1f ps, total %.1f ps" $title $corner [dict get {max setup min hold} $side] \
        [sta::time_sta_ui [sta::worst_slack_scene $scene $side]] \
        [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]]
    }
  }
}
