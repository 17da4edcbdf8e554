#!/bin/sh
# Build and run the ring and input unit testbenches with Verilator
set -e

build=build/ring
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

exit $status
