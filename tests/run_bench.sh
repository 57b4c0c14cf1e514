#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# run_bench.sh
# Build the top-level testbench, run each plusarg set
# ---------------------------------------------------------------------------
# With no option the sign-off runs of design.json and the project's own runs
# are run; --signoff runs the sign-off set alone, --all adds the vector cases.
set -u

ROOT="$(cd "$(dirname "$0")/.." && pwd)"
cd "$ROOT"

# Settings
BUILD_DIR="${BENCH_BUILD_DIR:-build/bench/verilator}"
LOG_DIR="${BENCH_LOG_DIR:-build/bench/logs}"
BUILD_JOBS=3              # compile jobs, pinned
# The simulation runs on one thread: with --threads 2 the full-size unit
# took eight times as long as on one.
PERIOD_NS=0.7407          # core clock, 1.35 GHz
TOP=nefta_che_tb
EXTRA_PLUSARGS="${BENCH_PLUSARGS:-}"   # added to every run, for trials

# Kit cells instantiated in the RTL (clock gates), read as a library
CELL_MODELS="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

# Sign-off runs, one plusarg set a line, as design.json lists them
mapfile -t RUNS < <(python3 -c '
import json
for plusargs in json.load(open("design.json"))["bench"]["plusargs"]:
    print(plusargs)
')

# Own runs: cases too long for the sign-off set. +verilator+rand+reset+2
# starts a run from random register and memory contents.
OWN_RUNS=(
  "+test=lane_cycles +enable=0xFF"
  "+test=pair +case=pair_eight_ports"
  "+test=overrun +case=partial_load +phases=F1 +next_downlink"
  "+test=overrun +case=partial_load +phases=S1,R1,C,O,W +recovery"
  "+test=overrun +case=partial_load +phases=F2,S2,R2 +seed=2"
  "+test=reset_traffic +case=partial_load +reset_cycles=32"
  "+test=reset_traffic +case=partial_load +reset_cycles=32 +verilator+rand+reset+2 +verilator+seed+2"
  "+test=partial +case=partial_load +reset_cycles=32 +verilator+rand+reset+2 +verilator+seed+1"
  "+test=mirror +case=partial_load"
  "+test=mirror +case=strong_neighbour"
  "+test=control_response"
  "+test=bist_commands"
  "+test=part_enable_zero +case=quiet_prbs"
  "+test=tags_in_turn"
  "+test=reset_ports +case=quiet_prbs +reset_cycles=32 +verilator+rand+reset+2 +verilator+seed+4"
)

case "${1:-}" in
  --signoff) ;;
  --all)
    RUNS+=("${OWN_RUNS[@]}")
    for scenario in own_only late_neighbour zero_input no_taps saturating noise_threshold quiet_prbs two_iterations \
        dc_threshold below_threshold odd_prbs steep_overshoot; do
      RUNS+=("+test=vectors +case=$scenario")
    done
    ;;
  *) RUNS+=("${OWN_RUNS[@]}") ;;
esac

# Sources: packages first
SOURCES=(rtl/che_pkg.sv tb/che_tb_pkg.sv)
for file in rtl/*.sv tb/*.sv; do
  case "$file" in
    rtl/che_pkg.sv|tb/che_tb_pkg.sv) ;;
    *) SOURCES+=("$file") ;;
  esac
done

# Build
# --x-initial unique lets +verilator+rand+reset+2 draw the start state
mkdir -p "$BUILD_DIR" "$LOG_DIR"
echo "build: ${#SOURCES[@]} files into $BUILD_DIR"
if ! verilator --binary --timing --assert --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    -j "$BUILD_JOBS" -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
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
printf "total %.2f s for %d runs\n" "$(echo "$total_end - $total_start" | bc)" "${#RUNS[@]}"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
