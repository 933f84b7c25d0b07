#!/bin/bash
# Vt mix of the standard cells in a netlist or database
set -uo pipefail
input=$1
out=${CHECKS_BUILD:-build/checks}/vt_mix/$(basename $input)
rm -rf $out
mkdir -p $out

checks/netlist_json.sh $input $out || { echo "vt_mix: FAIL, $input could not be read"; exit 1; }
timeout 600 python3 checks/vt_mix.py $out/netlist.json tpe_top | tee $out/vt_mix.log
status=$?

# A crash or a time-out leaves no verdict.
if ! grep -q "^vt_mix: \(PASS\|FAIL\)" $out/vt_mix.log; then
  echo "vt_mix: FAIL, the check stopped with status $status"
  exit 1
fi
exit $status
