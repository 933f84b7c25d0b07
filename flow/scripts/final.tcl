# Final database, DEF, netlist, GDS and the routed timing
source [file join [file dirname [info script]] corners.tcl]
read_db $build/$::env(FINAL_SOURCE).odb

set block [ord::get_db_block]
global_connect
check_supplies

# The router's patches are lost in extraction, so the database and the DEF
# are written first.
write_db $build/6_final.odb
write_def $build/6_final.def

# netlist without fillers and taps
set physical {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(FILLER|TAPCELL|DECAP)} $master] && $master ni $physical} {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# GDS
# KLayout finds the LEFs of its technology file relative to the DEF, and a
# GDS streamed from anywhere else loses its vias with only a warning. The
# cells stay instances of the kit's layouts. The macros have no layout.
set tech_file $build/6_final.lyt
set lefs [concat [list $tech_lef] [cell_lefs] $macro_lefs]
exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
  --template $platform/KLayout/asap7.lyt --output $tech_file \
  --lef-files {*}$lefs --reference-dir $build >@ stdout 2>@ stderr
set cell_gds {}
foreach vt $vt_flavours {
  lappend cell_gds $platform/gds/asap7sc7p5t_28_[dict get {LVT L RVT R SLVT SL} $vt]_220121a.gds
}
set ::env(GDS_ALLOW_EMPTY) {fakeram_256x(128|64)$}
exec klayout -zz -rd design_name=$design -rd in_def=$build/6_final.def \
  -rd in_files=[join $cell_gds " "] -rd seal_file= -rd out_file=$build/6_final.gds \
  -rd tech_file=$tech_file -rd layer_map= \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# routed timing at both corners
# The kit has one set of extraction rules, so both corners read one SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
read_spef -corner slow $build/6_final.spef
read_spef -corner fast $build/6_final.spef
set ::clock_tree_built 1
read_sdc $sdc_file

file mkdir $build/reports
utl::teeFileBegin $build/reports/6_final.rpt
report_corners final
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
utl::teeFileEnd
