#!/usr/bin/env bash
# Crossing test in Verilator with a synchronizer model that resolves late bits at random, over fixed seeds
set -euo pipefail

usage="usage: scripts/crossing_sim.sh [--rtl DIR] [--out DIR]"

fail() {
  echo "crossing_sim: $1" >&2
  echo "CROSSING FAIL"
  exit 1
}

# Anything that stops the script on its own still ends in a verdict
trap 'echo "CROSSING FAIL"' ERR

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

out=build/crossing
rtl_dir=""
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl_dir=${2:-}; shift 2 ;;
    --out) out=${2:-}; shift 2 ;;
    *) echo "$usage" >&2; exit 2 ;;
  esac
done
[ -n "$out" ] || { echo "$usage" >&2; exit 2; }

seeds=(1 2 3 4 5 6 7 8)
build_seconds=600
run_seconds=60

for tool in verilator python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not installed"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
memories=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# Design sources, with the synchronizer model in place of the wrapper
mapfile -t sources < <(python3 -c 'import json; [print(f) for f in json.load(open("design.json"))["files"]]')
[ "${#sources[@]}" -gt 0 ] || fail "design.json lists no files"
model_used=0
for i in "${!sources[@]}"; do
  if [ "$(basename "${sources[$i]}")" = occ_sync.sv ]; then
    sources[$i]=tb/occ_sync_model.sv
    model_used=1
  elif [ -n "$rtl_dir" ]; then
    sources[$i]=$rtl_dir/$(basename "${sources[$i]}")
  fi
done
[ "$model_used" = 1 ] || fail "design.json lists no occ_sync.sv to replace"

models=(
  "$memories/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$memories/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$memories/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$memories/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)
bench=(tb/occ_model.sv tb/occ_tb.sv tb/occ_crossing_monitor.sv)
for file in "${sources[@]}" "${models[@]}" "${bench[@]}"; do
  [ -f "$file" ] || fail "no $file"
done

mkdir -p "$out"
out=$(readlink -f "$out")
rm -rf "$out/obj" "$out"/build.log "$out"/seed_*.log

# The kit's clock gate model takes its clock through timing-check delays that Verilator does not drive, so we
# build the cell from its function
cat > "$out/clock_gate_cell.sv" <<'EOF'
`timescale 1ns/1ps
module sg13g2_slgcp_1 (output wire GCLK, input wire CLK, input wire GATE, input wire SCE);
  logic enable_latched;
  always_latch if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

# Build, with the monitor as a second top
echo "building in $out"
if ! timeout "$build_seconds" verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP -DFUNCTIONAL -j 4 --Mdir "$out/obj" -o crossing \
    "${models[@]}" "$out/clock_gate_cell.sv" "${sources[@]}" "${bench[@]}" > "$out/build.log" 2>&1; then
  grep -E "%Error|error:" "$out/build.log" | head -20 >&2 || true
  fail "build failed or passed $build_seconds s (log in $out/build.log)"
fi
[ -x "$out/obj/crossing" ] || fail "no executable in $out/obj"

# Runs
failed=0
for seed in "${seeds[@]}"; do
  log=$out/seed_$seed.log
  phase=$(awk -v seed="$seed" 'BEGIN { printf "%.3f", (seed * 3.71) % 10 }')
  status=0
  timeout "$run_seconds" "$out/obj/crossing" +test=crossing +seed="$seed" +fab_phase_ns="$phase" +period_ns=7.27 \
    > "$log" 2>&1 || status=$?
  summary=$(grep "^crossing monitor:" "$log" | tail -n 1 || true)
  verdict=$(grep -E "^BENCH (PASS|FAIL)" "$log" | tail -n 1 || true)
  if [ "$status" = 124 ]; then
    result="FAIL, timed out after $run_seconds s"
  elif [ "$status" != 0 ]; then
    result="FAIL, exit status $status"
  elif [ -z "$summary" ]; then
    result="FAIL, no monitor summary"
  elif [ "$verdict" != "BENCH PASS" ] || grep -q "BENCH FAIL" "$log"; then
    result="FAIL, ${verdict:-no bench verdict}"
  elif grep -q "%Error" "$log" || ! echo "$summary" | grep -q "failures: STATUS 0, IRQ_STATUS 0, irq 0$"; then
    result="FAIL"
  else
    result="pass"
  fi
  [ "$result" = pass ] || failed=1
  echo "seed $seed (fabric phase $phase ns): $result${summary:+; ${summary#crossing monitor: }}"
done

if [ "$failed" != 0 ]; then
  echo "crossing_sim: logs in $out" >&2
  echo "CROSSING FAIL"
  exit 1
fi
echo "CROSSING PASS"
