#!/bin/bash
# ----------------------------------------------------------------
# scan_shift.sh  Scan shift simulation through every chain
# ----------------------------------------------------------------
# Usage: scripts/scan_shift.sh [netlist.v | database.odb]
set -uo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/ici_canceller}
out=${SCAN_DIR:-build/checks/scan}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cell_lib=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
sram_lib=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib

fail() {
  echo "FAIL scan shift: $*"
  exit 1
}

rm -rf "$out" && mkdir -p "$out"

# ================================================================
# Netlist
# ================================================================
# The routed netlist is taken when it exists, else the clock tree's
# database is written out.
input=${1:-}
if [ -z "$input" ]; then
  if [ -f "$build/6_final.v" ]; then input=$build/6_final.v; else input=$build/4_cts.odb; fi
fi
[ -f "$input" ] || fail "no netlist or database at $input"
echo "scan shift on $input"

if [[ $input == *.odb ]]; then
  echo "read_db $input" > "$out/write_netlist.tcl"
  echo "write_verilog $out/from_database.v" >> "$out/write_netlist.tcl"
  timeout 600 openroad -exit -no_init -threads 4 "$out/write_netlist.tcl" > "$out/write_netlist.log" 2>&1 ||
    fail "openroad could not write the netlist of $input"
  input=$out/from_database.v
fi

# Filler cells have no function and make up most of the instances.
grep -v -E '^ sg13g2_(fill|decap)_[0-9]+ [^ ]+ \(\);$' "$input" > "$out/netlist.v" || fail "cannot read $input"

# ================================================================
# Cell models
# ================================================================
# Models from Liberty rather than the kit's Verilog: their flops update
# in the nonblocking region, so a zero-delay clock tree cannot race them.
# The clock gate is modelled by hand and the SRAMs stay black boxes.
timeout 300 yosys -q -p "read_liberty -ignore_miss_func $cell_lib; write_verilog -noattr $out/cells.v" \
  > "$out/models.log" 2>&1 || fail "yosys could not write the cell models"
timeout 300 yosys -q -p "read_liberty -lib $sram_lib; write_verilog -noattr -blackboxes $out/sram.v" \
  >> "$out/models.log" 2>&1 || fail "yosys could not write the SRAM black box"

# ================================================================
# Scan flops by clock
# ================================================================
SCAN_NETLIST=$out/netlist.v timeout 300 sta -no_init -no_splash -exit scripts/scan_shift.tcl \
  > "$out/counts.log" 2>&1 || fail "sta could not count the scan flops"
clk_flops=$(sed -n 's/^scan flops on clk \([0-9]*\)$/\1/p' "$out/counts.log")
hclk_flops=$(sed -n 's/^scan flops on hclk \([0-9]*\)$/\1/p' "$out/counts.log")
unclocked=$(sed -n 's/^scan flops in all [0-9]*, not on one clock \([0-9]*\)$/\1/p' "$out/counts.log")
[ -n "$clk_flops" ] && [ -n "$hclk_flops" ] && [ -n "$unclocked" ] || fail "no flop counts in $out/counts.log"
grep "^scan flop" "$out/counts.log"
[ "$unclocked" -eq 0 ] || fail "$unclocked scan flops are not on exactly one clock"

# ================================================================
# Simulation
# ================================================================
timeout 900 iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift \
  scripts/scan_shift.sv "$out/netlist.v" "$out/cells.v" scripts/scan_shift_gate.v "$out/sram.v" \
  > "$out/compile.log" 2>&1 || { tail -20 "$out/compile.log"; fail "the netlist does not compile"; }

timeout 900 vvp -n "$out/scan_shift.vvp" +clk_flops="$clk_flops" +hclk_flops="$hclk_flops" \
  > "$out/run.log" 2>&1 || fail "the simulation stopped or timed out, see $out/run.log"
sed -n '/^chain /,/^clk chains/p' "$out/run.log"

verdict=$(grep -E '^(PASS|FAIL) scan shift' "$out/run.log" | tail -1)
[ -n "$verdict" ] || fail "the simulation gave no verdict, see $out/run.log"
echo "$verdict"
[[ $verdict == PASS* ]]
