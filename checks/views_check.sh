#!/bin/bash
# Hand-off views read back by OpenROAD and OpenSTA
set -uo pipefail
views=$(realpath -m ${1:-build/views})
out=${CHECKS_BUILD:-build/checks}/views_check/$(basename $views)
rm -rf $out
mkdir -p $out
export VIEWS_DIR=$views
# The test port description's chains are held to the stitch stage's report.
export SCAN_REPORT=$(realpath -m ${SCAN_REPORT:-build/flow/reports/scan_chains.rpt})
export FLOW_SETTINGS=${FLOW_SETTINGS:-flow/settings.tcl}

# One session per view, so that no corner sees another's model.
session() {
  local name=$1
  shift
  env DUMP=$out/$name.txt "$@" > $out/$name.log 2>&1
  echo "$name $?" >> $out/status
}

session lef STEP=lef timeout 600 openroad -no_init -threads 1 -exit checks/views_check.tcl
for mode in func shift mbist; do
  session netlist_$mode STEP=netlist MODE=$mode TOP_NETLIST=$out/views_top_$mode.v \
    timeout 600 sta -no_init -no_splash -threads 1 -exit checks/views_check.tcl
done
for corner in slow typical fast; do
  session liberty_$corner STEP=liberty CORNER=$corner TOP_NETLIST=$out/views_top_func.v \
    timeout 600 sta -no_init -no_splash -threads 1 -exit checks/views_check.tcl
done

timeout 600 python3 checks/views_check.py $views $out | tee $out/views_check.log
status=$?

# A crash or a time-out leaves no verdict.
if ! grep -q "^views_check: \(PASS\|FAIL\)" $out/views_check.log; then
  echo "views_check: FAIL, the check stopped with status $status"
  exit 1
fi
exit $status
