#!/usr/bin/env bash
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/ring
mkdir -p "$build"

# rtl lint
rtl="$root/rtl/rsm_clock_gate.sv $root/rtl/rsm_sync.sv $root/rtl/rsm_reset_sync.sv $root/rtl/rsm_ring_node.sv $root/rtl/rsm_regfile.sv"
for top in rsm_ring_node rsm_regfile rsm_reset_sync; do
  if ! verilator --lint-only -Wall --top-module $top $rtl "$root/tests/models/sg13g2_slgcp_1.v" > "$build/lint_$top.log" 2>&1; then
    cat "$build/lint_$top.log"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

verilator --binary --timing -j 2 --threads 1 \
  --timescale 1ps/1ps -Wno-ZERODLY -Wno-INITIALDLY -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC -Wno-SIDEEFFECT \
  --x-assign unique --x-initial unique \
  --top-module tb_ring --Mdir "$build/obj" -o tb_ring \
  "$root/tests/models/sg13g2_slgcp_1.v" \
  "$root/rtl/rsm_clock_gate.sv" \
  "$root/rtl/rsm_sync.sv" \
  "$root/rtl/rsm_reset_sync.sv" \
  "$root/rtl/rsm_ring_node.sv" \
  "$root/rtl/rsm_regfile.sv" \
  "$root/tests/unit/ring/ring_pair.sv" \
  "$root/tests/unit/ring/tb_ring.sv" > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -n 30 "$build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# ring_clk and the two core clocks in ps; the first line is the functional ratio
status=0
total_passed=0
total_failed=0
while read -r ring clk_a clk_b strict seed; do
  echo "== ring_clk $ring ps, clk $clk_a and $clk_b ps"
  "$build/obj/tb_ring" +ring_ps=$ring +clk_a_ps=$clk_a +clk_b_ps=$clk_b +strict=$strict \
    +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2 | tee "$build/run_$ring.$clk_a.log" | grep -Ev '^(ok |- )'
  [ "${PIPESTATUS[0]}" -eq 0 ] || status=1
  counts=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "$build/run_$ring.$clk_a.log" | tail -n 1)
  if [ -z "$counts" ]; then
    total_failed=$((total_failed + 1))
    status=1
  else
    total_passed=$((total_passed + $(echo "$counts" | cut -d' ' -f1)))
    total_failed=$((total_failed + $(echo "$counts" | cut -d' ' -f3)))
  fi
done <<'RATIOS'
50000 8510 9370 1 1
50000 3310 4170 0 2
40000 40730 33330 0 3
47300 61900 8510 0 4
RATIOS

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ] || status=1
exit $status
