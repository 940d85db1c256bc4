#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from pathlib import Path

LEVELS = ("nnp_lane", "nnp_desc", "nnp_tile")
ROUTED = ("10_droute", "11_repair")
COUNTS = ("unconstrained", "unmatched_constraints", "illegal_macros", "unconnected_supply", "unrouted_nets")
SLACKS = ("setup_wns", "setup_tns", "hold_wns")
PARASITICS = ("extracted", "estimated", "none")
KEYS = ("level", "stage", "parasitics") + COUNTS + ("router_violations",) + SLACKS

# Router markers and negative slack may stay open under sign-off's own row for the same fault, so that
# one row covers both. A slack stays open under a row of its check, or of a sign-off item that it
# stands for: setup at SS and hold at FF, both in functional mode. The other counts have no row.
PENDING_CHECK = {
    "router_violations": ("routing", None),
    "setup_wns": ("slack", "setup/func/SS"),
    "setup_tns": ("slack", "setup/func/SS"),
    "hold_wns": ("slack", "hold/func/FF"),
}


def read_pending(path):
    """Rows (key, reason) of a pending list; a row without a reason is kept with an empty one."""
    rows = []
    if not Path(path).is_file():
        return rows
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*([^#\s]\S*)(?:\s+(.*\S))?\s*$", line)
        if found:
            rows.append((found.group(1), found.group(2) or ""))
    return rows


def pending_reason(rows, level, check, item=None):
    """Reason of the row NAME:CHECK, or NAME:CHECK:ITEM whose item pattern matches the item (only * where
    there is none), whose name matches the level."""
    for key, reason in rows:
        parts = key.split(":")
        if len(parts) not in (2, 3) or parts[1] != check:
            continue
        if len(parts) == 3 and not fnmatch.fnmatchcase(item or "", parts[2]) and parts[2] != "*":
            continue
        if fnmatch.fnmatchcase(level, parts[0]) and reason:
            return f"{key}: {reason}"
    return None


def read_report(path):
    """Values {key: text} of a route report, and the faults that keep it from being read."""
    values = {}
    faults = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        if len(words) != 2:
            faults.append(f"line {number} is not a key and a value: {line!r}")
        elif words[0] in values:
            faults.append(f"line {number} repeats {words[0]}")
        else:
            values[words[0]] = words[1]
    return values, faults


class Check:
    def __init__(self, level, rows):
        self.level = level
        self.rows = rows
        self.failures = []

    def show(self, key, text, verdict):
        print(f"{self.level:9} {key:22} {text}  {verdict}")

    def fail(self, key, text):
        self.show(key, text, "FAIL")
        self.failures.append(f"{self.level} {key}: {text}")

    def judge(self, key, text, passed, row=None):
        """A miss of a key that sign-off also checks passes while its row is pending."""
        row, item = (row, None) if row else PENDING_CHECK.get(key, (None, None))
        reason = pending_reason(self.rows, self.level, row, item) if row else None
        if passed:
            self.show(key, text, "pass")
        elif reason:
            self.show(key, text, f"OPEN ({reason})")
        else:
            self.fail(key, text)


def check_level(level, report, rows, stopped):
    check = Check(level, rows)

    if not Path(report).is_file():
        if stopped:
            check.fail("stopped", "the layout flow stopped before the routed repair")
        check.fail("report", f"{report} is missing")
        return check

    # FORMAT
    values, faults = read_report(report)
    for fault in faults:
        check.fail("report", f"{report} {fault}")
    for key in KEYS:
        if key not in values:
            check.fail("report", f"{report} has no {key}")
    for key in values:
        if key not in KEYS:
            check.fail("report", f"{report} has an unknown key {key}")
    if values.get("level", level) != level:
        check.fail("report", f"{report} is of {values['level']}")
    stage = values.get("stage", "an unknown stage")
    if "stage" in values and stage not in ROUTED:
        check.fail("stage", f"{stage} is not a routed stage")
    parasitics = values.get("parasitics", "none")
    if parasitics not in PARASITICS:
        check.fail("parasitics", f"{parasitics} is not one of {', '.join(PARASITICS)}")

    # STOPPED BUILD
    # The repair on routed wires needs an extracted layout, which router markers prevent. A build that
    # stopped there, with markers left by the detailed route, is open while its routing row is pending.
    # A build that stopped anywhere else, or with a clean route, fails.
    if stopped:
        violations = values.get("router_violations", "")
        if stage == "10_droute" and violations.isdigit() and int(violations) > 0:
            check.judge("stopped", f"the repair on routed wires cannot extract {violations} markers' layout",
                        False, "routing")
        else:
            check.fail("stopped", "the layout flow stopped before the routed repair")

    # COUNTS
    for key in COUNTS + ("router_violations",):
        if key not in values:
            continue
        text = values[key]
        if text == "unknown":
            check.fail(key, f"unknown on {stage}")
        elif not re.fullmatch(r"\d+", text):
            check.fail(key, f"{text} is not a count")
        else:
            check.judge(key, f"{text} on {stage}", int(text) == 0)

    # SLACK
    # An unknown slack means that no wires were extracted or estimated, and no row excuses it. A slack on
    # wires estimated from the placement is never a pass, and stays open only under the slack row.
    for key in SLACKS:
        if key not in values:
            continue
        text = values[key]
        if text == "unknown":
            check.fail(key, f"unknown on {stage}, as the wires were not extracted")
            continue
        try:
            slack = float(text)
        except ValueError:
            check.fail(key, f"{text} is not a number")
            continue
        if parasitics == "estimated":
            check.judge(key, f"{slack:.2f} ps on {stage}, on estimated wires", False)
        else:
            check.judge(key, f"{slack:.2f} ps on {stage}", slack >= 0)
    return check


def main():
    parser = argparse.ArgumentParser(description="Holds a level's routed layout to the counts of its route report.")
    parser.add_argument("--level", required=True, choices=LEVELS)
    parser.add_argument("--report", help="route report (default build/LEVEL/route_report.txt)")
    parser.add_argument("--pending", default="signoff/pending", help="pending list of sign-off")
    parser.add_argument("--stopped", action="store_true", help="the level's route build stopped")
    args = parser.parse_args()

    report = args.report or f"build/{args.level}/route_report.txt"
    check = check_level(args.level, report, read_pending(args.pending), args.stopped)
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"route check {args.level}: {'FAIL' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
