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

mkdir -p "$build"

# Covariance entries, settings and exact W from the model
if ! "$python" "$root/tests/unit/cholesky_cases.py" "$build/cases" "${cases[@]}" > "$build/cases.log" 2>&1; then
  cat "$build/cases.log"
  echo "0 passed, ${#cases[@]} failed"
  exit 1
fi

# Compile
if ! verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-WIDTH -Wno-INITIALDLY \
    --top-module che_cholesky_tb --Mdir "$build/obj" \
    "$root/rtl/che_multiplier.sv" \
    "$root/rtl/che_cholesky.sv" \
    "$root/tests/unit/che_cholesky_tb.sv" > "$build/build.log" 2>&1; then
  grep -m 10 "%Error" "$build/build.log"
  echo "0 passed, ${#cases[@]} failed"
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
for name in "${cases[@]}"; do
  log="$build/$name.log"
  "$build/obj/Vche_cholesky_tb" "+case=$build/cases/$name" > "$log" 2>&1
  if [ "$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)" = "PASS" ]; then
    passed=$((passed + 1))
    echo "PASS  $(grep -o 'largest W error.*' "$log")  $name"
  else
    failed=$((failed + 1))
    echo "FAIL  $name"
    grep -m 3 "^FAIL" "$log" | sed 's/^/      /'
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  status=1
fi
exit $status
