# Clock trees, macro clocks and timing repair at the slow and fast corners
source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
read_db $build/3_3_scan_stitch.odb
read_sdc $sdc_file
set_wire_parasitics
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use

set block [ord::get_db_block]
set started [clock seconds]
proc elapsed {step} {
  puts [format "%-28s %5d s" $step [expr {[clock seconds] - $::started}]]
}

# macros on core_clk
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {[[$pin getNet] getName] ne "core_clk"} {
    error "[$inst getName] is clocked by [[$pin getNet] getName], not core_clk"
  }
  lappend macros $inst
}

# trees
# Dummy loads balance nothing here, so they are left out. The macros and
# clock gates share a tree, clustered in pairs within 30 um, so that each
# macro gets a leaf buffer of its own close by.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx12_ASAP7_75t_L \
  -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -macro_clustering_size 2 -macro_clustering_max_diameter 30
elapsed "tree"

# gated branches
# The tree builder puts the clock gates and the macros on a tree of their
# own and evens out the branches below the gates in whole root-buffer
# delays, estimated unloaded. That left branch means 100 ps apart at the
# slow corner. Its delay buffers come out, and every branch is padded to the
# latest one at both corners.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers]} {
  remove_buffers {*}$delay_buffers
}
# registers on trunk nets, before the branches are evened out
buffer_trunk_registers BUFx4_ASAP7_75t_L
foreach clock {core_clk fab_clk} {
  balance_branches $clock 3.0 4
}
elapsed "branches"

# macro clocks
# The fakeram inputs need about 50 ps of hold at every corner, so each macro
# is clocked 50 ps ahead of the mean register at the slow and fast corners.
# The gates' tree reaches them about 170 ps ahead, and delay cells at each
# clock pin make up the difference.
set macro_lead 50.0
pad_macros $macros core_clk $macro_lead 3.0 4
detailed_placement
estimate_parasitics -placement
elapsed "macros"

# Insertion delay and skew of each clock at its registers, and each macro's
# lead on the mean register of core_clk.
proc report_clock_tree {file} {
  global macros
  set report [open $file w]
  foreach corner {slow fast} {
    foreach clock {core_clk fab_clk} {
      set times [lsort -real [register_arrivals $clock $corner]]
      puts $report [format "%-8s %-4s registers %5d  insertion min %6.1f mean %6.1f max %6.1f  skew %5.1f ps" \
        $clock $corner [llength $times] [lindex $times 0] [mean $times] [lindex $times end] [expr {[lindex $times end] - [lindex $times 0]}]]
    }
    set registers [register_mean core_clk $corner]
    foreach inst $macros {
      set arrival [pin_arrival "[$inst getName]/clk" core_clk $corner]
      puts $report [format "%-4s macro %-45s arrival %6.1f lead %5.1f ps" \
        $corner [$inst getName] $arrival [expr {$registers - $arrival}]]
    }
  }
  close $report
}
file mkdir $build/reports
report_clock_tree $build/reports/clock_tree.rpt
puts [exec cat $build/reports/clock_tree.rpt]

# tree checkpoint, for reading the branches without repair
write_db $build/4_0_clock_tree.odb

# Port budgets follow the tree, so the SDC is read again once it is built.
set ::clock_tree_built 1
read_sdc $sdc_file
report_corners "after the tree"
elapsed "tree reports"

# electrical repair
repair_design
elapsed "repair_design"

# setup
# Shift paths are false at the functional period (the tester shifts at
# 10 ns), so setup is repaired with scan_en held at 0 as the SDC reads.
# mbist_mode is left free: memory BIST runs at the functional period.
unset_case_analysis [get_ports mbist_mode]
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 10
elapsed "repair setup"

# hold
# scan_en is left free as well, so that shift paths get hold repair too.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_hold 10
elapsed "repair hold"
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners "after repair"
report_clock_tree $build/reports/clock_tree.rpt
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1

global_connect
check_supplies

write_db $build/4_1_cts.odb
elapsed "done"
