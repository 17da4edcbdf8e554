#!/usr/bin/env bash
# Builds and runs the level filter and upsampler unit testbenches
set -euo pipefail

out=build/datapath
vectors=${VECTORS:-$out}
mkdir -p "$out"

if [ -z "${VECTORS:-}" ]; then
  python3 tests/unit/gen_datapath_vectors.py --out "$vectors"
fi

filter_sources="rtl/cnr_pkg.sv rtl/cnr_filter_compressor.sv rtl/cnr_divider.sv rtl/cnr_filter_lane.sv rtl/cnr_level_filter.sv"
upsampler_sources="rtl/cnr_pkg.sv rtl/cnr_filter_compressor.sv rtl/cnr_divider.sv rtl/cnr_upsampler.sv"

status=0

for lanes in 9 13; do
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module level_filter_tb -GLANES=$lanes \
    --Mdir "$out/level_filter_$lanes" -o level_filter_tb \
    $filter_sources tests/unit/level_filter_tb.sv > "$out/level_filter_$lanes.build.log" 2>&1
  "$out/level_filter_$lanes/level_filter_tb" +vectors="$vectors" | tee "$out/level_filter_$lanes.log"
  grep "^BENCH " "$out/level_filter_$lanes.log" | tail -n 1 | grep -q "^BENCH PASS" || status=1
done

if [ -f rtl/cnr_upsampler.sv ]; then
  verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module upsampler_tb \
    --Mdir "$out/upsampler" -o upsampler_tb \
    $upsampler_sources tests/unit/upsampler_tb.sv > "$out/upsampler.build.log" 2>&1
  "$out/upsampler/upsampler_tb" +vectors="$vectors" | tee "$out/upsampler.log"
  grep "^BENCH " "$out/upsampler.log" | tail -n 1 | grep -q "^BENCH PASS" || status=1
else
  echo "rtl/cnr_upsampler.sv missing"
  status=1
fi

exit $status
