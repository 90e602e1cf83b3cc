#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/solver
mkdir -p "$build"

python3 "$here/cases.py" "$build/cases.txt" "${SEED:-1}"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal \
  --top-module tb_solver -Mdir "$build/obj" -o tb_solver \
  "$root/rtl/rsm_solver.sv" "$here/../rsm_clock_gate.sv" "$here/tb_solver.sv" > "$build/build.log"

"$build/obj/tb_solver" +cases="$build/cases.txt" | tee "$build/run.log"
grep -q ' passed, 0 failed$' "$build/run.log"
