#!/usr/bin/env python3
import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

# PIN SIDES
# The first pattern that matches a port gives its side. Sides are those of the level's own outline.
PIN_SIDES = {
    "nnp_lane": [
        (r"(desc|grad)_", "east"),
        (r".*", "south"),
    ],
    "nnp_desc": [
        (r"(desc|grad)[01]_", "west"),
        (r"(desc|grad)[23]_", "east"),
        (r"(atom|force)_", "west"),
        (r".*", "south"),
    ],
    "nnp_tile": [
        (r"mcast_in_", "north"),
        (r"mcast_out_", "south"),
        (r".*", "west"),
    ],
}

# Crossing pins of a lane sit near its middle-facing edge: the first within this distance of it.
CROSSING_REACH = 20.0

# A partition's port register and its first logic stand within this reach of the pin, so no macro or
# its halo may enter the strip that runs this deep from a pin straight into the die.
PORT_LOGIC_DEPTH = 20.0
PORT_LOGIC_LEVELS = ("nnp_lane", "nnp_desc")

# (x, y) to (a x + b y, c x + d y) for each DEF orientation
TURNS = {"N": (1, 0, 0, 1), "S": (-1, 0, 0, -1), "W": (0, -1, 1, 0), "E": (0, 1, -1, 0),
         "FN": (-1, 0, 0, 1), "FS": (1, 0, 0, -1), "FW": (0, 1, 1, 0), "FE": (0, -1, -1, 0)}

SRAM_ORIENTS = {"N", "FN"}
LANE_ORIENTS = {"N", "FS", "FN", "S"}
SCAN_CELL = re.compile(r"^SDF[HL]x")
PASS_CELL = re.compile(r"^(BUF|INV|CKINV|HB)")
FILL_CLASSES = {"CORE WELLTAP", "CORE SPACER", "ENDCAP PRE", "ENDCAP POST", "CORE TIEHIGH CORE TIELOW"}


def read_settings(path):
    """Plain 'set name value' lines of a Tcl settings file."""
    values = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
        if found:
            values[found.group(1)] = found.group(2).strip("{}")
    return values


