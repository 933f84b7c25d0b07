#!/bin/bash
# JSON netlist of a .v netlist or a .odb database, for the structural checks
set -euo pipefail
input=$1
out=$2
mkdir -p $out
if [[ ! -f $input ]]; then
  echo "no such netlist or database: $input"
  exit 1
fi

netlist=$input
if [[ $input == *.odb ]]; then
  netlist=$out/netlist.v
  ODB=$input NETLIST=$netlist timeout 600 openroad -no_init -exit checks/odb_netlist.tcl > $out/odb_netlist.log 2>&1 \
    || { tail -20 $out/odb_netlist.log; exit 1; }
  grep "physical-only" $out/odb_netlist.log || true
fi

export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/settings.tcl}
NETLIST=$netlist NETLIST_JSON=$out/netlist.json TMPDIR=/tmp timeout 600 yosys -q -c checks/netlist_json.tcl > $out/yosys.log 2>&1 \
  || { tail -20 $out/yosys.log; exit 1; }
