#!/bin/sh
# ---------------------------------------------------------------------------
# run_lane.sh
# Build and run the processing lane unit bench
# ---------------------------------------------------------------------------
set -e

# Paths
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/lane/unit}

# Two build threads, as the machine is shared
threads=2

mkdir -p "$build"

verilator --binary --timing -j "$threads" \
  -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
  --top-module che_lane_tb \
  --Mdir "$build" \
  "$root/rtl/che_pkg.sv" \
  "$root/rtl/che_sram.sv" \
  "$root/tb/fakeram_256x128.sv" \
  "$root/rtl/che_lane_twiddle.sv" \
  "$root/rtl/che_lane_multiplier.sv" \
  "$root/rtl/che_lane_datapath.sv" \
  "$root/rtl/che_lane.sv" \
  "$root/tests/unit/che_lane_tb.sv" > "$build/build.log" 2>&1 || {
  cat "$build/build.log"
  exit 1
}

# Run; the exit status follows the bench's final count
"$build/Vche_lane_tb" "$@" | tee "$build/run.log"
grep -q " 0 failed" "$build/run.log"
