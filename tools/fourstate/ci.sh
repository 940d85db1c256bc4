#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${BUILD_DIR:-$root/build/fourstate}

# DESIGN
BUILD_DIR=$build "$here/run.sh" nnp_lane nnp_desc nnp_tile
status=$?

# BROKEN CASE
# Exit status 1 is the unknown output that the case was written to show.
BUILD_DIR=$build/fourstate_bad "$here/run.sh" --case "$root/tests/cases/fourstate_bad" nnp_lane 2> /dev/null
bad=$?
if [ $bad -eq 1 ]; then
  echo "fourstate_bad fails as it must"
else
  echo "fourstate_bad: expected exit 1 for an unknown output, got $bad" >&2
  [ $status -ne 0 ] || status=1
fi

exit $status