def read_lefs(paths):
    """Size, class and pin directions of each LEF macro."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                macros[name]["pins"][pin] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def read_def(path):
    """Die, rows, components, pins and net connections of a DEF."""
    text = Path(path).read_text()
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / units for value in die.groups())
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, count_x, count_y, step_x, step_y = row.groups()
        design["rows"].append((site, int(x) / units, int(y) / units, int(count_x), int(step_x) / units))
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            design["components"][unescape(name)] = {
                "master": master, "status": status, "x": int(x) / units, "y": int(y) / units, "orient": orient}
        else:
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if found:
                design["components"][unescape(found.group(1))] = {"master": found.group(2), "status": "UNPLACED"}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        shape = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name:
            design["pins"][name.group(1)] = {
                "x": int(place.group(1)) / units if place else None,
                "y": int(place.group(2)) / units if place else None,
                "orient": place.group(3) if place else None,
                "layer": layer.group(1) if layer else None,
                "shape": tuple(int(value) / units for value in shape.groups()) if shape else None}
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        found = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
        if not found:
            continue
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2).split("+")[0])
        design["nets"][unescape(found.group(1))] = [(unescape(owner), pin) for owner, pin in connections]
    return design


def unescape(name):
    return name.replace("\\", "")


def box_of(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def pin_box(pin):
    """The pin's shape on the die, or its point where the DEF gives no shape."""
    if not pin["shape"]:
        return (pin["x"], pin["y"], pin["x"], pin["y"])
    a, b, c, d = TURNS[pin["orient"]]
    low_x, low_y, high_x, high_y = pin["shape"]
    corners = [(a * x + b * y, c * x + d * y) for x in (low_x, high_x) for y in (low_y, high_y)]
    xs = [pin["x"] + x for x, y in corners]
    ys = [pin["y"] + y for x, y in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def side_of(pin, die):
    x0, y0, x1, y1 = die
    gaps = {"west": abs(pin["x"] - x0), "east": abs(x1 - pin["x"]), "south": abs(pin["y"] - y0), "north": abs(y1 - pin["y"])}
    return min(gaps, key=gaps.get)


class Check:
    def __init__(self):
        self.failures = []
        self.keyed = []

    def expect(self, condition, message, key=None):
        if not condition:
            (self.keyed.append((key, message)) if key else self.failures.append(message))
        return condition


def pending_rows(path):
    """Reasons by key of the rows in the pending list."""
    rows = {}
    if Path(path).is_file():
        for line in Path(path).read_text().splitlines():
            fields = line.split(None, 1)
            if len(fields) == 2:
                rows[fields[0]] = fields[1]
    return rows


def check_utilization(check, scan_def, macros, settings, level):
    target = float(settings.get("utilization", "0"))
    if not target:
        return None
    free = sum(count * step for site, x, y, count, step in scan_def["rows"]) * 0.27
    area = 0.0
    for component in scan_def["components"].values():
        master = macros.get(component["master"])
        check.expect(master is not None, f"no LEF for {component['master']}")
        if master and master["class"].startswith("CORE") and master["class"] not in FILL_CLASSES:
            width, height = master["size"]
            area += width * height
    utilization = area / free if free else 0.0
    check.expect(abs(utilization - target) <= 0.015,
                 f"{level}: utilization {100 * utilization:.1f}% against the specified {100 * target:.0f}%")
    return utilization


def check_keepouts(check, design, macros, halo):
    blocks = {name: box_of(c, macros) for name, c in design["components"].items()
              if macros[c["master"]]["class"].startswith("BLOCK") and c["status"] != "UNPLACED"}
    keepouts = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in blocks.items()}
    inside = 0
    for name, component in design["components"].items():
        if component["status"] == "UNPLACED":
            check.expect(False, f"{name} is not placed")
            continue
        if macros[component["master"]]["class"].startswith("BLOCK"):
            continue
        cell = box_of(component, macros)
        for block, keepout in keepouts.items():
            if overlap(cell, keepout):
                inside += 1
                if inside <= 5:
                    check.expect(False, f"{name} lies within {halo} um of {block}")
    for a in blocks:
        for b in blocks:
            if a < b:
                check.expect(not overlap(blocks[a], blocks[b]), f"{a} overlaps {b}")
    check.expect(inside <= 5, f"{inside} cells lie in macro keep-outs")
    return blocks


def check_orientations(check, design, macros, level, blocks):
    for name in blocks:
        component = design["components"][name]
        master = component["master"]
        if master.startswith("fake"):
            check.expect(component["orient"] in SRAM_ORIENTS,
                         f"{name} ({master}) is placed {component['orient']}, not R0 or MY")
    if level != "nnp_tile":
        return
    parts = {name: box_of(design["components"][name], macros) for name in blocks}
    lanes = [name for name in blocks if design["components"][name]["master"] == "nnp_lane"]
    descs = [name for name in blocks if design["components"][name]["master"] == "nnp_desc"]
    if not check.expect(len(lanes) == 4 and len(descs) == 1, f"{len(lanes)} lanes and {len(descs)} nnp_desc placed"):
        return
    desc = parts[descs[0]]
    check.expect(design["components"][descs[0]]["orient"] == "N", "nnp_desc is not placed R0")
    middle = (desc[1] + desc[3]) / 2
    orients = set()
    for lane in lanes:
        box = parts[lane]
        orient = design["components"][lane]["orient"]
        orients.add(orient)
        west = box[2] <= desc[0]
        lower = box[3] <= middle
        wanted = {(True, True): "N", (True, False): "FS", (False, True): "FN", (False, False): "S"}[(west, lower)]
        check.expect(orient == wanted, f"{lane} is placed {orient}; its pin edge must face nnp_desc ({wanted})")
        gap = desc[0] - box[2] if west else box[0] - desc[2]
        # The specification allows at most 12 um; a channel narrower by more than a placement step is
        # taken as a fault of the floorplan too.
        check.expect(11.9 <= gap <= 12.0 + 1e-6, f"{lane} stands {gap:.3f} um from nnp_desc, not 11.9 to 12",
                     "channels")
    check.expect(orients == LANE_ORIENTS, f"lane orientations {sorted(orients)}")


