#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_all.sh
# Runs every unit testbench and sums the results
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/../.."

status=0
for runner in tests/unit/run_lane.sh tests/unit/run_covariance.sh tests/unit/run_cholesky.sh tests/unit/run_part.sh tests/unit/run_top_units.sh; do
  echo "=== $runner"
  if [ ! -x "$runner" ]; then
    echo "missing runner: $runner"
    status=1
    continue
  fi
  if ! "$runner"; then
    status=1
  fi
done
exit $status
