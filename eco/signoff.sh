#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
eco=${1:?name the ECO, such as eco2}
out=build/signoff-$eco
mkdir -p $out
jobs=${SIGNOFF_JOBS:-8}
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
verdicts=()
eco_make=(make --no-print-directory FLOW_BUILD="$PWD/build/$eco/flow" FINAL_TARGET=$eco-final)

run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" 2>&1 | tee "$out/$name.log"; then
    verdicts+=("$name: $(tail -n 1 "$out/$name.log")")
  else
    verdicts+=("$name: FAILED, see $out/$name.log")
    return 1
  fi
}

report() {
  echo "== verdicts"
  printf '%s\n' "${verdicts[@]}"
}

# 1.0's final database must rebuild as released, since the ECO starts from it
if ! run build make --no-print-directory $eco-flow; then
  report
  exit 1
fi
run release-1.0 make --no-print-directory $eco-start-check
if ! run gds "${eco_make[@]}" gds; then
  report
  exit 1
fi

# the strict antenna deck on the GDS, beside sign-off, for the releases with diodes at the
# SRAMs (it stands in for sign-off's antenna check under the pending row rsm:antenna:gds)
antenna_pid=
if [ "$eco" = ant ] || [ "$eco" = eco3 ]; then
  echo "== antenna-gds (beside sign-off, log in $out/antenna-gds.log)"
  make --no-print-directory $eco-antenna-gds > $out/antenna-gds.log 2>&1 &
  antenna_pid=$!
fi

echo "== views (beside sign-off, log in $out/views.log)"
"${eco_make[@]}" views-lef views-netlist views-lib $eco-views-sdc > $out/views.log 2>&1 &
views_pid=$!
run signoff signoff run signoff/rsm_$eco.toml -j "$jobs" --out build/signoff/rsm_$eco "${signoff_args[@]}"
if wait "$views_pid"; then
  verdicts+=("views: built, see $out/views.log")
else
  verdicts+=("views: FAILED, see $out/views.log")
fi
run views-read "${eco_make[@]}" views-read
run checks make --no-print-directory -k checks CHECK_DB=build/$eco/flow/final.odb CHECKS_BUILD="$PWD/build/$eco/checks" \
  CHECK_SPEF=build/$eco/flow/views/rsm_slow.spef SIGNOFF_OUT=build/signoff/rsm_$eco
run ir-em-report make --no-print-directory report-ir-em CHECK_DB=build/$eco/flow/final.odb \
  SIGNOFF_OUT=build/signoff/rsm_$eco SIGNOFF_CONFIG=signoff/rsm_$eco.toml
run floorplan make --no-print-directory $eco-check-outline
if [ "$eco" = eco2 ]; then
  run trunk-spacing make --no-print-directory eco2-trunk-spacing
fi
if [ "$eco" = eco3 ]; then
  run reset-paths make --no-print-directory eco3-reset-paths
  run new-paths make --no-print-directory eco3-new-paths
fi
if [ -n "$antenna_pid" ]; then
  if wait "$antenna_pid"; then
    verdicts+=("antenna-gds: $(tail -n 1 "$out/antenna-gds.log")")
  else
    verdicts+=("antenna-gds: FAILED, see $out/antenna-gds.log: $(tail -n 1 "$out/antenna-gds.log")")
  fi
fi
run scan-shift make --no-print-directory scan-shift NETLIST=build/$eco/flow/views/rsm.v GATE_BUILD="$PWD/build/$eco/gate"
run xcheck make --no-print-directory $eco-xcheck

report
