#!/bin/sh
# ---------------------------------------------------------------------------
# run_top_units.sh
# Build and run the top-level unit bench
# ---------------------------------------------------------------------------
set -e

ROOT=$(cd "$(dirname "$0")/../.." && pwd)

# Build output stays out of the source tree
BUILD_DIR=${BUILD_DIR:-$ROOT/build/unit/top_units}

# Two compiler jobs
JOBS=${JOBS:-2}

mkdir -p "$BUILD_DIR"

# Build
verilator --binary --timing -j "$JOBS" \
  --timescale 1ns/1ps \
  -Wno-fatal \
  --top-module che_top_units_tb \
  --Mdir "$BUILD_DIR" \
  "$ROOT/rtl/che_gold.sv" \
  "$ROOT/rtl/che_combiner.sv" \
  "$ROOT/rtl/che_tap_select.sv" \
  "$ROOT/rtl/che_axi_regs.sv" \
  "$ROOT/rtl/che_spine_stage.sv" \
  "$ROOT/tests/unit/che_top_units_tb.sv" > "$BUILD_DIR/build.log" 2>&1

# Run
"$BUILD_DIR/Vche_top_units_tb" +verilator+quiet | tee "$BUILD_DIR/run.log"

# Verdict from the summary line
grep -q "^[0-9]* passed, 0 failed$" "$BUILD_DIR/run.log"