def check_pins(check, design, level, max_layer):
    rules = PIN_SIDES[level]
    top = int(max_layer.lstrip("M"))
    crossing = []
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if not check.expect(pin["x"] is not None, f"pin {name} is not placed"):
            continue
        side = next(side for pattern, side in rules if re.match(pattern, name))
        actual = side_of(pin, design["die"])
        check.expect(actual == side, f"pin {name} is on the {actual} edge, not the {side}")
        if pin["layer"] and pin["layer"].startswith("M"):
            check.expect(int(pin["layer"][1:]) <= top, f"pin {name} is on {pin['layer']}, above {max_layer}")
        if level == "nnp_lane" and re.match(r"(desc|grad)_", name):
            crossing.append(pin["y"])
    if crossing:
        reach = design["die"][3] - max(crossing)
        check.expect(reach <= CROSSING_REACH,
                     f"the lane's first crossing pin stands {reach:.1f} um from its middle-facing edge")


def check_port_logic(check, design, blocks, halo):
    """Each pin's strip, PORT_LOGIC_DEPTH straight in from its edge, against the macros' halos."""
    x0, y0, x1, y1 = design["die"]
    keepouts = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in blocks.items()}
    blocked = {}
    for name, pin in design["pins"].items():
        if name in ("VDD", "VSS") or pin["x"] is None:
            continue
        side = side_of(pin, design["die"])
        low_x, low_y, high_x, high_y = pin_box(pin)
        strip = {"west": (x0, low_y, x0 + PORT_LOGIC_DEPTH, high_y),
                 "east": (x1 - PORT_LOGIC_DEPTH, low_y, x1, high_y),
                 "south": (low_x, y0, high_x, y0 + PORT_LOGIC_DEPTH),
                 "north": (low_x, y1 - PORT_LOGIC_DEPTH, high_x, y1)}[side]
        along = (low_y, high_y) if side in ("west", "east") else (low_x, high_x)
        for block, keepout in keepouts.items():
            if overlap(strip, keepout):
                blocked.setdefault((block, side), []).append(along)

    for (block, side), spans in sorted(blocked.items()):
        axis = "y" if side in ("west", "east") else "x"
        low = min(low for low, high in spans)
        high = max(high for low, high in spans)
        check.expect(False, f"{block} stands in front of {len(spans)} {side} pins, within {PORT_LOGIC_DEPTH:g} um "
                            f"with its halo, {axis} {low:.1f} to {high:.1f}")


def trace_chains(check, design, macros, chains, async_inputs):
    """Follows each scan input through scan flops, buffers and partitions to its scan output."""
    by_component = {}
    for net, connections in design["nets"].items():
        for owner, pin in connections:
            by_component.setdefault(owner, {})[pin] = net
    first_stages = set()
    for port in async_inputs:
        for owner, pin in design["nets"].get(port, []):
            if pin == "D":
                first_stages.add(owner)
    scan_flops = {name for name, c in design["components"].items() if SCAN_CELL.match(c["master"])}
    seen = set()

    def follow(net, chain, depth=0):
        """The chain's flops from this net to the scan output, or None where it does not arrive."""
        if depth > 200000:
            return None
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN" and pin == f"scan_out[{chain}]":
                return []
        for owner, pin in design["nets"].get(net, []):
            if owner == "PIN":
                continue
            master = design["components"][owner]["master"]
            if SCAN_CELL.match(master) and pin == "SI":
                rest = follow(by_component[owner].get("QN"), chain, depth + 1)
                if rest is not None:
                    return [owner] + rest
            elif macros[master]["class"].startswith("BLOCK") and pin == f"scan_in[{chain}]":
                rest = follow(by_component[owner].get(f"scan_out[{chain}]"), chain, depth + 1)
                if rest is not None:
                    return rest
            elif PASS_CELL.match(master) and macros[master]["pins"].get(pin) == "INPUT":
                for out, direction in macros[master]["pins"].items():
                    if direction == "OUTPUT" and out in by_component[owner]:
                        rest = follow(by_component[owner][out], chain, depth + 1)
                        if rest is not None:
                            return rest
        return None

    sys.setrecursionlimit(1000000)
    lengths = []
    for chain in range(chains):
        order = follow(f"scan_in[{chain}]", chain)
        if not check.expect(order is not None, f"chain {chain} does not reach scan_out[{chain}]"):
            continue
        check.expect(bool(order), f"chain {chain} holds no flop")
        if order:
            check.expect(order[-1] not in first_stages, f"chain {chain} ends on a synchronizer's first stage {order[-1]}")
        check.expect(not seen & set(order), f"chain {chain} shares flops with another chain")
        seen |= set(order)
        lengths.append(len(order))
    check.expect(len(design["pins"].keys() & {f"scan_in[{chain}]" for chain in range(chains + 1)}) == chains,
                 f"the level has not exactly {chains} scan inputs")
    missing = scan_flops - seen
    check.expect(not missing, f"{len(missing)} scan flops are on no chain")
    plain = [name for name, c in design["components"].items() if re.match(r"^DFF", c["master"])]
    check.expect(not plain, f"{len(plain)} flops have no scan twin, such as {plain[:1]}")
    return lengths


