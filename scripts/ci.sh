#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

# MODEL
python3 -m pytest -q model

# SPECIFICATION LOCK, DESIGN DESCRIPTION, TESTBENCH, MUTANTS AND COVERAGE (RTL FREEZE ON)
signoff run signoff/nnp_tile.toml --only lock,design,bench,mutants,coverage --out build/signoff/ci_nnp_tile
for level in nnp_lane nnp_desc; do
  signoff run signoff/$level.toml --only lock,design,bench --out build/signoff/ci_$level
done

# FOUR-STATE RESET CHECK
tools/fourstate/ci.sh

# LAYOUT AT FULL SIZE THROUGH DETAILED ROUTING
# Each level is built through the repair on routed wires and checked on the last stage it reached. A
# level whose build stops fails, and its placement check is left out, since make would build the failed
# stage again. The tile is built even where nnp_desc stops. A report that fails leaves none, which the
# route check then fails. Every level is checked before CI stops. Each level's last routed netlist is proved equal to its RTL: the repaired one,
# or the detailed route's where the repair stopped.
# A proof that ends undecided (exit status 2, never 1) stays open while the pending list holds the
# level's equivalence row, with its reason.
equivalence_open() {
  local status
  status=$(cat build/equivalence/$1/status 2> /dev/null || echo none)
  if [ "$status" = 2 ] && grep -qE "^$1/equivalence[[:space:]]+[^[:space:]]" signoff/pending; then
    echo "$1 equivalence: undecided, open under $1/equivalence in signoff/pending"
    return 0
  fi
  echo "$1 equivalence: failed with exit status $status" >&2
  return 1
}

# The lane and nnp_desc build side by side, each in its own log, once the lane's floorplan, which sets
# nnp_desc's height, is made. The tile then reads both.
build_level() {
  local level=$1 stopped=0 failed=0 stage=11_repair
  make route LEVEL=$level || stopped=1
  if [ $stopped = 0 ]; then
    make picture check LEVEL=$level || failed=1
  fi
  make route-report LEVEL=$level || true
  make route-check LEVEL=$level ROUTE_STOPPED=$stopped || failed=1
  [ $stopped = 0 ] || stage=10_droute
  if [ -f build/$level/$stage.odb ] && ! make equivalence LEVEL=$level EQUIVALENCE_STAGE=$stage; then
    equivalence_open $level || failed=1
  fi
  return $failed
}

failed=0
make floorplan LEVEL=nnp_lane
declare -A job
for level in nnp_lane nnp_desc; do
  build_level $level > build/ci_$level.log 2>&1 &
  job[$level]=$!
done
for level in nnp_lane nnp_desc; do
  wait ${job[$level]} || failed=1
  echo "LAYOUT $level"
  cat build/ci_$level.log
done
echo "LAYOUT nnp_tile"
build_level nnp_tile || failed=1
make equivalence-ci EQUIVALENCE_LEVELS=
make check-cases
scripts/route_ci.sh
[ $failed = 0 ]

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
for level in nnp_lane nnp_desc nnp_tile; do
  signoff run signoff/$level.toml --early build/$level/7_dplace.def
done
