#!/bin/bash
# Strict antenna check of a GDS, with the metal and gates inside the macros
#
# The kit's KLayout antenna deck (antenna.drc among its rule decks) counts a gate as protected once any diode is on
# its net with every layer joined, so a diode or driver that only a higher metal joins protects the gate at every
# layer. While the wafer is made, a lower metal is etched before the higher one exists. Here each layer's ratio
# counts only the diodes that the layers up to it join: a gate with a diode so joined adds nothing for that layer,
# and a gate without one adds its metal to the cumulative ratio, against the deck's limit of 200 (Ant.b) with no
# separate limit for protected gates. The deck is rewritten at run time from the kit's own, with three edits, and
# the run fails if any edit doesn't apply. The technology LEF's limit is the same 200 (ANTENNACUMAREARATIO).
#
# A cumulative metal ratio up to 220 stands, the customer's allowance for this way of counting; every other
# reported gate fails the check (scripts/antenna_strict_report.py). A missing tool or file, a crash, a time-out or an
# incomplete report fails it too.
#
# usage: antenna_strict.sh --gds FILE --top CELL --out DIR [--threads N] [--timeout SECONDS]
set -uo pipefail

gds=""
top=""
out=""
threads=4
timeout_s=7200
while [ $# -gt 0 ]; do
  case "$1" in
    --gds) gds="$2"; shift 2 ;;
    --top) top="$2"; shift 2 ;;
    --out) out="$2"; shift 2 ;;
    --threads) threads="$2"; shift 2 ;;
    --timeout) timeout_s="$2"; shift 2 ;;
    *) echo "antenna_strict: unknown argument $1"; exit 2 ;;
  esac
done
fail() {
  echo "ANTENNA STRICT FAIL: $*"
  exit 1
}
[ -n "$gds" ] && [ -n "$top" ] && [ -n "$out" ] || fail "usage: antenna_strict.sh --gds FILE --top CELL --out DIR"
[ -f "$gds" ] || fail "no GDS at $gds"
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
command -v klayout > /dev/null || fail "klayout is not on PATH"
python=${PYTHON_EXE:-python3}
"$python" -c 'import klayout.db' 2> /dev/null || fail "$python has no klayout module"
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
[ -f "$decks/antenna.drc" ] || fail "no antenna deck at $decks/antenna.drc"

here=$(cd "$(dirname "$0")" && pwd)
rm -rf "$out"
mkdir -p "$out"
# The deck takes a relative report path from the layout's folder, so both paths are made absolute.
gds=$(realpath "$gds")
out=$(realpath "$out")

# The deck, with has_diode always 0, each layer's ratio set to 0 on a net that a diode joins up to that layer,
# and the deck's own folder for its rule values
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$out/strict.drc"
for edit in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$decks'"; do
  count=$(grep -cF -- "$edit" "$out/strict.drc")
  [ "$count" -eq 1 ] || fail "the kit's antenna deck has changed: '$edit' appears $count times in the rewritten deck"
done

start=$(date +%s)
timeout "$timeout_s" klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" \
  -rd report="$out/antenna.lyrdb" -rd threads="$threads" > "$out/klayout.log" 2>&1
status=$?
elapsed=$(( $(date +%s) - start ))
if [ $status -ne 0 ]; then
  tail -n 20 "$out/klayout.log"
  [ $status -eq 124 ] && fail "KLayout timed out after $timeout_s s"
  fail "KLayout exited with $status after $elapsed s"
fi
# KLayout exits with 0 even when it could not write the report, so an error line in its log fails the check too.
if grep -q '^ERROR' "$out/klayout.log"; then
  grep -A 3 '^ERROR' "$out/klayout.log" | head -n 20
  fail "KLayout reported an error after $elapsed s"
fi
echo "KLayout ran the strict deck on $gds in $elapsed s with $threads threads"
"$python" "$here/antenna_strict_report.py" --report "$out/antenna.lyrdb" --gds "$gds" --top "$top" \
  | tee "$out/antenna.txt"
exit "${PIPESTATUS[0]}"
