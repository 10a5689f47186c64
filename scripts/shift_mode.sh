#!/bin/bash
# usage: scripts/shift_mode.sh [FILE_LIST]
# Builds tests/shift_mode_tb.sv with the RTL of FILE_LIST (default
# rtl/files.f) in Verilator, which checks the RTL's immediate assertions,
# and runs it. Passes only when the run prints SHIFT MODE PASS, ends without
# error and no assertion failed.
set -uo pipefail
cd "$(dirname "$0")/.."

files=${1:-rtl/files.f}
work=build/shift_mode/$(basename "$(dirname "$files")")
mkdir -p "$work"

if [ ! -f "$files" ] || [ -z "${PDK_ROOT:-}" ] || ! command -v verilator > /dev/null; then
  echo "SHIFT MODE FAIL: cannot run: no file list $files, no PDK_ROOT or no verilator"
  exit 1
fi

# the kit's SRAM models and our own clock-gate model
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
models="$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v $sram/RM_IHPSG13_2P_256x32_c2_bm_bist.v
  $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
  tests/models/sg13g2_clock_gates.v"

if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 8 \
    --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= --top-module shift_mode_tb \
    -Mdir "$work/obj" -o shift_mode_tb $models $(cat "$files") tests/shift_mode_tb.sv \
    > "$work/build.log" 2>&1; then
  tail -20 "$work/build.log"
  echo "SHIFT MODE FAIL: cannot run: verilator failed (see $work/build.log)"
  exit 1
fi

timeout 900 "$work/obj/shift_mode_tb" +verilator+seed+1 > "$work/run.log" 2>&1
status=$?
grep -E "^(func|scan test|FAIL|SHIFT MODE)|Assertion failed|%Error" "$work/run.log" | head -20
if [ $status -ne 0 ] || grep -qE "Assertion failed|%Error|^FAIL|SHIFT MODE FAIL" "$work/run.log" \
    || ! grep -qx "SHIFT MODE PASS" "$work/run.log"; then
  echo "shift_mode: failed, exit $status (see $work/run.log)"
  exit 1
fi