def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--level", required=True, choices=sorted(PIN_SIDES))
    parser.add_argument("--def", dest="placed", required=True, help="placed DEF")
    parser.add_argument("--scan-def", help="DEF after scan insertion, before placement, for utilization")
    parser.add_argument("--settings", help="the level's flow settings (default flow/LEVEL/settings.tcl)")
    parser.add_argument("--limits", help="the level's locked limits (default signoff/LEVEL.limits.toml)")
    parser.add_argument("--lef", action="append", default=[], help="further LEF files, such as a partition's view")
    parser.add_argument("--pending", default="signoff/pending", help="pending list whose LEVEL/KEY rows keep keyed misses open")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.settings or f"flow/{args.level}/settings.tcl")
    limits = tomllib.loads(Path(args.limits or f"signoff/{args.level}.limits.toml").read_text())
    platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = sorted(platform.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(platform.glob("fake*.lef")) + args.lef
    macros = read_lefs(lefs)
    placed = read_def(args.placed)
    unknown = {c["master"] for c in placed["components"].values()} - macros.keys()
    if not check.expect(not unknown, f"no LEF for {sorted(unknown)}"):
        print("\n".join(f"FAIL {failure}" for failure in check.failures))
        return 1

    # ROUTING LAYERS
    top_layer = limits.get("routing", {}).get("top_layer")
    check.expect(settings.get("max_layer") == top_layer,
                 f"the flow routes up to {settings.get('max_layer')}, the limit is {top_layer}")

    utilization = None
    if args.scan_def:
        utilization = check_utilization(check, read_def(args.scan_def), macros, settings, args.level)
    halo = float(settings.get("macro_halo", "0"))
    blocks = check_keepouts(check, placed, macros, halo)
    check_orientations(check, placed, macros, args.level, blocks)
    check_pins(check, placed, args.level, settings.get("max_layer", "M1"))
    if args.level in PORT_LOGIC_LEVELS:
        check_port_logic(check, placed, blocks, halo)
    chains = int(settings.get("scan_chains", "0"))
    check.expect(chains == 8, f"{chains} scan chains in the settings, not 8")
    async_inputs = settings.get("async_inputs", "").split()
    lengths = trace_chains(check, placed, macros, chains, async_inputs)

    x0, y0, x1, y1 = placed["die"]
    print(f"{args.level}: die {x1 - x0:.3f} x {y1 - y0:.3f} um, {len(blocks)} macros, "
          f"{len(placed['pins'])} pins, chains {lengths}")
    if utilization is not None:
        print(f"{args.level}: utilization after scan {100 * utilization:.1f}%")
    # A keyed miss stays open while the pending list holds the row LEVEL/KEY with its reason.
    rows = pending_rows(args.pending)
    for key, message in check.keyed:
        reason = rows.get(f"{args.level}/{key}")
        if reason:
            print(f"OPEN {message} ({reason})")
        else:
            check.failures.append(message)
    for failure in check.failures:
        print(f"FAIL {failure}")
    print(f"floorplan check: {'FAIL' if check.failures else 'PASS'}")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
