#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-build/equivalence}
cd "$root"

# An empty list proves no level and runs the broken case alone.
levels=("$@")
passed=0
failed=0

# LEVELS
for level in "${levels[@]}"; do
  if make --no-print-directory equivalence LEVEL=$level EQUIVALENCE_DIR="$build"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done

# BROKEN CASE
# One gate of the lane's final netlist takes the opposite function, and the checker must find the
# difference (exit status 1), not merely give up.
case_dir=$build/equivalence_bad
rm -rf "$case_dir"
mkdir -p "$case_dir"
if [ ! -f "$build/nnp_lane.final.v" ]; then
  make --no-print-directory "$build/nnp_lane.final.v" LEVEL=nnp_lane EQUIVALENCE_DIR="$build"
fi
python3 tests/cases/equivalence_bad/gen_equivalence_bad.py "$build/nnp_lane.final.v" "$case_dir/nnp_lane.v" \
  && make --no-print-directory equivalence LEVEL=nnp_lane EQUIVALENCE_NETLIST="$case_dir/nnp_lane.v" \
    EQUIVALENCE_DIR="$case_dir"
bad=$(cat "$case_dir/nnp_lane/status" 2> /dev/null || echo none)
if [ "$bad" = 1 ]; then
  echo "equivalence_bad: found unequal, as it must be"
  passed=$((passed + 1))
else
  echo "equivalence_bad: expected exit status 1 for a changed gate, got $bad" >&2
  failed=$((failed + 1))
fi

echo "equivalence: $passed passed, $failed failed"
[ $failed = 0 ]
