#!/bin/bash
set -euo pipefail

columns=${1:-16}
atoms=${2:-24}
stall=${3:-0}
seed=${4:-1}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${LANE_BUILD:-$(mktemp -d)}
mkdir -p "$build"

python3 "$here/lane_model.py" --columns "$columns" --atoms "$atoms" --seed "$seed" --out "$build/vectors"

verilator --binary --timing -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module nnp_lane_tb -GCOLUMNS="$columns" -Mdir "$build/obj$columns" \
  "$here/nnp_lane_tb.sv" \
  "$root"/rtl/lane/*.sv \
  "$root/rtl/common/nnp_sram_256x128.sv" \
  "$root/rtl/common/nnp_regfile_64x64.sv" \
  "$root/rtl/macros/fakeram_256x128.sv" \
  "$root/rtl/macros/fakeregfile_64x64.sv" > "$build/build$columns.log"

"$build/obj$columns/Vnnp_lane_tb" +vectors="$build/vectors" $(cat "$build/vectors/counts.txt") +stall="$stall"
