#!/usr/bin/env bash
# Four-state simulation in Icarus, which fails if a control output is unknown after reset
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/xcheck
rtl_dir=""
netlist=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: scripts/xcheck.sh [--rtl DIR | --netlist FILE] [--out DIR]" >&2; exit 2 ;;
  esac
done

: "${PDK_ROOT:?PDK_ROOT is not set}"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
memories=$kit/sg13g2_sram/verilog
cells=$kit/sg13g2_stdcell/verilog

# Design sources
if [ -n "$netlist" ]; then
  sources=("$netlist")
else
  mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
  if [ -n "$rtl_dir" ]; then
    for i in "${!sources[@]}"; do
      sources[$i]=$rtl_dir/$(basename "${sources[$i]}")
    done
  fi
fi

models=(
  "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  "$cells/sg13g2_udp.v"
)

mkdir -p "$out"
rm -f "$out/xcheck.vvp" "$out/compile.log" "$out/run.log"

# Every flop and latch gets 100 ps on Q in a copy of the cell models, as in scripts/scan_shift.sh. With no delay, a
# flop or SRAM that sits behind more clock buffers than the flop that feeds it takes that flop's new Q at the same
# edge, so data can move a cycle early and an SRAM can read a word that was never written, which is unknown.
delayed=$out/sg13g2_stdcell_delayed.v
sed 's/^\([[:space:]]*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" > "$delayed"
if ! grep -q "buf #0.1 (Q, int_fwire_IQ);" "$delayed"; then
  echo "XCHECK FAIL: no flop output to delay in $cells/sg13g2_stdcell.v" >&2
  exit 1
fi
models+=("$delayed")

# The cell models' specify blocks draw "sorry" notes from Icarus, which do not stop the build
if ! iverilog -g2012 -DFUNCTIONAL -s xcheck_tb -o "$out/xcheck.vvp" \
    "${sources[@]}" tests/xcheck_tb.sv "${models[@]}" > "$out/compile.log" 2>&1; then
  grep -v "sorry: ifnone" "$out/compile.log" | head -40 >&2
  echo "XCHECK FAIL: Icarus cannot build the design (log in $out/compile.log)" >&2
  exit 1
fi

vvp -n "$out/xcheck.vvp" > "$out/run.log" 2>&1 || true
grep "XCHECK" "$out/run.log" | head -20
if [ "$(grep "XCHECK" "$out/run.log" | tail -n 1)" != "XCHECK PASS" ] || grep -q "XCHECK FAIL" "$out/run.log"; then
  echo "xcheck: failed, log in $out/run.log" >&2
  exit 1
fi
