#!/bin/sh
# Build and run the ring and input unit testbenches with Verilator
set -e

build=${BUILD:-build/ring}
mkdir -p "$build"

# Behavioural model of the kit's clock gate: the kit ships none for the L flavor
cat > "$build/ICGx1_ASAP7_75t_L.sv" <<'MODEL'
// Written by tests/unit/run_ring_input.sh
module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enable_latched;
  always_latch begin
    if (!CLK) begin
      enable_latched = ENA || SE;
    end
  end
  assign GCLK = CLK && enable_latched;
endmodule
MODEL

rtl="rtl/cnr_pkg.sv rtl/cnr_defaults_pkg.sv rtl/cnr_sync.sv rtl/cnr_reset_sync.sv rtl/cnr_clock_gate.sv $build/ICGx1_ASAP7_75t_L.sv"

status=0
run_bench() {
  name=$1
  shift
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$name" -Mdir "$build/$name" -o "$name" $rtl "$@" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    status=1
    return
  fi
  "$build/$name/$name" > "$build/$name.log" 2>&1 || true
  grep -E "^(PASS|FAIL)" "$build/$name.log" || true
  if [ "$(grep -v "^- " "$build/$name.log" | tail -n 1)" != "BENCH PASS" ] || grep -q "^FAIL" "$build/$name.log"; then
    echo "FAIL $name"
    status=1
  else
    echo "PASS $name"
  fi
}

run_bench ring_tb rtl/cnr_ring_node.sv rtl/cnr_table_set.sv tests/unit/ring_tb.sv
run_bench input_tb rtl/cnr_input.sv rtl/cnr_table_set.sv tests/unit/input_tb.sv

# With --faults, each bench must fail the listed cases on each fault
run_fault() {
  name=$1
  top=$2
  must_fail=$3
  shift 3
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
      --top-module "$top" -Mdir "$build/$name" -o "$top" "$@" \
      > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: build, see $build/$name.build.log"
    status=1
    return
  fi
  "$build/$name/$top" > "$build/$name.log" 2>&1 || true
  separator=$IFS
  IFS=";"
  for case in $must_fail; do
    IFS=$separator
    if grep -q "^FAIL $case (" "$build/$name.log"; then
      echo "PASS $name: $case fails"
    else
      echo "FAIL $name: $case does not fail, see $build/$name.log"
      status=1
    fi
  done
  IFS=$separator
}

if [ "${1:-}" = "--faults" ]; then
  rm -rf "$build/count_every_beat"
  mkdir -p "$build/count_every_beat"
  cp -r rtl "$build/count_every_beat/rtl"
  patch -s -d "$build/count_every_beat" -p1 < tests/cases/bench_faults/count_every_beat.patch
  run_fault count_every_beat input_tb \
    "missing and extra TUSER and TLAST;frames of the wrong size, count decides;pixel reset in mid-frame, count restarts at parity 0" \
    $rtl "$build/count_every_beat/rtl/cnr_input.sv" rtl/cnr_table_set.sv tests/unit/input_tb.sv

  # The unit counterpart of async_reset_assert, which patches the top level
  run_fault async_reset_assert input_tb "pixel reset in mid-frame, count restarts at parity 0" \
    -GRESET_ASSERT_ASYNC=1 $rtl rtl/cnr_input.sv rtl/cnr_table_set.sv tests/unit/input_tb.sv

  # The unit counterpart of ring_async_reset_assert, the ring reset asserted
  # with the pin as before 84ea1db
  run_fault ring_async_reset_assert ring_tb \
    "ring reset alone during a pending commit;ring reset while the commit is taken" \
    -GRING_RESET_ASSERT_ASYNC=1 $rtl rtl/cnr_ring_node.sv rtl/cnr_table_set.sv tests/unit/ring_tb.sv

  # The shadow reset without the delay behind the request
  rm -rf "$build/early_shadow_reset"
  mkdir -p "$build/early_shadow_reset"
  cp -r rtl "$build/early_shadow_reset/rtl"
  patch -s -d "$build/early_shadow_reset" -p1 < tests/cases/bench_faults/early_shadow_reset.patch
  run_fault early_shadow_reset ring_tb \
    "ring reset alone during a pending commit;ring reset taken at a single edge during a pending commit" \
    $rtl "$build/early_shadow_reset/rtl/cnr_ring_node.sv" rtl/cnr_table_set.sv tests/unit/ring_tb.sv
fi

exit $status
