#!/bin/bash
# ----------------------------------------------------------------
# xprop.sh  Icarus four-state run of the control outputs
# ----------------------------------------------------------------
# Usage: scripts/xprop.sh [netlist.v]   (default: the RTL of design.json)
set -euo pipefail
cd "$(dirname "$0")/.."

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
out=build/xprop
mkdir -p $out

if [ $# -ge 1 ]; then
  sources="$1"
else
  sources=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
fi

iverilog -g2012 -DFUNCTIONAL -o $out/xprop.vvp -s xprop_tb \
  tests/xprop/xprop_tb.sv $sources \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_udp.v \
  $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v > $out/compile.log 2>&1 || { cat $out/compile.log; echo "XPROP FAIL compile"; exit 1; }

timeout 600 vvp -n $out/xprop.vvp > $out/run.log 2>&1 || true
grep -E "XPROP (PASS|FAIL)" $out/run.log | head -20
grep -q "^XPROP PASS$" $out/run.log && ! grep -q "XPROP FAIL" $out/run.log
