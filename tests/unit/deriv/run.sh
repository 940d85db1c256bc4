#!/bin/sh
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-/var/cache/nnp_work/deriv/unit}
seed=${SEED:-1}
threads=${THREADS:-3}

mkdir -p "$build"
verilator --lint-only -Wall --top-module nnp_desc_deriv "$here/lint.vlt" \
  "$root/rtl/macros/fakeram7_64x256.sv" \
  "$root/rtl/common/nnp_sram_64x256.sv" \
  "$root"/rtl/desc/nnp_desc_triplet*.sv \
  "$root/rtl/desc/nnp_desc_deriv.sv"
python3 "$here/deriv_model.py" --out "$build/data" --seed "$seed"

verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module deriv_tb -Mdir "$build/obj" -o deriv_tb \
  "$root/rtl/macros/fakeram7_64x256.sv" \
  "$root/rtl/common/nnp_sram_64x256.sv" \
  "$root"/rtl/desc/nnp_desc_triplet*.sv \
  "$root/rtl/desc/nnp_desc_deriv.sv" \
  "$here/deriv_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/deriv_tb" +data="$build/data" +verilator+seed+"$seed" > "$build/sim.log" 2>&1 \
  || { tail -30 "$build/sim.log"; exit 1; }
grep -E "^(FIGURE|deriv:)" "$build/sim.log"
