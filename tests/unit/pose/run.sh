#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
export PYTHONDONTWRITEBYTECODE=1

python3 "$root/tests/unit/pose/refine.py"
