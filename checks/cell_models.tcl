# Simulation models of the kit's standard cells, written from Liberty
yosys -import
source $::env(FLOW_SETTINGS)

# read_liberty writes no model for the clock gate, whose function is a
# statetable: tb/models holds that one.
foreach lib [cell_libs SS] {
  read_liberty -overwrite -ignore_miss_func $lib
}
write_verilog -noattr $::env(CELL_MODELS)
