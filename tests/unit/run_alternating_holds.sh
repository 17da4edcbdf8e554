#!/bin/sh
# Input hold on alternating 512 x 32 and 64 x 32 frames, in the cycle model and on the RTL
set -eu

build=${1:-build/alternating_holds}
root=${RTL_ROOT:-.}
mkdir -p "$build"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Case and cycle model of the same stream. The case is written into the
# build folder under the name commits, which +test=commits runs at full rate
# and compares bit-exact.
python3 - "$build/cases" <<'EOF'
import sys
sys.path.insert(0, "model")
import numpy as np
import cycle_model
import gen_cases

sizes = [(512, 32), (64, 32)] * 4

gen_cases.CASES_DIRECTORY = sys.argv[1]
rng = np.random.default_rng(20240112)
tables = [gen_cases.geometry_tables(width, height) for width, height in sizes]
writes = {f: gen_cases.changed_writes(tables[f - 1], tables[f]) for f in range(1, len(sizes))}
gen_cases.build_case("commits", [gen_cases.synthetic_frame(width, height, rng) for width, height in sizes], writes)

lanes = 9
latency = cycle_model.FILTER_LATENCY_BASE + cycle_model.ceil_div(25, lanes)
model = cycle_model.Model(sizes, lanes, latency, cycle_model.UPSAMPLER_LATENCY, 128, None)
model.run(4 * model.total_pixels + 200000)
if model.output_done_cycle is None or sum(model.late.values()) or model.errors:
    print("FAIL model: the stream did not drain cleanly")
    sys.exit(1)
span = model.last_input - model.first_input + 1
causes = ", ".join(f"{cause} {count}" for cause, count in sorted(model.stall_cycles.items()) if cause != "total")
print(f"model: {model.input_count} beats, input held for {model.stall_cycles['total']} cycles ({causes}), "
      f"{1000 * model.input_count // span} pixels per kcycle")
EOF

sources=$(for file in $files; do echo "$root/$file"; done)
verilator --binary --timing -O3 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module cnr_tb \
  -I"$root/rtl" --Mdir "$build/bench" -o cnr_tb \
  tests/unit/pipeline_kit_models.sv $sources tb/cnr_tb.sv > "$build/build.log" 2>&1
"$build/bench/cnr_tb" +test=commits +cases="$build/cases" +period_ns=0.941 > "$build/run.log" 2>&1 || true

summary=$(grep "input held for" "$build/run.log" || true)
if ! grep -q "^BENCH PASS" "$build/run.log" || [ -z "$summary" ]; then
  echo "FAIL rtl: the alternating stream did not pass, see $build/run.log"
  exit 1
fi
echo "rtl: $summary"
