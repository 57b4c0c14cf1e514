#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_cholesky.sh
# Inverse Cholesky bench on the model's covariance entries
# ---------------------------------------------------------------------------
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${CHOLESKY_BUILD:-$root/build/cholesky/unit}
python=${PYTHON:-python3}

# Two build threads, as the machine is shared
threads=2

# Vector cases whose whitening factors the top-level bench compares
cases=(own_only no_taps noise_threshold late_neighbour saturating zero_input pair_eight_ports partial_load)

# Ill-conditioned covariances (fixed seed) at pivot minimum 16, 1 and 0,
# and the two PRBs of the fault report; their W error per pivot bin is
# checked against the bounds in cholesky_sweep.py
sweeps=(sweep_pivot_min_16 sweep_pivot_min_1 sweep_pivot_min_0)
checks=$((${#cases[@]} + ${#sweeps[@]} + 2))

mkdir -p "$build"

# Covariance entries, settings and exact W from the model
if ! "$python" "$root/tests/unit/cholesky_cases.py" "$build/cases" "${cases[@]}" > "$build/cases.log" 2>&1; then
  cat "$build/cases.log"
  echo "0 passed, $checks failed"
  exit 1
fi
rm -rf "$build/sweep"
if ! "$python" "$root/tests/unit/cholesky_sweep.py" write "$build/sweep" > "$build/sweep.log" 2>&1; then
  cat "$build/sweep.log"
  echo "0 passed, $checks failed"
  exit 1
fi

# Compile
if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY \
    --top-module che_cholesky_tb --Mdir "$build/obj" \
    "$root/rtl/che_multiplier.sv" \
    "$root/rtl/che_cholesky.sv" \
    "$root/tests/unit/che_cholesky_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log"
  echo "0 passed, $checks failed"
  exit 1
fi

# Table against its generator
status=0
if ! "$python" "$root/model/gen_rsqrt_table.py" --check; then
  status=1
fi

# One run per case
passed=0
failed=0
run_case() {
  local folder=$1
  local name
  local log
  name=$(basename "$folder")
  log="$build/$name.log"
  "$build/obj/Vche_cholesky_tb" "+case=$folder" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "PASS" ]; then
    passed=$((passed + 1))
    echo "PASS  $(grep -o 'largest W error.*' "$log")  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -m 3 "^FAIL" "$log" | sed 's/^/      /'
  fi
}
for name in "${cases[@]}"; do
  run_case "$build/cases/$name"
done
for name in "${sweeps[@]}" brief_prbs; do
  run_case "$build/sweep/$name"
done

# W error per pivot bin over the sweep
if "$python" "$root/tests/unit/cholesky_sweep.py" report "$build/sweep" "${sweeps[@]}" > "$build/bins.log" 2>&1; then
  passed=$((passed + 1))
  echo "PASS  W error within every pivot bin's bound  sweep"
else
  failed=$((failed + 1))
  echo "FAIL  W error per pivot bin  sweep"
fi
sed 's/^/      /' "$build/bins.log"

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  status=1
fi
exit $status
