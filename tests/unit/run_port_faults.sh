#!/bin/sh
# Top-level testbench runs output_rate, falls, idle_flush and short_reset, built once
set -u

build=${1:-build/port_faults}
mkdir -p "$build"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# The width sweep and the falls of the width are too large to keep in the
# tree, so their cases are written here
rm -rf "$build/cases"
if ! python3 model/gen_cases.py --out "$build/cases" rate_64 rate_widths falls > "$build/cases.log" 2>&1; then
  echo "FAIL cases: see $build/cases.log"
  exit 1
fi

if ! verilator --binary --timing -O3 -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module cnr_tb \
    -Irtl --Mdir "$build/bench" -o cnr_tb tests/unit/pipeline_kit_models.sv $files tb/cnr_tb.sv \
    > "$build/build.log" 2>&1; then
  echo "FAIL build: see $build/build.log"
  exit 1
fi

status=0
for run in output_rate falls idle_flush short_reset; do
  cases=tests/cases
  if [ $run = output_rate ] || [ $run = falls ]; then
    cases=$build/cases
  fi
  log=$build/$run.log
  rm -f "$log"
  start=$(date +%s)
  "$build/bench/cnr_tb" +test=$run +cases="$cases" +period_ns=0.941 > "$log" 2>&1
  code=$?
  seconds=$(($(date +%s) - start))
  if [ $code -eq 0 ] && grep -q "^BENCH PASS" "$log"; then
    echo "PASS $run, $seconds s $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  else
    echo "FAIL $run, $seconds s, exit $code: $(grep -m 1 '^BENCH FAIL' "$log" || echo 'no verdict, see' "$log")"
    status=1
  fi
done
exit $status
