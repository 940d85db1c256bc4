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
# stage again. The tile reads nnp_desc's views from its clock tree stage, so it is built even where
# nnp_desc stops. A report that fails leaves none, which the route check then fails. Every level is
# checked before CI stops. Each level's last routed netlist is proved equal to its RTL: the repaired one,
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

failed=0
for level in nnp_lane nnp_desc nnp_tile; do
  stopped=0
  make route LEVEL=$level || stopped=1
  if [ $stopped = 0 ]; then
    make picture check LEVEL=$level || failed=1
  fi
  make route-report LEVEL=$level || true
  make route-check LEVEL=$level ROUTE_STOPPED=$stopped || failed=1
  stage=11_repair
  [ $stopped = 0 ] || stage=10_droute
  if [ -f build/$level/$stage.odb ] && ! make equivalence LEVEL=$level EQUIVALENCE_STAGE=$stage; then
    equivalence_open $level || failed=1
  fi
done
make equivalence-ci EQUIVALENCE_LEVELS=
make check-cases
scripts/route_ci.sh
[ $failed = 0 ]

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
for level in nnp_lane nnp_desc nnp_tile; do
  signoff run signoff/$level.toml --early build/$level/7_dplace.def
done
