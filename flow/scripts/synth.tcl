# Synthesis of tpe_top at the slow corner
yosys -import
source $::env(FLOW_SETTINGS)
set out $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)
set core_period 1111

# libraries
set cell_libs [cell_libs SS]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite -setattr liberty_cell $lib
}

# elaborate
read_slang -D SYNTHESIS --top $design -G WB_DEPTH=$wb_depth --ignore-assertions {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# generic synthesis, flat
# The Kogge-Stone carry map keeps the update loop's 24-bit adds shallow. No
# adder cells are mapped ahead of ABC, which maps everything once, below,
# with a delay script over all three Vt flavours.
synth -top $design -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
opt -purge

# registers keep their RTL names
splitnets
yosys rename -wire t:*DFF*

# flops
# DFFHQx4 is the only flop with Q, and it has no scan twin.
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# logic
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}
abc -script [file join [file dirname [info script]] abc.script] {*}$lib_args {*}$dont_use_args \
  -constr $constraints -D $core_period
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

tee -o $out/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_libs 0] -liberty [lindex $macro_libs 1]
write_verilog -noexpr -noattr -nohex -nodec $out/1_synth.v
