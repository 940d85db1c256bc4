"""Write the tile's supply feed points, one group for each bump site, into its sign-off configuration.

The chip feeds the tile through bumps on its M9 straps. Each rail has a column of bumps every
BUMP_PITCH um across the tile, on its strap nearest the column, and a bump every BUMP_PITCH um up the
strap from the strap's end, so that VDD and VSS bumps alternate along each row. A bump is a pad of PAD
um over the strap, which is fed at three points along it.
"""
import argparse
import re

BUMP_PITCH = 43.2
PAD = 16.0
BEGIN = "# BUMP FEED POINTS (written by scripts/bump_sources.py from the top's DEF; do not edit)"
END = "# END OF BUMP FEED POINTS"


def straps(def_path):
    """x of each M9 strap of VDD and VSS, and each rail's extent in y, in um."""
    found = {"VDD": set(), "VSS": set()}
    low, high = {}, {}
    net = None
    in_special = False
    with open(def_path) as file:
        for line in file:
            if line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            if not in_special:
                continue
            start = re.match(r"\s*- (\S+)", line)
            if start:
                net = start.group(1)
            match = re.search(r"M9 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", line)
            if match and net in found:
                x0, y0, x1, y1 = (int(value) / 1000.0 for value in match.groups())
                if x0 != x1:
                    raise SystemExit(f"an M9 strap of {net} is not vertical: {line.strip()}")
                found[net].add(x0)
                low[net] = min(low.get(net, y0), y0)
                high[net] = max(high.get(net, y1), y1)
    for rail, xs in found.items():
        if not xs:
            raise SystemExit(f"no M9 strap of {rail} in {def_path}")
    return {rail: sorted(xs) for rail, xs in found.items()}, low, high


def bump_columns(xs, offset):
    """The strap of the rail nearest each bump column, BUMP_PITCH apart from the first VDD strap."""
    first = xs["VDD"][0] + offset * BUMP_PITCH / 2
    columns = []
    column = first
    while column <= max(xs["VDD"][-1], xs["VSS"][-1]) + BUMP_PITCH / 4:
        rail = xs[("VDD", "VSS")[offset]]
        x = min(rail, key=lambda strap: (abs(strap - column), -strap))
        if abs(x - column) <= BUMP_PITCH / 4 and x not in columns:
            columns.append(x)
        column += BUMP_PITCH
    return columns


def feed_points(def_path):
    xs, low, high = straps(def_path)
    points = {}
    for offset, rail in enumerate(("VDD", "VSS")):
        points[rail] = []
        y = low[rail] + PAD / 2
        while y + PAD / 2 <= high[rail]:
            for x in bump_columns(xs, offset):
                for along in (-PAD / 3, 0.0, PAD / 3):
                    points[rail].append(("M9", round(x, 3), round(y + along, 3)))
            y += BUMP_PITCH
    return points


def block(points):
    lines = [BEGIN]
    for rail in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x}, {y}]' for layer, x, y in points[rail])
        lines.append(f"sources.{rail} = [{entries}]")
    lines.append(END)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration whose feed points are rewritten")
    args = parser.parse_args()
    text = open(args.config).read()
    if BEGIN not in text or END not in text:
        raise SystemExit(f"{args.config} has no block of bump feed points to rewrite")
    head, rest = text.split(BEGIN, 1)
    _, tail = rest.split(END, 1)
    points = feed_points(args.def_path)
    with open(args.config, "w") as file:
        file.write(head + block(points) + tail)
    print(f"{args.config}: {len(points['VDD']) // 3} VDD and {len(points['VSS']) // 3} VSS bumps")


main()
