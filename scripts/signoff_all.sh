#!/usr/bin/env bash
# Every stage from the checkout, sign-off and the project's own checks, with one verdict each.
# Each verdict is the last line of its log, so make runs without its directory lines.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/signoff
jobs=${SIGNOFF_JOBS:-8}
# SIGNOFF_ARGS adds options to the sign-off run, such as --record to renew runs/signoff.csv.
read -r -a signoff_args <<< "${SIGNOFF_ARGS:-}"
verdicts=()

run() {
  local name=$1
  shift
  echo "== $name"
  if "$@" 2>&1 | tee "build/signoff/$name.log"; then
    verdicts+=("$name: $(tail -n 1 "build/signoff/$name.log")")
  else
    verdicts+=("$name: FAILED, see build/signoff/$name.log")
    return 1
  fi
}

report() {
  echo "== verdicts"
  printf '%s\n' "${verdicts[@]}"
}

# Sign-off needs only the final database and its GDS; the other hand-off views are built
# beside it, and the own checks after both.
# Without a final database and its GDS there is nothing to judge: the run stops there.
if ! run build make --no-print-directory final gds; then
  report
  exit 1
fi
echo "== views (beside sign-off, log in build/signoff/views.log)"
make --no-print-directory views > build/signoff/views.log 2>&1 &
views_pid=$!
run signoff signoff run signoff/rsm.toml -j "$jobs" --out build/signoff/rsm "${signoff_args[@]}"
if wait "$views_pid"; then
  verdicts+=("views: built, see build/signoff/views.log")
else
  verdicts+=("views: FAILED, see build/signoff/views.log")
fi
run views-read make --no-print-directory views-read
run checks make --no-print-directory -k checks
run ir-em-report make --no-print-directory report-ir-em
run floorplan make --no-print-directory check-outline
run scan-shift make --no-print-directory scan-shift
run xcheck make --no-print-directory xcheck

report
