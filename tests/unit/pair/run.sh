#!/bin/sh
# Build and run the pair-stage testbench, then check every word against the model.
set -eu

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/pair}
seed=${SEED:-1}
threads=${THREADS:-3}

mkdir -p "$build"
python3 "$root/scripts/gen_exp_table.py" "$build/nnp_desc_exp_table.sv"
cmp "$build/nnp_desc_exp_table.sv" "$root/rtl/desc/nnp_desc_exp_table.sv"

python3 "$here/pair_test.py" generate "$build/script.txt" --seed "$seed"

verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_pair -Mdir "$build/obj" -o tb_pair \
  "$root/rtl/macros/fakeram7_128x64.sv" \
  "$root/rtl/common/nnp_sram_128x64.sv" \
  "$root/rtl/desc/nnp_desc_exp_table.sv" \
  "$root/rtl/desc/nnp_desc_exp.sv" \
  "$root/rtl/desc/nnp_desc_params.sv" \
  "$root/rtl/desc/nnp_desc_atom_writer.sv" \
  "$root/rtl/desc/nnp_desc_pair_queue.sv" \
  "$root/rtl/desc/nnp_desc_pair_isqrt.sv" \
  "$root/rtl/desc/nnp_desc_pair_recip.sv" \
  "$root/rtl/desc/nnp_desc_triplet_booth.sv" \
  "$root/rtl/desc/nnp_desc_pair_lanes.sv" \
  "$root/rtl/desc/nnp_desc_pair.sv" \
  "$here/tb_pair.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

rm -f "$build/log.txt"
"$build/obj/tb_pair" +script="$build/script.txt" +log="$build/log.txt" +verilator+seed+"$seed" > "$build/sim.log" 2>&1 \
  || { tail -20 "$build/sim.log"; exit 1; }
python3 "$here/pair_test.py" check "$build/script.txt" "$build/log.txt"
