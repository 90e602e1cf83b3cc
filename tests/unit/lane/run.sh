#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/lane
mkdir -p "$build"
rm -rf "$build/cases"

python3 "$root/tests/unit/lane/gen.py" "$build/cases" > "$build/gen.log" || { echo "vector generation failed"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for set in "1 0" "2 0" "2 1"; do
  read -r lanes index <<< "$set"
  obj=$build/obj_l${lanes}_i$index
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_lane -GLANES=$lanes -GINDEX=$index \
      -Mdir "$obj" -o sim \
      "$root/tests/models/sg13g2_slgcp_1.v" \
      "$root/rtl/rsm_clock_gate.sv" \
      "$root/rtl/rsm_lane.sv" \
      "$root/tests/unit/lane/tb_lane.sv" > "$obj.log" 2>&1; then
    echo "build failed for LANES=$lanes INDEX=$index, see $obj.log"
    failed=$((failed + 1))
    continue
  fi
  for folder in "$build"/cases/*_l${lanes}_i$index/; do
    name=$(basename "$folder")
    log=$build/$name.log
    "$obj/sim" +case="$folder" > "$log" 2>&1
    if grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "pass $name: $(grep -o '[0-9]* updates' "$log")"
    else
      failed=$((failed + 1))
      echo "FAIL $name"
      grep -E 'MISMATCH|FAIL' "$log" | head -5
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
