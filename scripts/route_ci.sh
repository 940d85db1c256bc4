#!/bin/bash
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/route_bad
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT
passed=0
failed=0

# REPORT CASES
# A bad case must fail with exactly the FAIL lines of its expected.txt. A listed case must pass.
run_case() {
    local name=$1
    shift
    python3 scripts/route_check.py --level nnp_lane --report "$cases/$name/route_report.txt" \
        --pending "$cases/$name/pending" "$@" > "$scratch/$name.log" 2>&1
}

compare() {
    local name=$1 found=$2
    grep -v '^#' "$cases/$name/expected.txt" | sort > "$scratch/$name.expected"
    if ! diff "$scratch/$name.expected" "$found" > "$scratch/$name.diff"; then
        echo "case $name: failed with other lines than expected (< expected, > found)"
        cat "$scratch/$name.diff"
        failed=$((failed + 1))
    else
        echo "case $name: failed with its $(wc -l < "$scratch/$name.expected") expected lines"
        passed=$((passed + 1))
    fi
}

bad_case() {
    local name=$1
    shift
    if run_case "$name" "$@"; then
        echo "case $name: passed the check"
        failed=$((failed + 1))
        return
    fi
    grep '^FAIL ' "$scratch/$name.log" | sort > "$scratch/$name.found"
    compare "$name" "$scratch/$name.found"
}

listed_case() {
    local name=$1
    shift
    if run_case "$name" "$@"; then
        echo "case $name: passed"
        passed=$((passed + 1))
    else
        echo "case $name: failed although pending lists every miss"
        cat "$scratch/$name.log"
        failed=$((failed + 1))
    fi
}

bad_case misses
bad_case unknown
bad_case malformed
bad_case missing
bad_case stopped --stopped
bad_case stopped_routed --stopped
bad_case estimated --stopped
bad_case narrow
bad_case narrow_hold
listed_case listed
listed_case narrow_listed
listed_case stopped_listed --stopped

# PLANTED FAULTS
# The lane's routed layout is reported with faults of each kind planted in it. The check must fail on
# each count, and the report's log must name each fault. The counts themselves follow the layout, so
# only the keys are compared.
planted=build/route_check/planted
if make route-report LEVEL=nnp_lane ROUTE_REPORT_DIR=$planted ROUTE_PLANT=$cases/planted/plant.tcl \
    ROUTE_PLANT_SDC=$cases/planted/constraints.sdc ROUTE_MARKERS=$cases/planted/markers.rpt > "$scratch/planted.make" 2>&1; then
    if python3 scripts/route_check.py --level nnp_lane --report $planted/route_report.txt \
        --pending /dev/null > "$scratch/planted.log" 2>&1; then
        echo "case planted: passed the check"
        failed=$((failed + 1))
    else
        grep '^FAIL ' "$scratch/planted.log" | sed 's/:.*//' | sort > "$scratch/planted.found"
        compare planted "$scratch/planted.found"
    fi
    while read -r line; do
        if ! grep -qF -- "$line" $planted/route_report.log; then
            echo "case planted: the report's log does not name '$line'"
            failed=$((failed + 1))
        fi
    done < $cases/planted/log.txt
else
    echo "case planted: no route report, see $planted/route_report.log"
    failed=$((failed + 1))
fi

echo "route: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
