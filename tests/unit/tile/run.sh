#!/usr/bin/env bash
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/tile}
threads=${THREADS:-3}
cells=${FLOW_HOME:?FLOW_HOME must point at the flow installation}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
clock_gate=$here/ICGx1_ASAP7_75t_L.v

# The kit models its cells in RVT only, and the LVT clock gate is built on that model.
if [ ! -f "$cells" ]; then
  echo "missing ASAP7 cell model $cells" >&2
  exit 1
fi

mapfile -t rtl < <(sed "s|^|$root/|" "$here/files.f")
mkdir -p "$build"
sed "s|@CELLS@|$cells|" "$here/waivers.vlt" > "$build/waivers.vlt"

verilator --lint-only -Wall --top-module nnp_tile "$build/waivers.vlt" \
  "$cells" "$clock_gate" "${rtl[@]}" "$here/nnp_desc.sv" "$here/nnp_lane.sv"

verilator --binary --timing --assert -j "$threads" --timescale 1ps/1ps --x-initial unique --x-assign unique \
  -Wno-fatal -Wno-lint -Wno-style "$build/waivers.vlt" \
  --top-module tb_nnp_tile --Mdir "$build/obj" -o tb_nnp_tile \
  "$cells" "$clock_gate" "${rtl[@]}" "$here/nnp_desc.sv" "$here/nnp_lane.sv" "$here/tb_nnp_tile.sv"

"$build/obj/tb_nnp_tile" +verilator+rand+reset+2 +verilator+seed+"${SEED:-1}"
