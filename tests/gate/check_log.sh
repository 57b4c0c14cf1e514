#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# check_log.sh
# Pass line and no failure lines in a simulation log
# ---------------------------------------------------------------------------
# Usage: check_log.sh LOG PASS_LINE. With --expect-fail the log has to show
# a failure instead, for the runs on broken netlists.
set -uo pipefail

expect_fail=0
if [ "${1:-}" = "--expect-fail" ]; then
  expect_fail=1
  shift
fi
log=$1
pass_line=$2

# Failure lines of the benches and of the simulator
failures=$(grep -c -E '^FAIL|FAIL,|^ERROR|%Error|Assertion failed' "$log")
passed=0
if grep -q -x "$pass_line" "$log" && [ "$failures" -eq 0 ]; then
  passed=1
fi

if [ "$expect_fail" -eq 1 ]; then
  if [ "$passed" -eq 1 ]; then
    echo "MISS $(basename "$log"): passed on a broken netlist"
    exit 1
  fi
  echo "FAILED AS EXPECTED $(basename "$log"): $(grep -m 1 -E '^FAIL|FAIL,|^ERROR' "$log")"
  exit 0
fi

if [ "$passed" -eq 1 ]; then
  echo "PASS $(basename "$log")"
  exit 0
fi
echo "FAIL $(basename "$log"), $failures failure lines:"
grep -m 5 -E '^FAIL|FAIL,|^ERROR|%Error|Assertion failed' "$log"
exit 1
