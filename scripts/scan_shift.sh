#!/usr/bin/env bash
# Scan shift simulation of a laid-out netlist in Icarus, one line a chain
set -euo pipefail

usage="usage: scripts/scan_shift.sh --netlist FILE --chains REPORT [--out DIR] [--break CHAIN]"

fail() {
  echo "scan_shift: $1" >&2
  echo "SCAN FAIL"
  exit 1
}

netlist=""
report=""
out=""
break_chain=""
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=${2:-}; shift 2 ;;
    --chains) report=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    --break) break_chain=${2:-}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
if [ -z "$netlist" ] || [ -z "$report" ]; then
  echo "$usage" >&2
  exit 2
fi

# Inputs
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$report" ] || fail "no chain report $report"
netlist=$(readlink -f "$netlist")
report=$(readlink -f "$report")

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${out:-build/scan}
mkdir -p "$out"
out=$(readlink -f "$out")

for tool in iverilog vvp; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
memories=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog
models=(
  "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
)
for model in "${models[@]}" "$cells/sg13g2_stdcell.v" tests/scan_shift_tb.sv; do
  [ -f "$model" ] || fail "no $model"
done

# Chains as the stitch reported them, each a header line and then one flop a line
mapfile -t chains < <(awk '
  /^chain / { if (name != "") print name, clock, size, count; name = $2; clock = $4; size = $6; count = 0; next }
  /^  / { count++ }
  END { if (name != "") print name, clock, size, count }' "$report")
[ "${#chains[@]}" -eq 8 ] || fail "$report lists ${#chains[@]} chains, not 8"

plusargs=()
chained=0
for index in "${!chains[@]}"; do
  read -r name clock length count <<< "${chains[$index]}"
  [ "$name" = "$index" ] || fail "$report lists chain $name where chain $index belongs"
  [ "$length" = "$count" ] || fail "$report gives chain $name a length of $length but lists $count flops"
  plusargs+=("+length_$name=$length" "+clock_$name=$clock")
  chained=$((chained + length))
done

# Every flop of the netlist must be on a chain
flops=$(awk '$1 ~ /^sg13g2_s?df/ { count++ } END { print count + 0 }' "$netlist")
echo "netlist flops $flops, chained $chained"
flop_error=0
if [ "$flops" -ne "$chained" ]; then
  echo "scan_shift: the netlist has $flops flops and the chains $chained" >&2
  flop_error=1
fi

# Instance name of the report in the netlist's Verilog
verilog_name() {
  local name
  name=$(sed 's/\\\(.\)/\1/g' <<< "$1")
  if [[ "$name" =~ ^[A-Za-z_][A-Za-z0-9_]*$ ]]; then
    echo "$name"
  else
    echo "\\$name"
  fi
}

# A copy with one chain broken. The middle flop of the chain takes its scan data from the net that feeds the
# flop before it, so the chain is one flop short but returns every pattern unchanged, and only the depth shows it.
if [ -n "$break_chain" ]; then
  mapfile -t members < <(awk -v chain="$break_chain" '
    /^chain / { inside = ($2 == chain); next }
    inside { print $1 }' "$report")
  [ "${#members[@]}" -ge 2 ] || fail "chain $break_chain has fewer than two flops to break"
  middle=$(( ${#members[@]} / 2 ))
  feeding=$(verilog_name "${members[$((middle - 1))]}")
  skipped=$(verilog_name "${members[$middle]}")
  feeding=$feeding skipped=$skipped awk '
    FNR == 1 { pass++ }
    $1 ~ /^sg13g2_/ { instance = $2 }
    pass == 1 && instance == ENVIRON["feeding"] && match($0, /\.SCD\([^)]*\)/) { source = substr($0, RSTART, RLENGTH) }
    pass == 1 { next }
    instance == ENVIRON["skipped"] && source != "" && match($0, /\.SCD\([^)]*\)/) {
      $0 = substr($0, 1, RSTART - 1) source substr($0, RSTART + RLENGTH)
      edited++
    }
    { print }
    END { if (edited != 1) exit 1 }' "$netlist" "$netlist" > "$out/broken.v" \
    || fail "cannot find the scan data pins of $feeding and $skipped in $netlist"
  echo "chain $break_chain broken in $out/broken.v: $skipped takes the scan data of $feeding"
  netlist=$out/broken.v
fi

# Every flop and latch gets 100 ps on Q in a copy of the cell models. With no delay, Icarus lets a flop that sits
# behind more clock buffers take the new Q of the flop before it, and bits are lost behind a clock tree.
delayed=$out/sg13g2_stdcell_delayed.v
sed 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" > "$delayed"
grep -q "buf #0.1 (Q, int_fwire_IQ);" "$delayed" || fail "no flop output to delay in $cells/sg13g2_stdcell.v"
models+=("$delayed")

# Build and run
rm -f "$out/scan_shift.vvp" "$out/compile.log" "$out/run.log"
if ! iverilog -g2012 -DFUNCTIONAL -s scan_shift_tb -o "$out/scan_shift.vvp" \
    "$netlist" tests/scan_shift_tb.sv "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -20 >&2
  fail "Icarus cannot build the netlist (log in $out/compile.log)"
fi

vvp -n "$out/scan_shift.vvp" "${plusargs[@]}" > "$out/run.log" 2>&1 || true
grep "^chain " "$out/run.log" || true
verdict=$(grep "^SCAN " "$out/run.log" | tail -n 1 || true)
lines=$(grep -c "^chain " "$out/run.log" || true)
if [ "$verdict" != "SCAN PASS" ] || [ "$lines" -ne 8 ] || [ "$flop_error" -ne 0 ]; then
  echo "scan_shift: log in $out/run.log" >&2
  echo "SCAN FAIL"
  exit 1
fi
echo "SCAN PASS"
