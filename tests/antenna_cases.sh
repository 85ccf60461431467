#!/bin/bash
# The strict antenna check (scripts/antenna_strict.sh) on the layouts of tests/cases/antenna/make_cases.py: a gate
# with no diode and one whose diode joins only through Metal3 must fail, one whose diode joins on Metal2 must pass, one
# within the allowance must pass with its gate listed, and a report cut short must fail.
# usage: tests/antenna_cases.sh --out DIR
set -uo pipefail
out=""
while [ $# -gt 0 ]; do
  case "$1" in
    --out) out="$2"; shift 2 ;;
    *) echo "antenna_cases: unknown argument $1"; exit 2 ;;
  esac
done
[ -n "$out" ] || { echo "usage: tests/antenna_cases.sh --out DIR"; exit 2; }
root=$(cd "$(dirname "$0")/.." && pwd)
python=${PYTHON_EXE:-python3}
rm -rf "$out"
mkdir -p "$out"
"$python" "$root/tests/cases/antenna/make_cases.py" "$out/cases" || { echo "Antenna cases: no layouts"; exit 1; }

failed=0
for pair in bare:FAIL high_join:FAIL low_join:PASS allowance:PASS; do
  name=${pair%%:*}
  want=${pair##*:}
  "$root/scripts/antenna_strict.sh" --gds "$out/cases/$name.gds" --top top --out "$out/$name" --threads 1 \
    > "$out/$name.txt" 2>&1
  verdict=$(tail -n 1 "$out/$name.txt" | sed -n 's/^ANTENNA STRICT \(PASS\|FAIL\):.*/\1/p')
  echo "$name: $(tail -n 1 "$out/$name.txt")"
  if [ "$verdict" != "$want" ]; then
    echo "$name: expected $want"
    failed=$((failed + 1))
  fi
done

grep -q ',stands$' "$out/allowance/antenna.txt" || { echo "allowance: no gate listed as standing"; failed=$((failed + 1)); }

# The passing case's report without its last category
sed '/<name>Ant.i<\/name>/d' "$out/low_join/antenna.lyrdb" > "$out/cut.lyrdb"
"$python" "$root/scripts/antenna_strict_report.py" --report "$out/cut.lyrdb" --gds "$out/cases/low_join.gds" \
  --top top > "$out/cut.txt" 2>&1
echo "cut report: $(tail -n 1 "$out/cut.txt")"
tail -n 1 "$out/cut.txt" | grep -q '^ANTENNA STRICT FAIL' || { echo "cut report: expected FAIL"; failed=$((failed + 1)); }

[ $failed -eq 0 ] && echo "Antenna cases passed" || echo "Antenna cases: $failed failed"
[ $failed -eq 0 ]
