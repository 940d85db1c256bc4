#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")/.."
mkdir -p build

# MODEL
python3 -m pytest -q model

# SPECIFICATION LOCK, DESIGN DESCRIPTION, TESTBENCH AND MUTANTS
signoff run signoff/nnp_tile.toml --only lock,design,bench,mutants --out build/signoff/ci_nnp_tile
for level in nnp_lane nnp_desc; do
  signoff run signoff/$level.toml --only lock,design,bench --out build/signoff/ci_$level
done

# FOUR-STATE RESET CHECK
tools/fourstate/ci.sh

# LAYOUT AT FULL SIZE, AS FAR AS IT GOES
make all
make check-cases

# CONSTRAINTS AND TAPS ON THE PLACED LEVELS
for level in nnp_lane nnp_desc nnp_tile; do
  signoff run signoff/$level.toml --early build/$level/7_dplace.def
done
