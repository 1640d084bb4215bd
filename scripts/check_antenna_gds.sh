#!/bin/bash
# ----------------------------------------------------------------
# check_antenna_gds.sh  Antenna ratios of a GDS by the strict kit deck
# ----------------------------------------------------------------
set -uo pipefail

fail() {
  echo "FAIL antenna-gds: $*"
  exit 1
}

[ $# -eq 3 ] || fail "usage: scripts/check_antenna_gds.sh GDS TOP OUT_DIR"
gds=$1
top=$2
out=$3
threads=${THREADS:-4}
time_limit=${ANTENNA_TIMEOUT:-5400}
parser=$(dirname "$0")/antenna_report.py

[ -f "$gds" ] || fail "missing GDS $gds"
[ -f "$parser" ] || fail "missing $parser"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v klayout > /dev/null || fail "klayout is not on PATH"
command -v python3 > /dev/null || fail "python3 is not on PATH"
[[ $threads =~ ^[1-9][0-9]*$ ]] || fail "THREADS=$threads is not a thread count"
[[ $time_limit =~ ^[1-9][0-9]*$ ]] || fail "ANTENNA_TIMEOUT=$time_limit is not a number of seconds"

decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
kit_deck=$decks/antenna.drc
[ -f "$kit_deck" ] || fail "missing kit deck $kit_deck"
[ -f "$decks/sg13g2_tech_default.json" ] || fail "missing $decks/sg13g2_tech_default.json"

mkdir -p "$out" || fail "cannot make $out"
out=$(cd "$out" && pwd)
gds=$(cd "$(dirname "$gds")" && pwd)/$(basename "$gds")
deck=$out/strict.drc
report=$out/antenna.lyrdb
log=$out/klayout.log
rm -f "$deck" "$report" "$log"

# ================================================================
# Strict deck
# ================================================================
# A diode counts only on the layers where it is already joined, and the
# has_diode flag that lifts the limit to Ant.e's is cleared.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$kit_deck" > "$deck" || fail "sed on $kit_deck"

# Each pattern must occur once in the kit deck, be gone from the derived
# deck and leave its replacement there once.
check_substitution() {
  local pattern=$1 replacement=$2 before after left
  before=$(grep -cE -- "$pattern" "$kit_deck")
  left=$(grep -cE -- "$pattern" "$deck")
  after=$(grep -cF -- "$replacement" "$deck")
  if [ "$before" -ne 1 ] || [ "$left" -ne 0 ] || [ "$after" -ne 1 ]; then
    fail "deck substitution of '$pattern' did not take (kit $before, left $left, replaced $after)"
  fi
}
check_substitution "area\(d\) > 0\.16 \? 1 : 0" "put('has_diode', 0)"
check_substitution "\{ var =>" "{ \"d\" => diode, var => eval(layer.to_s) }"
check_substitution "put\('#\{ratio_name\}', area\(#\{var\}\)" "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"
check_substitution "^ *script_dir = File" "script_dir = '$decks'"

# The deck takes every core unless its threads switch is set
grep -qF '$threads = ($threads || Etc.nprocessors).to_i' "$deck" || fail "the deck has no threads switch"

# ================================================================
# KLayout run
# ================================================================
echo "antenna-gds: $gds ($top), $threads threads, time limit $time_limit s"
start=$(date +%s)
timeout --kill-after=60 "$time_limit" klayout -b -r "$deck" \
  -rd input="$gds" -rd topcell="$top" -rd report="$report" \
  -rd threads="$threads" -rd run_mode=deep > "$log" 2>&1
status=$?
echo "antenna-gds: klayout took $(( $(date +%s) - start )) s, status $status, log $log"

# KLayout exits 0 after an error in the deck or in saving the report, so
# its log and the report file are checked as well.
case $status in
  124 | 137) fail "klayout timed out after $time_limit s" ;;
esac
[ $status -eq 0 ] || fail "klayout stopped with status $status, see $log"
grep -q "^ERROR" "$log" && fail "klayout: $(grep -m1 '^ERROR' "$log")"
grep -q "KLayout will use $threads thread(s)" "$log" || fail "the deck did not take $threads threads, see $log"
grep -q "Executing rule Ant.i" "$log" || fail "the deck stopped before its last rule, see $log"
[ -s "$report" ] || fail "klayout wrote no report $report"

# ================================================================
# Markers
# ================================================================
python3 "$parser" "$report" > "$out/markers.txt" 2>&1
status=$?
verdict=$(tail -n 1 "$out/markers.txt")
head -n -1 "$out/markers.txt"
case "$status:$verdict" in
  "0:PASS antenna-gds: "*) echo "$verdict"; exit 0 ;;
  "1:FAIL antenna-gds: "*) echo "$verdict"; exit 1 ;;
  *) fail "the report parser stopped with status $status, see $out/markers.txt" ;;
esac
