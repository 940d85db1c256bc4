#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/deriv}
seed=${SEED:-1}
alone=${ALONE:-6}
threads=${THREADS:-3}

sources="$root/rtl/macros/fakeram7_64x256.sv $root/rtl/common/nnp_sram_64x256.sv $root/rtl/desc/nnp_desc_triplet_booth.sv
  $root/rtl/desc/nnp_desc_triplet_math.sv $root/rtl/desc/nnp_desc_triplet.sv $root/rtl/desc/nnp_desc_deriv_bank.sv
  $root/rtl/desc/nnp_desc_deriv.sv"

mkdir -p "$build"
verilator --lint-only -Wall --top-module nnp_desc_deriv "$here/waivers.vlt" $sources
python3 "$here/deriv_vectors.py" --out "$build/data" --seed "$seed"

verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module deriv_tb -Mdir "$build/obj" -o deriv_tb \
  $sources "$here/deriv_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/deriv_tb" +data="$build/data" +alone="$alone" +verilator+seed+"$seed" > "$build/sim.log" 2>&1 \
  || { tail -30 "$build/sim.log"; exit 1; }
grep -E "^(FIGURE|deriv:)" "$build/sim.log"
