#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_ci.sh
# Runs every CI step and counts passes and failures
# ---------------------------------------------------------------------------
# A failing step that signoff/pending lists under its own key (own checks use
# keys without a colon) is printed as PENDING and does not fail the run.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
pending=0

pending_key() {
  grep -E "^$1[[:space:]]" signoff/pending >/dev/null 2>&1
}

step() {
  local key="$1"
  shift
  local log="build/ci/$key.log"
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS     $key ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  elif pending_key "$key"; then
    echo "PENDING  $key ($((SECONDS - start)) s): $(grep -E "^$key[[:space:]]" signoff/pending | head -1)"
    tail -5 "$log" | sed 's/^/    /'
    pending=$((pending + 1))
  else
    echo "FAIL     $key ($((SECONDS - start)) s)"
    tail -30 "$log" | sed 's/^/    /'
    failed=$((failed + 1))
  fi
}

for target in $CI_STEPS; do
  step "$target" make --no-print-directory "$target"
done

echo "ci: $pending failing steps are listed in signoff/pending"
echo "$passed passed, $failed failed"
test "$failed" -eq 0
