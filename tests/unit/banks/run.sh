#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/unit/banks

total_passed=0
total_failed=0

for lanes in 1 2; do
  work=$out/lanes$lanes
  mkdir -p "$work"

  python3 "$here/bench.py" gen "$work" "$lanes"

  verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_banks -GLANES="$lanes" --Mdir "$work/obj" -o tb_banks \
    "$root/rtl/rsm_clock_gate.sv" "$root/tests/models/sg13g2_slgcp_1.v" \
    "$root/rtl/rsm_update_xbar.sv" "$root/rtl/rsm_bank_update.sv" \
    "$here/sram_bank_model.sv" "$here/tb_banks.sv" > "$work/build.log" 2>&1 \
    || { tail -n 30 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

  rm -f "$work/result.txt"
  if ! "$work/obj/tb_banks" +stim="$work/stim.txt" +result="$work/result.txt" > "$work/sim.log" 2>&1; then
    tail -n 20 "$work/sim.log"
    echo "lanes $lanes: simulation failed"
    total_failed=$((total_failed + 1))
    continue
  fi

  echo "lanes $lanes"
  summary=$(python3 "$here/bench.py" check "$work" | tee /dev/stderr | tail -n 1) || true
  total_passed=$((total_passed + $(echo "$summary" | awk '{print $1}')))
  total_failed=$((total_failed + $(echo "$summary" | awk '{print $3}')))
done

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
