#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# xcheck.sh
# Four-state bench runs in Poppy: no unknown control output after reset
# ---------------------------------------------------------------------------
# The bench's port rules fail a run on an unknown control output once reset
# has acted; Poppy keeps X and Z, so these runs show what two-state simulation
# hides. Poppy exits 1 on $error or a failed assertion.
set -uo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=build/xcheck
CELLS=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
mkdir -p "$BUILD_DIR"

# File list: packages first
{
  echo "--timescale 1ns/1ps"
  echo "-v $CELLS"
  echo "rtl/che_pkg.sv"
  echo "tb/che_tb_pkg.sv"
  for file in rtl/*.sv tb/*.sv; do
    case "$file" in
      rtl/che_pkg.sv|tb/che_tb_pkg.sv) ;;
      *) echo "$file" ;;
    esac
  done
} > "$BUILD_DIR/files.f"

# Short runs: idle and memory BIST reach every control output from reset
RUNS=("+test=idle" "+test=bist")
passed=0
failed=0
for run in "${RUNS[@]}"; do
  name=$(echo "$run" | tr -c 'a-z0-9\n' '_')
  log="$BUILD_DIR/$name.log"
  # shellcheck disable=SC2086
  if poppy sim -f "$BUILD_DIR/files.f" --top nefta_che_tb --seed 1 $run +period_ns=0.7407 > "$log" 2>&1 \
     && tail -1 "$log" | grep -q "BENCH PASS"; then
    echo "PASS $run"
    passed=$((passed + 1))
  else
    echo "FAIL $run (see $log)"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
test "$failed" -eq 0
