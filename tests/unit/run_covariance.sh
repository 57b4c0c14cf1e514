#!/bin/sh
# ---------------------------------------------------------------------------
# run_covariance.sh
# Build and run the covariance unit bench
# ---------------------------------------------------------------------------
set -e

# Paths
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/cov/unit}

# Two build threads, as the machine is shared
threads=2

mkdir -p "$build"

# Compile
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-WIDTH \
  --top-module che_covariance_tb --Mdir "$build" \
  "$root/rtl/che_pkg.sv" \
  "$root/tb/fakeram_256x128.sv" \
  "$root/rtl/che_sram.sv" \
  "$root/rtl/che_multiplier.sv" \
  "$root/rtl/che_residual.sv" \
  "$root/rtl/che_cholesky.sv" \
  "$root/rtl/che_emit.sv" \
  "$root/rtl/che_covariance.sv" \
  "$root/tests/unit/che_covariance_tb.sv"

# Run
"$build/Vche_covariance_tb" "$@"
