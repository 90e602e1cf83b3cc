#!/bin/sh
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$root/build/unit/mbist
mkdir -p "$build"

verilator --binary --timing -j 2 --threads 1 -Wno-fatal --x-initial unique \
  --top-module tb_mbist -Mdir "$build/obj" -o tb_mbist \
  "$root/tests/models/sg13g2_slgcp_1.v" \
  "$root/tb/models/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$root/tb/models/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$root/tb/models/RM_IHPSG13_2P_512x16_c2_bm_bist.v" \
  "$root/rtl/rsm_clock_gate.sv" \
  "$root/rtl/rsm_sram_tile.sv" \
  "$root/rtl/rsm_sram_meas.sv" \
  "$root/rtl/rsm_sram_bank.sv" \
  "$root/rtl/rsm_mbist.sv" \
  "$root/rtl/rsm_mbist_log.sv" \
  "$here/tb_mbist.sv" > "$build/build.log" 2>&1

# T1 word 10 one bit, M0 word 300 two bits, P2 port A word 77 three bits, P7 port B word 500 one bit
faults="+sram_fault0=1:0:10:45:0 +sram_fault1=4:0:300:3:1 +sram_fault2=4:0:300:17:1"
faults="$faults +sram_fault3=8:0:77:0:0 +sram_fault4=8:0:77:9:0 +sram_fault5=8:0:77:15:0"
faults="$faults +sram_fault6=13:1:500:12:1"

status=0
"$build/obj/tb_mbist" +verilator+rand+reset+2 +verilator+seed+1 +test=pass > "$build/pass.log" 2>&1 || status=1
"$build/obj/tb_mbist" +verilator+rand+reset+2 +verilator+seed+2 +test=faults $faults > "$build/faults.log" 2>&1 || status=1

grep -h -E '^(PASS|FAIL) ' "$build/pass.log" "$build/faults.log" | tee "$build/run.log"
passed=$(grep -c '^PASS ' "$build/run.log" || true)
failed=$(grep -c '^FAIL ' "$build/run.log" || true)
echo "$passed passed, $failed failed" | tee -a "$build/run.log"
[ "$status" -eq 0 ] && [ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
