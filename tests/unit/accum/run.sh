#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=$root/build/unit/accum
mkdir -p "$work"

python3 "$here/bench.py" gen "$work"

verilator --binary --timing --assert -j 2 --build-jobs 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_accum --Mdir "$work/obj" -o tb_accum \
  "$root/rtl/rsm_clock_gate.sv" "$root/tests/models/sg13g2_slgcp_1.v" \
  "$root/rtl/rsm_bank_update.sv" "$root/rtl/rsm_gn_accum.sv" \
  "$root/tests/unit/banks/sram_bank_model.sv" "$here/tb_accum.sv" > "$work/build.log" 2>&1 \
  || { tail -n 30 "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

rm -f "$work/result.txt"
if ! "$work/obj/tb_accum" +stim="$work/stim.txt" +result="$work/result.txt" > "$work/sim.log" 2>&1; then
  tail -n 20 "$work/sim.log"
  echo "0 passed, 1 failed"
  exit 1
fi

python3 "$here/bench.py" check "$work"
