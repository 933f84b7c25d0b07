#!/bin/bash
# Four-state reset simulation of a netlist or database (Icarus)
set -uo pipefail
input=$1
out=${CHECKS_BUILD:-build/checks}/four_state_reset/$(basename $input)
rm -rf $out
mkdir -p $out
export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/settings.tcl}
if [[ ! -f $input ]]; then
  echo "four_state_reset: FAIL, no such netlist or database: $input"
  exit 1
fi

# netlist
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$out/netlist.v
  if ! ODB=$input NETLIST=$netlist timeout 600 openroad -no_init -exit checks/odb_netlist.tcl > $out/odb_netlist.log 2>&1; then
    tail -20 $out/odb_netlist.log
    echo "four_state_reset: FAIL, no netlist from $input"
    exit 1
  fi
fi

# cell models
if ! CELL_MODELS=$out/cells.v TMPDIR=/tmp timeout 600 yosys -q -c checks/cell_models.tcl > $out/cell_models.log 2>&1; then
  tail -20 $out/cell_models.log
  echo "four_state_reset: FAIL, no cell models from Liberty"
  exit 1
fi

# simulation
if ! timeout 600 iverilog -g2012 -o $out/four_state_reset.vvp -s four_state_reset_tb \
    checks/four_state_reset_tb.sv $out/cells.v tb/models/*.v $netlist > $out/iverilog.log 2>&1; then
  tail -20 $out/iverilog.log
  echo "four_state_reset: FAIL, Icarus did not build the netlist"
  exit 1
fi
timeout 900 vvp -n $out/four_state_reset.vvp > $out/simulation.log 2>&1
status=$?
grep -v "finish called" $out/simulation.log | tail -22
if grep -q "^four_state_reset: PASS" $out/simulation.log && [[ $status == 0 ]]; then
  exit 0
fi
grep -q "^four_state_reset: FAIL" $out/simulation.log || echo "four_state_reset: FAIL, the simulation stopped with status $status"
exit 1
