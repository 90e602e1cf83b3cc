#!/usr/bin/env bash
# Self-test of scripts/antenna_gds.py on small reports (test inputs written here): a gate over
# 220 fails, gates between 200 and 220 stand, a report without items passes, and a cut-off
# report fails.
set -u
here=$(cd "$(dirname "$0")" && pwd)
script=$here/../../../scripts/antenna_gds.py
status=0
expect() {
  local want=$1 case=$2 line
  line=$(python3 "$script" "$here/$case.lyrdb" "$case" | tail -n 1)
  if [[ "$line" == "antenna_gds: $want"* ]]; then echo "ok   $case: $line"
  else echo "MISS $case: expected $want, got: $line"; status=1; fi
}
expect FAIL over
expect PASS stand
expect PASS empty
expect FAIL broken
exit $status
