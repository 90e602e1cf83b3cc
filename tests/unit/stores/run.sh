#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit/stores"
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_stores -Mdir "$build/obj" -o tb_stores \
  "$here/../rsm_clock_gate.sv" \
  "$root/rtl/rsm_skid_buffer.sv" \
  "$root/rtl/rsm_tile_store.sv" \
  "$root/rtl/rsm_meas_store.sv" \
  "$here/sram_model.sv" \
  "$here/store_bench.sv" \
  "$here/tb_stores.sv" > "$build/verilator.log"

status=0
"$build/obj/tb_stores" +verilator+quiet "$@" > "$build/sim.log" 2>&1 || status=$?
grep -v 'Verilog \$finish' "$build/sim.log"
exit $status
