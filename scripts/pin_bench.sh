#!/bin/bash
# ----------------------------------------------------------------
# pin_bench.sh  Testbench runs with the SRAM and clock-gate monitors
# ----------------------------------------------------------------
# Usage: scripts/pin_bench.sh [RTL folder]
# PIN_DESIGN names the design description, by default the checkout's; an
# ECO revision gives the one of its patched copy, whose bench files and
# include folder the build then takes.
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
design=${PIN_DESIGN:-design.json}
out=${PIN_DIR:-build/checks/pins}
sram_model=$FLOW_HOME/platforms/ihp-sg13g2/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
sram_core=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v

fail() {
  echo "FAIL pin monitors: $*"
  exit 1
}

rm -rf "$out" && mkdir -p "$out"
for file in "$design" "$sram_model" "$sram_core" tb/pin_monitors.sv scripts/scan_shift_gate.v; do
  [ -f "$file" ] || fail "missing $file"
done
command -v verilator > /dev/null || fail "verilator is not on PATH"

# ================================================================
# Files and runs from design.json
# ================================================================
# The monitors follow bench_pkg.sv, which they import.
read -r -a design_files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[2]))
print(" ".join(f.replace("rtl/", sys.argv[1] + "/", 1) for f in d["files"]))' "$rtl" "$design") || fail "$design unreadable"
read -r -a bench_files < <(python3 -c '
import json, sys
d = json.load(open(sys.argv[1]))
files = []
for f in d["bench"]["files"]:
    files.append(f)
    if f.endswith("bench_pkg.sv"):
        files.append("tb/pin_monitors.sv")
print(" ".join(files))' "$design") || fail "$design has no bench files"
mapfile -t runs < <(python3 -c '
import json, sys
for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]:
    print(run)' "$design") || fail "$design has no bench runs"
[ ${#runs[@]} -gt 0 ] || fail "$design lists no bench runs"

for file in "${design_files[@]}"; do [ -f "$file" ] || fail "missing $file"; done

# Include folders: those of the described files first, then the
# checkout's bench folder, which holds the monitors.
includes=()
for folder in $(for file in "${design_files[@]}" "${bench_files[@]}"; do dirname "$file"; done | awk '!seen[$0]++'); do
  includes+=("-I$folder")
done

# ================================================================
# Build
# ================================================================
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
    --Mdir "$out/obj" --cc --main --exe --prefix Vbench --top-module ici_canceller_tb -o bench \
    --x-initial unique --x-assign unique --output-groups 4 \
    "${includes[@]}" -Itb "$sram_model" "$sram_core" scripts/scan_shift_gate.v \
    "${design_files[@]}" "${bench_files[@]}" > "$out/build.log" 2>&1 || fail "verilator failed, see $out/build.log"
make -s -C "$out/obj" -f Vbench.mk -j 4 OPT_FAST=-O1 OPT_GLOBAL=-O1 > "$out/compile.log" 2>&1 ||
  fail "compilation failed, see $out/compile.log"

# ================================================================
# Runs
# ================================================================
# A run passes when it ends with the bench's pass line and no monitor
# has reported a failure.
failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | tr -d '+' | tr ' =' '_-')
  log=$out/$name.log
  # shellcheck disable=SC2086
  timeout 300 "$out/obj/bench" +verilator+seed+1 $run +period_ns=8.203 > "$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q -E "^BENCH FAIL|^ERROR|%Error" "$log"; then
    echo "run $run: pass"
  else
    echo "run $run: FAIL (status $status), see $log"
    grep -m 3 -E "^BENCH FAIL|^ERROR|%Error" "$log"
    failed=$((failed + 1))
  fi
done

[ $failed -eq 0 ] || fail "$failed of ${#runs[@]} runs failed"
echo "PASS pin monitors: ${#runs[@]} runs with the monitors bound"
