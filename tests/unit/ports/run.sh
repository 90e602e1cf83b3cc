#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build="$root/build/unit/ports"
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_ports -Mdir "$build/obj" -o tb_ports \
  "$here/../rsm_clock_gate.sv" \
  "$root/rtl/rsm_skid_buffer.sv" \
  "$root/rtl/rsm_start_port.sv" \
  "$root/rtl/rsm_result_port.sv" \
  "$here/tb_ports.sv" > "$build/verilator.log"

status=0
"$build/obj/tb_ports" +verilator+quiet "$@" > "$build/sim.log" 2>&1 || status=$?
grep -v 'Verilog \$finish' "$build/sim.log"
exit $status
