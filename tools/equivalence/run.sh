#!/usr/bin/env bash
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd -P)
root=$(cd "$here/../.." && pwd -P)

usage() {
  echo "usage: $0 LEVEL NETLIST SDC LIBRARIES BLACKBOXES SOURCES.." >&2
  exit 5
}
[ $# -ge 6 ] || usage
level=$1
netlist=$2
sdc=$3
libraries=$4
blackboxes=$5
shift 5
sources=("$@")

# SETTINGS
threads=${THREADS:-4}
wall=${TIME_LIMIT:-1200}
memory=${MEMORY_LIMIT:-24}
hints=${HINTS:-1}
build=${BUILD_DIR:-$root/build/equivalence}

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in
# the real work folder with every input one folder below.
mkdir -p "$build"
work=$(cd "$build" && pwd -P)/$level
rm -rf "$work"
mkdir -p "$work/in" "$work/out" "$work/synth"
summary=$work/summary
cd "$root"

finish() {
  local status=$1 verdict=$2
  echo "$status" > "$work/status"
  printf '%-9s %-6s %s\n' "$level" "$verdict" "exit $status, $(tail -n 1 "$work/out/time" 2> /dev/null || echo 'not run')" \
    | tee "$summary"
  exit "$status"
}

# TOOLS AND INPUTS
for tool in gatesyn eqcheck python3; do
  if ! command -v $tool > /dev/null; then
    echo "equivalence: $tool is not on PATH" >&2
    finish 5 ERROR
  fi
done
for file in "$netlist" "$sdc" $libraries "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "equivalence: $file not found" >&2
    finish 5 ERROR
  fi
done

# STAGES
# A second synthesis of the level writes its inner stages as hints for the checker. The hints are
# only a guide, but they fit best where this run rebuilds the layout's netlist exactly.
hint_line=
if [ "$hints" = 1 ]; then
  SYNTH_THREADS=$threads /usr/bin/time -f '%e s %M KB' -o "$work/synth/time" \
    gatesyn "$here/stages.tcl" "$work/in/stages" "$level" "$sdc" "$work/synth" "$libraries" "$blackboxes" \
    "${sources[@]}" > "$work/synth/log" 2>&1
  if [ $? -ne 0 ]; then
    echo "equivalence: synthesis with stages failed, see $work/synth/log" >&2
    finish 5 ERROR
  fi
  if [ -n "${SYNTH_NETLIST:-}" ] && ! cmp -s "$work/synth/synth.v" "$SYNTH_NETLIST"; then
    echo "equivalence: note: the stages come from a netlist other than $SYNTH_NETLIST" >&2
  fi
  hint_line="hints: ['in/stages']"
fi

# REFERENCE
# The RTL ties scan_out low and the layout drives it from the chains, so the port is left out.
library_options=()
for library in $libraries; do
  library_options+=(--lib "$library")
done
box_options=()
cut_options=()
for box in $blackboxes; do
  box_options+=(--blackbox "$box")
  cut_options+=(--box-pin "$box/scan_in")
done
gatesyn ref --top "$level" "${library_options[@]}" "${box_options[@]}" --remove-port scan_out \
  -o "$work/synth/ref.v" --findings "$work/synth/findings.txt" "${sources[@]}" > "$work/synth/ref.log" 2>&1
if [ $? -ne 0 ]; then
  echo "equivalence: the reference was not written, see $work/synth/ref.log" >&2
  finish 5 ERROR
fi
cp "$work/synth/ref.v.boxes" "$work/in/ref.v.boxes"

# SCAN CONNECTIONS
# At the top the chains pass through top flops before each partition's scan input, while the RTL
# wires the partitions in a row. Those pins carry scan data only and are left open in both designs.
python3 "$here/scan_cut.py" --top "$level" "${cut_options[@]}" "$work/synth/ref.v" "$work/in/ref.v" \
  > "$work/synth/cut.log" 2>&1 &&
python3 "$here/scan_cut.py" --top "$level" --port scan_out "${cut_options[@]}" "$netlist" "$work/in/net.v" \
  >> "$work/synth/cut.log" 2>&1
if [ $? -ne 0 ]; then
  cat "$work/synth/cut.log" >&2
  finish 5 ERROR
fi

# JOB
clocks=$(sed -n 's/^create_clock.*get_ports  *\([A-Za-z_][A-Za-z0-9_]*\).*/\1/p' "$sdc" | sort -u)
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done)
library_list=$(for library in $libraries; do printf "'%s', " "$(realpath "$library")"; done)
sed -e "s|@TOP@|$level|" -e "s|@LIBRARIES@|${library_list%, }|" -e "s|@CLOCKS@|${clock_list%, }|" \
  -e "s|@WALL@|$wall|" -e "s|@MEMORY@|$memory|" -e "s|@THREADS@|$threads|" \
  "$here/job.yaml.in" > "$work/job.yaml"
[ -z "$hint_line" ] || echo "$hint_line" >> "$work/job.yaml"
# Both designs start from the level's resets, held low for eight cycles. Registers that no reset
# sets, such as the multicast stages, may start at any value the run chooses. Without these lines the
# checker found no relation between the top's registers and gave no answer.
if [ -n "${RESETS:-}" ]; then
  reset_list=$(for reset in $RESETS; do printf "%s: 0, " "$reset"; done)
  echo "reset: {${reset_list%, }}" >> "$work/job.yaml"
  echo "reset_cycles: 8" >> "$work/job.yaml"
  echo "unset_registers: chosen_after_reset" >> "$work/job.yaml"
fi
# Glitches and crossings between clock inputs are left to timing, which the checker cannot judge.
if [ "$(echo "$clocks" | wc -w)" -gt 1 ]; then
  echo "control_rule: off" >> "$work/job.yaml"
fi

# CHECK
cd "$work"
/usr/bin/time -f '%e s %M KB' -o out/time eqcheck --config job.yaml > out/stdout 2>&1
status=$?
grep -E 'Verdict|Found difference|diagnosis|budget|refuse' out/stdout | cut -c1-400 >&2
# An exit status of 0 without the verdict line is taken for a crash, not a pass.
if [ $status = 0 ] && ! grep -q 'Verdict: EQUIVALENT (exit 0)' out/stdout; then
  echo "equivalence: exit status 0 without a verdict of equivalence" >&2
  finish 5 ERROR
fi
case $status in
  0) finish 0 PASS ;;
  1) finish 1 FAIL ;;
  2) finish 2 OPEN ;;
  *) finish "$status" ERROR ;;
esac
