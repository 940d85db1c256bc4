#!/bin/bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/targets_bad
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0
levels=("$@")
if [ ${#levels[@]} -eq 0 ]; then
    levels=(nnp_lane nnp_desc nnp_tile)
fi

# LEVELS
for level in "${levels[@]}"; do
    if python3 scripts/targets_check.py --level "$level"; then
        passed=$((passed + 1))
    else
        failed=$((failed + 1))
    fi
done

# BAD CASES
# Each case must fail with its message. Its flat timing rows are copied first, so that they are newer
# than its sign-off report whatever order the checkout wrote them in.
bad_case() {
    local name=$1 message=$2
    shift 2
    mkdir -p "$scratch/$name"
    cp "$cases/$name"/flat/* "$scratch/$name/"
    if python3 scripts/targets_check.py --def "$cases/$name/final.def" --report "$cases/$name/report.json" \
        --flat "$scratch/$name" "$@" > "$scratch/$name.log" 2>&1; then
        echo "case $name: passed the check"
        failed=$((failed + 1))
    elif ! grep -qxF "$message" "$scratch/$name.log"; then
        echo "case $name: failed without the line '$message'"
        cat "$scratch/$name.log"
        failed=$((failed + 1))
    else
        echo "case $name: $message"
        passed=$((passed + 1))
    fi
}

bad_case slvt "FAIL nnp_lane slvt: 3 of 10 cells, 30.0% (at most 28%)" --level nnp_lane
bad_case hold_buffers "FAIL nnp_lane hold_buffers: 0.13 of 1.47 um2 of cells, 8.91% at B0 (at most 7% from B0)" \
    --level nnp_lane --stepping B0
bad_case channels "FAIL nnp_tile channels: u_desc to u_lane0 14.000 um (at most 12 um)" \
    --level nnp_tile --lef "$cases/channels/nnp_lane.lef" --lef "$cases/channels/nnp_desc.lef"
bad_case b0_step "FAIL nnp_lane b0_step: 1 hold endpoints and 1 nets, 2 of 20 instances, 10.00% (at most 3% or 1)" \
    --level nnp_lane
bad_case other_layout \
    "FAIL nnp_lane inputs: $cases/other_layout/report.json is not of $cases/other_layout/final.def" --level nnp_lane
bad_case no_flat_timing \
    "FAIL nnp_lane b0_step: $scratch/no_flat_timing/SS.b0.tsv is missing; run the flat timing first" --level nnp_lane

echo "targets: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
