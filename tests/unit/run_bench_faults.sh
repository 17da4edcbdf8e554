#!/bin/sh
# Each fault in tests/cases/bench_faults must fail the top-level bench runs listed for it
set -u

build=${1:-build/bench_faults}
mkdir -p "$build"

# Fault names after the build folder pick those faults alone
[ $# -gt 0 ] && shift
selected=" $* "
checked=" "
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

status=0
picked() {
  case "$selected" in
    "  " | *" $1 "*) return 0 ;;
  esac
  return 1
}

check_fault() {
  fault=$1
  shift
  picked "$fault" || return
  checked="$checked$fault "
  rm -rf "$build/$fault"
  mkdir -p "$build/$fault"
  cp -r rtl "$build/$fault/rtl"
  if ! patch -s -d "$build/$fault" -p1 < "tests/cases/bench_faults/$fault.patch"; then
    echo "FAIL $fault: the patch does not apply"
    status=1
    return
  fi
  sources=$(for file in $files; do echo "$build/$fault/$file"; done)
  if ! verilator --binary --timing -O3 -j "${JOBS:-4}" -Wno-fatal -Wno-lint -Wno-style --top-module cnr_tb \
      -I"$build/$fault/rtl" -Mdir "$build/$fault/obj" $sources tests/unit/pipeline_kit_models.sv tb/cnr_tb.sv \
      > "$build/$fault/build.log" 2>&1; then
    echo "FAIL $fault: build, see $build/$fault/build.log"
    status=1
    return
  fi
  for run in "$@"; do
    "$build/$fault/obj/Vcnr_tb" +test=$run +period_ns=0.941 > "$build/$fault/$run.log" 2>&1
    if grep -q "^BENCH PASS" "$build/$fault/$run.log"; then
      echo "FAIL $fault: run $run passes"
      status=1
    else
      echo "PASS $fault: run $run fails, $(grep -m 1 "^BENCH FAIL at" "$build/$fault/$run.log")"
    fi
  done
}

check_fault async_reset_assert pixel_reset resync
check_fault count_every_beat framing resync
check_fault no_frame_start_hold table_copies
check_fault early_shadow_reset ring_commit
check_fault ring_async_reset_assert ring_reset ring_commit
check_fault ring_reset_late ring_reset ring_commit

# A run that must fail on one check in particular, not only on the first
require_failure() {
  fault=$1
  run=$2
  message=$3
  picked "$fault" || return
  if grep -q "^BENCH FAIL at .*$message" "$build/$fault/$run.log" 2> /dev/null; then
    echo "PASS $fault: run $run fails on: $message"
  else
    echo "FAIL $fault: run $run does not fail on: $message"
    status=1
  fi
}

require_failure ring_reset_late ring_reset "captured at the second ring_clk edge after the fall, left as"

for fault in $selected; do
  case "$checked" in
    *" $fault "*) ;;
    *)
      echo "FAIL $fault: no such fault in this script"
      status=1
      ;;
  esac
done

exit $status
