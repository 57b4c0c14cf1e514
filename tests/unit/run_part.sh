#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_part.sh
# Build and run the partition bench in Verilator
# ---------------------------------------------------------------------------
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)

# Build folder outside the sources
build=${PART_BUILD:-$root/build/part/obj}

# Two threads: the bench is small and runs beside other jobs
threads=2

# Lanes per partition (1 to 3); the design uses the package default, 1
lanes=${PART_LANES:-1}

# Extra source files, such as stand-ins for units not yet in rtl/
extra_sources=${PART_EXTRA_SOURCES:-}

# Sources: package first, then every RTL file, the SRAM model and the bench
sources=("$root/rtl/che_pkg.sv")
for file in "$root"/rtl/*.sv; do
  if [ "$file" != "$root/rtl/che_pkg.sv" ]; then
    sources+=("$file")
  fi
done
sources+=("$root/tb/fakeram_256x128.sv")
for file in $extra_sources; do
  sources+=("$file")
done
sources+=("$root/tests/unit/che_part_tb.sv")

# Build
# Output splitting is off: with it, Verilator 5.046 emits fork code that does not compile.
mkdir -p "$build"
verilator --binary --timing -j "$threads" \
  --top-module che_part_tb --timescale 1ns/1ps -GN_LANES="$lanes" \
  --output-split 0 --output-split-cfuncs 0 \
  -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build" -o che_part_tb \
  "${sources[@]}" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo "0 passed, 1 failed"
    exit 1
  }

# Runs: clean, then a stuck bit in profile SRAM D2
total_passed=0
total_failed=0
run_bench() {
  local name=$1
  shift
  local log="$build/$name.log"
  "$build/che_part_tb" "$@" > "$log" 2>&1 || true
  grep -E "FAIL|^job |^BIST" "$log" || true
  local summary
  summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "$name: no summary"
    total_failed=$((total_failed + 1))
    return
  fi
  echo "$name: $summary"
  total_passed=$((total_passed + $(echo "$summary" | cut -d' ' -f1)))
  total_failed=$((total_failed + $(echo "$summary" | cut -d' ' -f3)))
}

run_bench clean "$@"
run_bench stuck +bist_only +stuck_inst=u_sram_d2 +stuck_bit=5 +stuck_value=1 "$@"

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
