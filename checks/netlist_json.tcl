# Netlist as JSON for the structural checks, kit cells and macros as black boxes
yosys -import
source $::env(FLOW_SETTINGS)

foreach lib [concat [cell_libs SS] $macro_libs] {
  read_liberty -lib $lib
}
read_verilog $::env(NETLIST)
hierarchy -check -top $design
write_json $::env(NETLIST_JSON)
