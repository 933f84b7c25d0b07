#!/bin/bash
# No test logic between macro read data and the first flops, on a netlist or database
set -uo pipefail
input=$1
out=${CHECKS_BUILD:-build/checks}/read_path/$(basename $input)
rm -rf $out
mkdir -p $out

checks/netlist_json.sh $input $out || { echo "read_path: FAIL, $input could not be read"; exit 1; }
timeout 600 python3 checks/read_path.py $out/netlist.json tpe_top | tee $out/read_path.log
status=$?

# A crash or a time-out leaves no verdict.
if ! grep -q "^read_path: \(PASS\|FAIL\)" $out/read_path.log; then
  echo "read_path: FAIL, the check stopped with status $status"
  exit 1
fi
exit $status
