#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench.sh
# Build the top-level testbench, run each plusarg set
# ---------------------------------------------------------------------------
set -u

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"

# Settings
BUILD_DIR=build/bench/verilator
LOG_DIR=build/bench/logs
THREADS=2                 # simulation and compile threads, pinned
PERIOD_NS=0.7407          # core clock, 1.35 GHz
TOP=nefta_che_tb
EXTRA_PLUSARGS="${BENCH_PLUSARGS:-}"   # added to every run, for trials

# Kit cells instantiated in the RTL (clock gates), read as a library
CELL_MODELS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Runs, one plusarg set a line
RUNS=(
  "+test=workload +case=strong_neighbour +units=2 +window_only"
  "+test=partial +case=partial_load"
  "+test=idle"
  "+test=lane_cycles"
  "+test=pair +case=pair_eight_ports"
  "+test=bist"
  "+test=bist_stuck +stuck_inst=u_part3 +stuck_bit=17 +stuck_value=1"
  "+test=errors +case=partial_load +seed=3"
  "+test=modes +case=partial_load +seed=5"
)

# Remaining vector cases, with --all
if [ "${1:-}" = "--all" ]; then
  for scenario in own_only late_neighbour zero_input no_taps saturating noise_threshold; do
    RUNS+=("+test=vectors +case=$scenario")
  done
fi

# Sources: packages first
SOURCES=(rtl/che_pkg.sv tb/che_tb_pkg.sv)
for file in rtl/*.sv tb/*.sv; do
  case "$file" in
    rtl/che_pkg.sv|tb/che_tb_pkg.sv) ;;
    *) SOURCES+=("$file") ;;
  esac
done

# Build
mkdir -p "$BUILD_DIR" "$LOG_DIR"
echo "build: ${#SOURCES[@]} files into $BUILD_DIR"
if ! verilator --binary --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style \
    --threads "$THREADS" -j "$THREADS" \
    --Mdir "$BUILD_DIR" --top-module "$TOP" -o "$TOP" \
    -v "$CELL_MODELS" "${SOURCES[@]}" > "$LOG_DIR/build.log" 2>&1; then
  grep -m 10 "%Error" "$LOG_DIR/build.log"
  echo "build failed, see $LOG_DIR/build.log"
  echo "0 passed, ${#RUNS[@]} failed"
  exit 1
fi

# Runs
passed=0
failed=0
total_start=$(date +%s.%N)
for plusargs in "${RUNS[@]}"; do
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$LOG_DIR/$(echo "$name" | tr '=,/' '-_-').log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$BUILD_DIR/$TOP" $plusargs $EXTRA_PLUSARGS +period_ns=$PERIOD_NS > "$log" 2>&1
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)

  # Verilator's own closing lines start with "- "
  last=$(grep -v '^- ' "$log" | grep -v '^$' | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf "PASS  %6.2f s  %s\n" "$seconds" "$name"
  else
    failed=$((failed + 1))
    printf "FAIL  %6.2f s  %s\n" "$seconds" "$name"
    grep -m 1 -E '^FAIL|%Error|Assertion failed' "$log" | sed 's/^/      /'
  fi
done
total_end=$(date +%s.%N)
printf "total %.2f s for %d runs (limit 40 s)\n" "$(echo "$total_end - $total_start" | bc)" "${#RUNS[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
