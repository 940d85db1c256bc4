#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/scanshift}
mkdir -p "$build"

# DESIGN
BUILD_DIR=$build "$here/run.sh" nnp_lane nnp_tile nnp_desc
status=$?

# BROKEN CASE
# The case must end with exit status 1 and print every line of its expected list.
case_dir=$root/tests/cases/scan_bad
output=$build/scan_bad.out
BUILD_DIR=$build "$here/run.sh" --case "$case_dir" > "$output" 2> /dev/null
bad=$?
missing=0
while IFS= read -r line; do
  if ! grep -qF -- "$line" "$output"; then
    echo "scan_bad: missing '$line'" >&2
    missing=$((missing + 1))
  fi
done < "$case_dir/expected.txt"
if [ $bad -eq 1 ] && [ $missing -eq 0 ]; then
  echo "scan_bad fails as it must"
else
  echo "scan_bad: expected exit 1 and every expected line, got exit $bad and $missing lines missing" >&2
  [ $status -ne 0 ] || status=1
fi

exit $status
