# design
# Settings come in paragraphs by flow stage: make hashes each stage's own
# paragraphs, so a change reruns the flow from the first stage that reads it.
set design tpe_top
set threads 6

# platform
# Flops, tie cells and the clock tree come from the first Vt flavour. The
# macros have a typical view only, which every corner reads.
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set vt_flavours {LVT RVT SLVT}
set macro_masters {fakeram_256x128 fakeram_256x64}
set macro_libs [lmap master $macro_masters { file join $lib_dir $master.lib }]
set macro_lefs [lmap master $macro_masters { file join $lef_dir $master.lef }]
proc cell_libs {corner} {
  global lib_dir vt_flavours
  set libs {}
  foreach vt $vt_flavours {
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}
proc cell_lefs {} {
  global lef_dir vt_flavours
  set lefs {}
  foreach vt $vt_flavours {
    set tag [dict get {LVT L RVT R SLVT SL} $vt]
    lappend lefs $lef_dir/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  return $lefs
}

# synthesis
# DFFHQx4 is the only flop with a Q output, and it has no scan twin.
set wb_depth 6
set flop_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set abc_driver BUFx2_ASAP7_75t_L
set abc_load_ff 3.9

# floorplan
# Context banks 2k and 2k+1 share column k (west to east), bank 2k in the
# north row. Each bank's lo macro is west of its channel, and every pin edge
# faces that channel with the read data nearest the middle band. The timer
# stacks stand at the east edge with their pins to the west.
set core_utilization 0.53
set die_aspect 1.6
# Set from the first synthesis (WB_DEPTH 6, 31,788 um2 of cells and macros) at
# 53% utilization and 1.6:1, then frozen. An empty size derives it again.
set die_size {315.360 197.100}
set core_margin 2.16
set site asap7sc7p5t
set bank_channel 15.0
set macro_gap 1.0
set timer_channel 8.0
set bank_orient {north {lo MY hi R0} south {lo R180 hi MX}}
set timer_orient {north R0 south MX}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5}
set pin_sides {
  west {rx_*}
  north {db_*}
  east {pb_* cq_*}
  south {ahb_* scan_* test_mode mbist_* core_clk fab_clk core_rst_n fab_rst_n}
}

# scan
set scan_max_chains 16
set scan_max_chain_length 650
set scan_twin {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# taps
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25
set macro_row_halo {2.0 2.0}

# power
set rail_width 0.018
set rail_pitch 0.54
set power_pin_layer M9

# placement
set place_density 0.60
set place_pad 1

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set probe_iterations 5
set probe_layers {M2 M4 M6}

# detail route
# Detailed routing is most of the flow's time and the one stage that runs
# alone, so it takes more threads. The count stays fixed, so runs repeat.
set detail_route_threads 13
