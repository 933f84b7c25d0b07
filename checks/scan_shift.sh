#!/bin/bash
# Scan shift through every chain of a stitched netlist or database (Verilator)
set -uo pipefail
input=$1
out=${CHECKS_BUILD:-build/checks}/scan_shift/$(basename $input)
rm -rf $out
mkdir -p $out
export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/settings.tcl}

# chains, traced from scan_in to scan_out
checks/netlist_json.sh $input $out || { echo "scan_shift: FAIL, $input could not be read"; exit 1; }
netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$out/netlist.v
fi
timeout 600 python3 checks/scan_chains.py $out/netlist.json tpe_top $out/scan_chains.svh | tee $out/chains.log
status=$?
if [[ $status != 0 ]]; then
  grep -q "^scan_shift: FAIL" $out/chains.log || echo "scan_shift: FAIL, the chain trace stopped with status $status"
  exit 1
fi

# cell models
if ! CELL_MODELS=$out/cells.v TMPDIR=/tmp timeout 600 yosys -q -c checks/cell_models.tcl > $out/cell_models.log 2>&1; then
  tail -20 $out/cell_models.log
  echo "scan_shift: FAIL, no cell models from Liberty"
  exit 1
fi

# shift
if ! timeout 1500 verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb \
    -I$out -Mdir $out/obj checks/scan_shift_tb.sv $out/cells.v tb/models/*.v $netlist > $out/verilator.log 2>&1; then
  tail -20 $out/verilator.log
  echo "scan_shift: FAIL, Verilator did not build the netlist"
  exit 1
fi
timeout 600 $out/obj/Vscan_shift_tb > $out/shift.log 2>&1
status=$?
grep -v "^- " $out/shift.log | tail -22
if grep -q "^scan_shift: PASS" $out/shift.log && [[ $status == 0 ]]; then
  exit 0
fi
grep -q "^scan_shift: FAIL" $out/shift.log || echo "scan_shift: FAIL, the simulation stopped with status $status"
exit 1
