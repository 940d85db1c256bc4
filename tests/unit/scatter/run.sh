#!/bin/bash
set -euo pipefail

here="$(cd "$(dirname "$0")" && pwd)"
root="$(cd "$here/../../.." && pwd)"
build="${BUILD_DIR:-${TMPDIR:-/tmp}/nnp_scatter_tb}"
seeds="${SEEDS:-1 2 3 4}"
threads="${THREADS:-3}"
mkdir -p "$build"

# BACK-END BENCH
back_end=(
  "$root/rtl/desc/nnp_desc_scatter_fifo.sv"
  "$root/rtl/desc/nnp_desc_output_fix2bf.sv"
  "$root/rtl/desc/nnp_desc_output.sv"
  "$root/rtl/desc/nnp_desc_grad_in.sv"
  "$root/rtl/desc/nnp_desc_triplet_booth.sv"
  "$root/rtl/desc/nnp_desc_scatter_gm.sv"
  "$root/rtl/desc/nnp_desc_scatter_tree.sv"
  "$root/rtl/desc/nnp_desc_scatter_force.sv"
  "$root/rtl/desc/nnp_desc_scatter.sv"
)

verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_scatter -Mdir "$build/obj" -o tb_scatter \
  "${back_end[@]}" "$here/tb_scatter.sv" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

passed=0
failed=0
for seed in $seeds; do
  python3 "$here/gen_vectors.py" --out "$build/vec$seed" --seed "$seed" --atoms 160 --full 20
  read -r atoms random < "$build/vec$seed/atoms.txt"
  log="$build/run$seed.log"
  latency=$((seed % 2 == 0 ? 12 : 4))
  if "$build/obj/tb_scatter" +verilator+seed+"$seed" +vec="$build/vec$seed" +atoms="$atoms" +random="$random" \
       +latency="$latency" +slow=8 > "$log" 2>&1 \
     && grep -q '^1 passed, 0 failed$' "$log"; then
    echo "back end, seed $seed, latency $latency: $(grep -E 'checks|FIGURE|order' "$log" | tr '\n' ' ')"
    passed=$((passed + 1))
  else
    echo "back end, seed $seed: FAILED"
    tail -n 30 "$log"
    failed=$((failed + 1))
  fi
done

# PARTITION BENCH
# The partition runs once with a stand-in for the derivative buffer, which is the only random
# source of scatter stalls, and once whole.
standin=()
for file in "$root"/rtl/desc/*.sv; do
  case "$(basename "$file")" in
    nnp_desc_deriv.sv) ;;
    *) standin+=("$file") ;;
  esac
done

for variant in standin whole; do
  if [ "$variant" = standin ]; then
    files=("${standin[@]}" "$here/deriv_standin.sv")
  else
    files=("$root"/rtl/desc/*.sv)
  fi
  verilator --binary --timing --assert -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_desc_top -Mdir "$build/obj_$variant" -o tb_desc_top \
    "$root"/rtl/macros/*.sv "$root"/rtl/common/*.sv "${files[@]}" "$here/tb_desc_top.sv" \
    > "$build/build_$variant.log" 2>&1 || { cat "$build/build_$variant.log"; exit 1; }

  # The whole partition also runs dense atoms, whose angular sets of 19 and 20 members hold the
  # derivative SRAMs longest against the pair stage's radial words.
  runs=()
  for seed in $seeds; do
    runs+=("$seed:")
    [ "$variant" = whole ] && runs+=("$seed:+dense")
  done
  for run in "${runs[@]}"; do
    seed=${run%%:*}
    extra=${run#*:}
    log="$build/run_${variant}_$seed${extra:+_dense}.log"
    if "$build/obj_$variant/tb_desc_top" +verilator+seed+"$seed" $extra > "$log" 2>&1 \
       && grep -q '^1 passed, 0 failed$' "$log"; then
      echo "partition ($variant${extra:+, dense}), seed $seed: $(grep -E 'atoms,' "$log")"
      passed=$((passed + 1))
    else
      echo "partition ($variant${extra:+, dense}), seed $seed: FAILED"
      tail -n 30 "$log"
      failed=$((failed + 1))
    fi
  done
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
