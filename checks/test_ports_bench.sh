#!/bin/bash
# Runs tb/tpe_test_ports_tb.sv on the RTL with Verilator: scan_out must be low
# in the RTL, as the interface says. Sign-off runs the same bench as an extra
# bench in its coverage and mutants checks; this script gives a fault a test
# of its own that fails with the bench's message.
set -uo pipefail
out=${CHECKS_BUILD:-build/checks}/test_ports_bench
rm -rf "$out"
mkdir -p "$out"

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || {
  echo "test_ports_bench: FAIL, design.json gives no RTL files"
  exit 1
}
for file in $files tb/models/*.v tb/tpe_test_ports_tb.sv; do
  [[ -f $file ]] || { echo "test_ports_bench: FAIL, no such file: $file"; exit 1; }
done

if ! timeout 900 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD --top-module tpe_test_ports_tb \
    --Mdir "$out/obj" -o bench -j 4 -Irtl -Itb \
    tb/models/*.v $files tb/tpe_test_ports_tb.sv > "$out/build.log" 2>&1; then
  tail -20 "$out/build.log"
  echo "test_ports_bench: FAIL, Verilator did not build the bench"
  exit 1
fi

timeout 300 "$out/obj/bench" +seed=1 +period_ns=1.111 > "$out/run.log" 2>&1
status=$?
grep -m 10 'BENCH FAIL' "$out/run.log"
if [[ $status -ne 0 ]]; then
  tail -5 "$out/run.log"
  echo "test_ports_bench: FAIL, the bench ended with status $status"
  exit 1
fi
last=$(grep -v '^- ' "$out/run.log" | tail -n 1)
if grep -q 'BENCH FAIL' "$out/run.log" || [[ $last != "BENCH PASS" ]]; then
  echo "test_ports_bench: FAIL, the last line is '$last'"
  exit 1
fi
echo "test_ports_bench: PASS, $(grep -m1 '^scan_out checked' "$out/run.log")"
