#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${1:-$root/build/eco1/src/rtl}
work=${2:-$root/build/eco1/unit/lookup}
mkdir -p "$work"

if [ ! -f "$rtl/rsm_geometry.sv" ]; then
  echo "no patched rsm_geometry.sv in $rtl (make eco1-src)"
  echo "0 passed, 1 failed"
  exit 1
fi

if ! python3 "$root/tests/unit/geometry/gen.py" "$work/cases" > "$work/gen.log" 2>&1; then
  echo "vector generation failed, see $work/gen.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# the released configuration has one lane, so four walks a pass
if ! verilator --binary --timing -j 2 --build-jobs 2 -Wno-fatal -Wno-WIDTH --top-module tb_lookup -GWALKS=4 \
    -Mdir "$work/obj" -o sim \
    "$root/tests/models/sg13g2_slgcp_1.v" \
    "$rtl/rsm_clock_gate.sv" \
    "$rtl/rsm_rsqrt.sv" \
    "$rtl/rsm_geometry.sv" \
    "$here/tb_lookup.sv" > "$work/build.log" 2>&1; then
  tail -n 20 "$work/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0
for name in example rough0; do
  log=$work/$name.log
  "$work/obj/sim" +case="$work/cases/$name" > "$log" 2>&1
  if ! grep -q '^done' "$log"; then
    failed=$((failed + 1))
    echo "FAIL $name: the run did not finish, see $log"
    tail -n 5 "$log"
    continue
  fi

  # A check that compared nothing fails, as one that missed.
  while read -r _ check count _ misses _; do
    if [ "$count" -gt 0 ] && [ "$misses" -eq 0 ]; then
      passed=$((passed + 1))
      echo "pass $name $check: $count compared"
    else
      failed=$((failed + 1))
      echo "FAIL $name $check: $misses of $count missed"
      grep "^MISMATCH $check:" "$log" | head -3
    fi
  done < <(grep '^check ' "$log")
  grep '^lookups during' "$log" | sed "s/^/$name: /"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
