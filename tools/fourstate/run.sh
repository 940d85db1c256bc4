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
[ ${#levels[@]} -gt 0 ] || levels=(nnp_lane nnp_desc nnp_tile)

# TOOLS AND KIT
if ! command -v poppy > /dev/null; then
  echo "fourstate: the simulator poppy is not on PATH" >&2
  exit 2
fi
# The kit models its cells in RVT only, and the LVT clock gate is built on that model.
cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
clock_gate=$root/tests/unit/tile/ICGx1_ASAP7_75t_L.v
if [ -z "${FLOW_HOME:-}" ] || [ ! -f "$cells" ]; then
  echo "fourstate: ASAP7 cell model not found, FLOW_HOME must point at the flow installation" >&2
  exit 2
fi

# SOURCES
# A file of the case replaces the RTL file of the same name, and the rest of the
# case is added.
sources() {
  local folders=(common macros)
  case $1 in
    nnp_lane) folders+=(lane) ;;
    nnp_desc) folders+=(desc) ;;
    nnp_tile) folders+=(lane desc tile) ;;
  esac
  local folder file
  for folder in "${folders[@]}"; do
    for file in "$root/rtl/$folder"/*.sv; do
      if [ -z "$case_dir" ] || [ ! -f "$case_dir/$(basename "$file")" ]; then
        echo "$file"
      fi
    done
  done
  if [ -n "$case_dir" ]; then
    ls "$case_dir"/*.sv 2> /dev/null
  fi
}

# LEVELS
build=${BUILD_DIR:-$root/build/fourstate}
seed=${SEED:-1}
threads=${THREADS:-2}
limit=${TIME_LIMIT:-900}
mkdir -p "$build"
worst=0
for level in "${levels[@]}"; do
  bench=fourstate_${level#nnp_}_tb
  log=$build/$level.log
  list=$build/$level.f
  sources "$level" > "$list"

  timeout "$limit" poppy sim --top "$bench" -nospecify --seed "$seed" \
    --threads "$threads" --build-threads "$threads" \
    "$here/$bench.sv" -f "$list" -v "$cells" -v "$clock_gate" > "$log" 2>&1
  status=$?

  summary=$(grep -E "^fourstate: $level [0-9]+ unknown samples in cycles" "$log" | tail -n 1)
  unknown=$(echo "$summary" | awk '{print $3}')
  if [ $status -eq 0 ] && [ "$unknown" = 0 ]; then
    result=PASS
  elif [ -n "$summary" ] && [ "$unknown" != 0 ]; then
    result=FAIL
    [ $worst -ge 1 ] || worst=1
    grep -E "^fourstate: $level [a-z_0-9]+ (is [xz01]+ in cycle|unknown in [0-9]+ cycles)" "$log" >&2
  else
    result=ERROR
    worst=2
    summary="simulator exit $status, see $log"
    grep -iE "error|fatal|assert" "$log" | head -n 20 >&2
  fi
  printf '%-9s %-6s %s\n' "$level" "$result" "${summary#fourstate: $level }"
done

exit $worst
