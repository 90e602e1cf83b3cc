#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/geometry
mkdir -p "$build"

python3 "$root/tests/unit/geometry/gen.py" "$build/cases" || { echo "vector generation failed"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0
for walks in 1 2 4; do
  obj=$build/obj_w$walks
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTH --top-module tb_geometry -GWALKS=$walks \
      -Mdir "$obj" -o sim \
      "$root/tests/models/sg13g2_slgcp_1.v" \
      "$root/rtl/rsm_clock_gate.sv" \
      "$root/rtl/rsm_rsqrt.sv" \
      "$root/rtl/rsm_geometry.sv" \
      "$root/tests/unit/geometry/tb_geometry.sv" > "$obj.log" 2>&1; then
    echo "build failed for WALKS=$walks, see $obj.log"
    failed=$((failed + 1))
    continue
  fi
  for folder in "$build"/cases/*/; do
    name=$(basename "$folder")
    if [ "$walks" != 2 ] && [ "$name" != example ] && [ "$name" != rough0 ]; then
      continue
    fi
    log=$build/${name}_w$walks.log
    "$obj/sim" +case="$folder" > "$log" 2>&1
    if grep -q '^PASS' "$log"; then
      passed=$((passed + 1))
      echo "pass $name walks $walks: $(grep '^run:' "$log" | head -1)"
    else
      failed=$((failed + 1))
      echo "FAIL $name walks $walks"
      grep -E 'MISMATCH|FAIL' "$log" | head -5
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
