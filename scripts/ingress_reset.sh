#!/bin/bash
# usage: scripts/ingress_reset.sh [INGRESS_RTL]
# Runs tests/ingress_reset_tb.sv in Icarus Verilog with the release of
# fe_rst_n taken on the same fe_clk edge by every synchronizer stage
# (+order=together) and a edge later by the front-end reset synchronizer's
# first stage (+order=skewed). Passes only when both runs print
# INGRESS RESET PASS. INGRESS_RTL replaces rtl/prd_ingress.sv (self-test).
set -uo pipefail
cd "$(dirname "$0")/.."

ingress=${1:-rtl/prd_ingress.sv}
work=build/ingress_reset/$(basename "$(dirname "$ingress")")
mkdir -p "$work"

if [ ! -f "$ingress" ] || ! command -v iverilog > /dev/null; then
  echo "INGRESS RESET FAIL: cannot run: no $ingress or no iverilog"
  exit 1
fi

if ! iverilog -g2012 -s ingress_reset_tb -o "$work/tb.vvp" tests/models/sg13g2_clock_gates.v \
    rtl/prd_clock_gate.sv rtl/prd_sync.sv rtl/prd_reset_sync.sv "$ingress" tests/ingress_reset_tb.sv \
    > "$work/compile.log" 2>&1; then
  tail -20 "$work/compile.log"
  echo "INGRESS RESET FAIL: cannot run: iverilog failed (see $work/compile.log)"
  exit 1
fi

status=0
for order in together skewed; do
  timeout 300 vvp -n "$work/tb.vvp" +order=$order > "$work/$order.log" 2>&1
  grep -E "^(order|FAIL|INGRESS RESET)|ERROR" "$work/$order.log"
  if ! grep -qx "INGRESS RESET PASS" "$work/$order.log" || grep -q "INGRESS RESET FAIL" "$work/$order.log" || grep -q "ERROR" "$work/$order.log"; then
    echo "ingress_reset: +order=$order failed (see $work/$order.log)"
    status=1
  fi
done
exit $status
