#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/sequencer
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal --assert \
  --top-module tb_sequencer -Mdir "$build/obj" -o tb_sequencer \
  "$root/rtl/rsm_sequencer.sv" "$here/../rsm_clock_gate.sv" "$here/tb_sequencer.sv" > "$build/build.log"

"$build/obj/tb_sequencer" | tee "$build/run.log"
grep -q ' passed, 0 failed$' "$build/run.log"
