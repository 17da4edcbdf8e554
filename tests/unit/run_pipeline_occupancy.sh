#!/bin/sh
# Runs top-level testbench cases with the pipeline occupancy monitor bound into cnr
set -e

build=build/pipeline/occupancy
mkdir -p "$build"
files=${FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}

verilator --binary --timing -O3 -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style \
  --top-module cnr_tb -Irtl --Mdir "$build" -o cnr_tb \
  tests/unit/pipeline_kit_models.sv $files tests/unit/pipeline_occupancy.sv tb/cnr_tb.sv \
  > "$build/build.log" 2>&1

status=0
for test in ${TESTS:-workload commits min_geometry source_pause}; do
  "$build/cnr_tb" +test=$test +period_ns=0.941 > "$build/$test.log" 2>&1 || status=1
  grep -q "^BENCH PASS" "$build/$test.log" || status=1
  echo "$test: $(grep -E '^(FIGURE|OCCUPANCY)' "$build/$test.log" | tr '\n' ' ')"
  grep -E '^FILTER_LATENCY' "$build/$test.log" || true

  # Steady-state filter latency against the specification's bound of 28
  lines=$(grep -c '^FILTER_LATENCY ' "$build/$test.log" || true)
  latency=$(sed -n 's/^FILTER_LATENCY steady \([0-9][0-9]*\) cycles, bound 28, from window SRAM read to normalized sample (level-0 jobs [0-9][0-9]*, in steady state [1-9][0-9]* from [0-9][0-9]* to [0-9][0-9]*, most common [0-9][0-9]*, shortest [0-9][0-9]*, longest [0-9][0-9]*)$/\1/p' "$build/$test.log")
  if [ "$lines" != 1 ] || [ -z "$latency" ]; then
    echo "$test: FAIL filter latency not measured, or its line not understood"
    status=1
  elif [ "$latency" -gt 28 ]; then
    echo "$test: FAIL filter latency in steady state $latency cycles, over 28"
    status=1
  else
    echo "$test: filter latency in steady state $latency cycles, at most 28"
  fi
done
exit $status
