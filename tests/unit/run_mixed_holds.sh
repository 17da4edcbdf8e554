#!/bin/sh
# Input hold cycles on the cycle model's mixed stream, on the RTL and on the chroma hold mutant
set -eu

build=${1:-build/mixed_holds}
mkdir -p "$build"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# Case of the mixed stream, written into the build folder only. The folder is
# named commits because +test=commits runs whatever case sits there at full
# rate, with no check of its own beyond the bit-exact output.
python3 - "$build/cases" <<'EOF'
import sys
sys.path.insert(0, "model")
import numpy as np
import gen_cases

gen_cases.CASES_DIRECTORY = sys.argv[1]
rng = np.random.default_rng(20240112)
sizes = [(512, 32), (512, 512), (64, 32), (64, 32), (512, 32)]
tables = [gen_cases.geometry_tables(width, height) for width, height in sizes]
writes = {1: gen_cases.changed_writes(tables[0], tables[1]),
          2: gen_cases.changed_writes(tables[1], tables[2]),
          4: gen_cases.changed_writes(tables[3], tables[4])}
gen_cases.build_case("commits", [gen_cases.synthetic_frame(width, height, rng) for width, height in sizes], writes)
EOF

# Mutant on a copy of the RTL
rm -rf "$build/mutant"
mkdir -p "$build/mutant"
cp -r rtl "$build/mutant/rtl"
sed -i 's/((position_odd_row || !input_frame_seen)/((position_odd_row || !1'"'"'b0)/' "$build/mutant/rtl/cnr_delay.sv"
if ! grep -q "position_odd_row || !1'b0" "$build/mutant/rtl/cnr_delay.sv"; then
  echo "FAIL the mutant does not apply to rtl/cnr_delay.sv"
  exit 1
fi

status=0
for variant in rtl mutant; do
  if [ "$variant" = rtl ]; then root=.; else root="$build/mutant"; fi
  sources=$(for file in $files; do echo "$root/$file"; done)
  verilator --binary --timing -O3 -j 3 -Wno-fatal -Wno-lint -Wno-style --top-module cnr_tb \
    -I"$root/rtl" --Mdir "$build/$variant" -o cnr_tb \
    tests/unit/pipeline_kit_models.sv $sources tb/cnr_tb.sv > "$build/$variant.build.log" 2>&1
  "$build/$variant/cnr_tb" +test=commits +cases="$build/cases" +period_ns=0.941 > "$build/$variant.log" 2>&1 || true
  held=$(sed -n 's/.*, input held for \([0-9]*\) cycles$/\1/p' "$build/$variant.log")
  if ! grep -q "^BENCH PASS" "$build/$variant.log" || [ -z "$held" ]; then
    echo "FAIL $variant: the mixed stream did not pass, see $build/$variant.log"
    status=1
  else
    echo "$variant: input held for $held cycles on 512x32 512x512 64x32 64x32 512x32"
  fi
done
exit $status
