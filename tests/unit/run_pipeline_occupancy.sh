#!/bin/sh
# Runs top-level testbench cases with the pipeline occupancy monitor bound into cnr
set -e

build=build/pipeline/occupancy
mkdir -p "$build"
files=${FILES:-$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")}

verilator --binary --timing -O3 -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module cnr_tb -Irtl --Mdir "$build" -o cnr_tb \
  tests/unit/pipeline_kit_models.sv $files tests/unit/pipeline_occupancy.sv tb/cnr_tb.sv \
  > "$build/build.log" 2>&1

status=0
for test in workload commits min_geometry source_pause; do
  "$build/cnr_tb" +test=$test +period_ns=0.941 > "$build/$test.log" 2>&1 || status=1
  grep -q "^BENCH PASS" "$build/$test.log" || status=1
  echo "$test: $(grep -E '^(FIGURE|OCCUPANCY|FILTER_LATENCY)' "$build/$test.log" | tr '\n' ' ')"

  # Filter latency against the specification's bound; no measurement is a failure
  latency=$(sed -n 's/^FILTER_LATENCY \([0-9]*\) cycles.*/\1/p' "$build/$test.log")
  if [ -z "$latency" ] || [ "$latency" -eq 0 ] || [ "$latency" -gt 28 ]; then
    echo "$test: filter latency '${latency}' not measured or over 28"
    status=1
  fi
done
exit $status
