#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# cell_models.sh
# Run-time cell models for every threshold voltage
# ---------------------------------------------------------------------------
# The platform ships RVT models only. The LVT and SLVT cells have the same
# function, so each model file is copied into the build folder three times
# with the cell suffix renamed. Nothing is written into the repository.
set -euo pipefail

source_dir=${CELL_SOURCE:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell}
target_dir=${1:?target folder}

mkdir -p "$target_dir"

# Logic and sequential cells
for model in "$source_dir"/asap7sc7p5t_*.v; do
  base=$(basename "$model" .v)
  for vt in R L SL; do
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$model" > "$target_dir/${base}_${vt}.v"
  done
done

# Taps and fill, which have no pins
for vt in R L SL; do
  sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$source_dir/empty.v" > "$target_dir/empty_${vt}.v"
done

# File list for the simulator
for model in "$target_dir"/*.v; do
  echo "-v $model"
done > "$target_dir/cells.f"

echo "cell_models: RVT, LVT and SLVT models in $target_dir"
