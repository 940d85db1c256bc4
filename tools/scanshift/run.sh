#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)

usage() {
  echo "usage: $0 [--case DIR] [nnp_lane] [nnp_desc] [nnp_tile]" >&2
  exit 2
}

# ARGUMENTS
case_dir=
levels=()
while [ $# -gt 0 ]; do
  case $1 in
    --case)
      [ $# -ge 2 ] || usage
      case_dir=$(cd "$2" && pwd) || exit 2
      shift 2
      ;;
    nnp_lane|nnp_desc|nnp_tile)
      levels+=("$1")
      shift
      ;;
    *)
      usage
      ;;
  esac
done
if [ -n "$case_dir" ]; then
  [ ${#levels[@]} -eq 0 ] || usage
  levels=(case)
fi
[ ${#levels[@]} -gt 0 ] || levels=(nnp_lane nnp_tile nnp_desc)

# TOOLS AND KIT
if ! command -v poppy > /dev/null; then
  echo "scanshift: the simulator poppy is not on PATH" >&2
  exit 2
fi
kit_dir=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
kit=()
for group in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020 SIMPLE_RVT_TT_201020 AO_RVT_TT_201020 OA_RVT_TT_201020; do
  kit+=("$kit_dir/asap7sc7p5t_$group.v")
done
for file in "${kit[@]}"; do
  if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$file" ]; then
    echo "scanshift: ASAP7 cell model $file not found, FLOW_HOME must point at the flow installation" >&2
    exit 2
  fi
done
# The kit has no model of the LVT clock gate, so the project's stand-in is read.
models=("$root/tests/unit/tile/ICGx1_ASAP7_75t_L.v" "$root"/rtl/macros/*.sv)

# LEVELS
build=${BUILD_DIR:-$root/build/scanshift}
stage=${STAGE:-7_dplace}
threads=${THREADS:-4}
limit=${TIME_LIMIT:-3600}
seed=${SEED:-1}
worst=0
for level in "${levels[@]}"; do
  if [ "$level" = case ]; then
    netlist=$(ls "$case_dir"/*.v 2> /dev/null | head -n 1)
    partitions=()
    level=$(basename "$case_dir")
    work=$build/$level
  else
    netlist=$build/$level.$stage.v
    partitions=()
    if [ "$level" = nnp_tile ]; then
      partitions=("$build/nnp_lane.$stage.v" "$build/nnp_desc.$stage.v")
    fi
    work=$build/$level.$stage
  fi
  mkdir -p "$work"
  log=$work/sim.log

  missing=
  for file in "$netlist" "${partitions[@]}"; do
    [ -n "$file" ] && [ -f "$file" ] || missing="$missing ${file:-netlist}"
  done
  if [ -n "$missing" ]; then
    printf '%-9s %-6s %s\n' "$level" ERROR "netlist not found:$missing (make scan-check writes them)"
    worst=2
    continue
  fi

  # Chains traced in the netlist, cell shells and the harness
  prepare=(python3 "$here/chains.py" prepare --netlist "$netlist" --out "$work")
  for file in "${partitions[@]}"; do
    prepare+=(--partition "$file")
  done
  for file in "${kit[@]}"; do
    prepare+=(--kit "$file")
  done
  for file in "${models[@]}"; do
    prepare+=(--model "$file")
  done
  if ! "${prepare[@]}" > "$work/trace.log"; then
    printf '%-9s %-6s %s\n' "$level" ERROR "netlist not read, see $work/trace.log"
    worst=2
    continue
  fi
  cycles=$(awk '$1 == "cycles" {print $2}' "$work/trace.log")

  # Shift
  sources=()
  for file in "$netlist" "${partitions[@]}" "$work/cells.v" "${models[@]}" "${kit[@]}"; do
    sources+=(-v "$file")
  done
  timeout "$limit" /usr/bin/time -f '%e s %M KB' -o "$work/sim.time" \
    poppy sim --top scanshift_tb -nospecify --timescale 1ns/1ps --seed "$seed" \
    --threads "$threads" --build-threads "$threads" -G CYCLES="$cycles" \
    "$here/scanshift_tb.sv" "$work/harness.v" "${sources[@]}" > "$log" 2>&1
  status=$?

  # Shifted lengths against the netlist
  python3 "$here/chains.py" report --trace "$work/trace.json" --log "$log" > "$work/report.txt"
  compared=$?
  summary=$(grep -E '^scanshift: [0-9]+ chains' "$log" | tail -n 1)
  usage_line=$(tail -n 1 "$work/sim.time" 2> /dev/null)
  if [ -z "$summary" ] || [ $compared -ge 2 ]; then
    result=ERROR
    worst=2
    summary="simulator exit $status, see $log"
    grep -iE "error|fatal" "$log" | head -n 20 >&2
  elif [ $status -eq 0 ] && [ $compared -eq 0 ]; then
    result=PASS
  else
    result=FAIL
    [ $worst -ge 1 ] || worst=1
  fi
  printf '%-9s %-6s %s (%s)\n' "$level" "$result" "${summary#scanshift: }" "$usage_line"
  cat "$work/report.txt"
done

exit $worst
