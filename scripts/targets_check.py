#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

LEVELS = ("nnp_lane", "nnp_desc", "nnp_tile")
PARTITIONS = ("nnp_lane", "nnp_desc")

# TARGETS
SLVT_SHARE = 0.28
HOLD_BUFFER_SHARE = 0.07                 # binds from the B0 stepping on
CHANNEL_UM = 12.0
B0_STEP_SHARE = 0.03
# Each macro's power in mW (Tile specification, Power); any other macro counts at MACRO_MW_OTHER
MACRO_MW = {"fakeram_256x128": 4.0, "fakeram7_64x256": 2.5}
MACRO_MW_OTHER = 1.5

SLVT = re.compile(r"_ASAP7_75t_SL$")
HOLD_CELL = re.compile(r"^HB\d+xp67_")
HOLD_NAME = re.compile(r"(^|[./])hold\d+$")
BUFFER = re.compile(r"^(BUF|HB)")
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
B0_COLUMNS = {"FF": ("level", "endpoint", "flat_name", "slack_ps"), "SS": ("level", "driver", "flat_name", "slew_ps")}
INSTANCE_COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


class Check:
    def __init__(self, level):
        self.level = level
        self.failures = []

    def line(self, name, text, passed):
        print(f"{self.level:9} {name:13} {text}  {'pass' if passed else 'FAIL'}")
        if not passed:
            self.failures.append(f"{self.level} {name}: {text}")

    def note(self, name, text):
        print(f"{self.level:9} {name:13} {text}  note")

    def fail(self, name, text):
        self.line(name, text, False)


def read_lefs(paths):
    """Size and class of each LEF macro."""
    macros = {}
    for path in paths:
        name = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": (0.0, 0.0), "class": ""}
            elif name is None:
                continue
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "END" and words[1:] == [name]:
                name = None
    return macros


def read_components(path):
    """Components {name: (master, x, y, orientation)} of a DEF, read up to its nets."""
    units = 1000.0
    components = {}
    inside = False
    entry = ""
    with open(path, errors="replace") as text:
        for line in text:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            entry += line
            if ";" not in line:
                continue
            found = re.match(r"\s*-\s+(\S+)\s+(\S+)", entry)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry)
            if found and place:
                x, y = int(place.group(1)) / units, int(place.group(2)) / units
                components[found.group(1).replace("\\", "")] = (found.group(2), x, y, place.group(3))
            elif found:
                components[found.group(1).replace("\\", "")] = (found.group(2), None, None, None)
            entry = ""
    if not inside:
        raise ValueError(f"{path} has no COMPONENTS section")
    return components


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_b0_rows(path, corner):
    """Rows {level: set of items} of a flat timing run's B0 file."""
    rows = {}
    header = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = tuple(line.split("\t"))
        if header is None:
            header = fields
            if header != B0_COLUMNS[corner]:
                raise ValueError(f"{path} has the columns {' '.join(header)}, not {' '.join(B0_COLUMNS[corner])}")
            continue
        if len(fields) != len(header):
            raise ValueError(f"{path}: a row with {len(fields)} fields: {line}")
        rows.setdefault(fields[0], set()).add(fields[1])
    if header is None:
        raise ValueError(f"{path} is empty")
    return rows


def read_instance_power(path):
    """Power {instance: (cell, mW)} of a sign-off run's instances.tsv."""
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = tuple(line.split("\t"))
        if header is None:
            header = fields
            if header != INSTANCE_COLUMNS:
                raise ValueError(f"{path} has the columns {' '.join(header)}, not {' '.join(INSTANCE_COLUMNS)}")
            continue
        try:
            if len(fields) != len(header):
                raise ValueError
            watts = float(fields[5])
        except ValueError:
            raise ValueError(f"{path} line {number} is not a row of {len(header)} fields with a figure in total_w: "
                             f"{line}") from None
        rows[fields[0]] = (fields[1], 1e3 * watts)
    if not rows:
        raise ValueError(f"{path} holds no instance")
    return rows


def read_macro_adders(path):
    """power.macro_mw {master: mW} of a sign-off configuration and the files that it includes."""
    config = tomllib.loads(Path(path).read_text())
    adders = {}
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        adders.update(read_macro_adders(other))
    adders.update(config.get("power", {}).get("macro_mw", {}))
    return adders


def check_macro_power(check, instances, config, macros):
    """Each macro row of instances.tsv against its figure; returns the rows judged, or None."""
    for path in (instances, config):
        if not Path(path).is_file():
            check.fail("macro_power", f"{path} is missing")
            return None
    try:
        rows = read_instance_power(instances)
        adders = read_macro_adders(config)
    except (ValueError, OSError) as error:
        check.fail("macro_power", str(error))
        return None
    unknown = sorted({cell for cell, _ in rows.values()} - macros.keys())
    if unknown:
        check.fail("macro_power", f"no LEF for {', '.join(unknown[:5])} in {instances}")
        return None

    # The timer writes instances.tsv, and sign-off adds macro_mw to its own totals only after reading
    # it. So a row holds the macro's Liberty power alone, and the adder is counted here.
    judged = {name: row for name, row in rows.items()
              if macros[row[0]]["class"].startswith("BLOCK") and row[0] not in PARTITIONS}
    for name, (master, power) in sorted(judged.items()):
        figure = MACRO_MW.get(master, MACRO_MW_OTHER)
        adder = float(adders.get(master, 0.0))
        text = f"{name} {master} {power:.3f} mW"
        if adder:
            text += f" and {adder:g} mW added by {config}"
        check.line("macro_power", f"{text} (at least {figure:g} mW)", power + adder >= figure - 1e-9)
    return judged


def split_components(components, macros):
    """Standard cells {name: master} and blocks {name: component} of a DEF, physical cells left out."""
    cells = {}
    blocks = {}
    for name, component in components.items():
        master = component[0]
        kind = "BLOCK" if master in PARTITIONS else macros[master]["class"]
        if kind.startswith(PHYSICAL_CLASSES):
            continue
        if kind.startswith("BLOCK"):
            blocks[name] = component
        else:
            cells[name] = master
    return cells, blocks


def cell_totals(cells, macros):
    """SLVT count, hold buffer area and area of standard cells {name: master}."""
    def area(master):
        width, height = macros[master]["size"]
        return width * height

    slvt = sum(1 for master in cells.values() if SLVT.search(master))
    total = sum(area(master) for master in cells.values())
    hold = sum(area(master) for name, master in cells.items()
               if HOLD_CELL.match(master) or (HOLD_NAME.search(name) and BUFFER.match(master)))
    return slvt, hold, total


def judge_cells(check, stepping, count, slvt, hold, total):
    share = slvt / count if count else 0.0
    check.line("slvt", f"{slvt} of {count} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)",
               share <= SLVT_SHARE)

    share = hold / total if total else 0.0
    text = (f"{hold:.2f} of {total:.2f} um2 of cells, {100 * share:.2f}% at {stepping} "
            f"(at most {100 * HOLD_BUFFER_SHARE:.0f}% from B0)")
    if stepping == "B0":
        check.line("hold_buffers", text, share <= HOLD_BUFFER_SHARE)
    else:
        check.note("hold_buffers", text)


def box_of(component, macros):
    master, x, y, orient = component
    width, height = macros[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def channels(blocks):
    """(width, first, second) for each pair of blocks whose facing edges have nothing between them."""
    found = []
    names = sorted(blocks)
    for first in names:
        for second in names:
            if first >= second:
                continue
            a, b = blocks[first], blocks[second]
            for axis in (0, 1):
                other = 1 - axis
                low = max(a[other], b[other])
                high = min(a[other + 2], b[other + 2])
                if high <= low:
                    continue
                near, far = (a, b) if a[axis] <= b[axis] else (b, a)
                width = far[axis] - near[axis + 2]
                if width < 0:
                    continue
                corridor = [0.0] * 4
                corridor[axis], corridor[axis + 2] = near[axis + 2], far[axis]
                corridor[other], corridor[other + 2] = low, high
                between = any(
                    name not in (first, second)
                    and box[0] < corridor[2] and corridor[0] < box[2] and box[1] < corridor[3] and corridor[1] < box[3]
                    for name, box in blocks.items())
                if not between:
                    found.append((width, first, second))
    return found


def check_level(args, level, macros):
    check = Check(level)
    final_def = args.final_def or f"build/{level}/11_repair.def"
    report = args.report or f"build/signoff/{level}/report.json"
    flats = args.flat or [f"build/{level}/flat"]
    if not args.flat and level in PARTITIONS and Path("build/nnp_tile/flat").is_dir():
        flats.append("build/nnp_tile/flat")
    instances = args.instances or str(Path(report).parent / "power" / "instances.tsv")
    config = args.config or f"signoff/{level}{'_b0' if args.stepping == 'B0' else ''}.toml"

    # MACRO POWER
    # Judged before the inputs, whose faults end the check.
    powered = check_macro_power(check, instances, config, macros)

    # INPUTS
    # The DEF must be the one that the sign-off run judged, and the flat timing newer than that run.
    for path in (final_def, report):
        if not Path(path).is_file():
            check.fail("inputs", f"{path} is missing")
            return check
    inputs = json.loads(Path(report).read_text()).get("inputs", {})
    judged = {os.path.normpath(path): digest for path, digest in inputs.items()}
    if judged.get(os.path.normpath(final_def)) != sha256(final_def):
        check.fail("inputs", f"{report} is not of {final_def}")
        return check
    components = read_components(final_def)
    unknown = sorted({master for master, *_ in components.values()} - macros.keys())
    if unknown:
        check.fail("inputs", f"no LEF for {', '.join(unknown[:5])}")
        return check

    cells, blocks = split_components(components, macros)
    count = len(cells) + len(blocks)

    # MACRO ROWS
    sram = sorted(name for name, component in blocks.items() if component[0] not in PARTITIONS)
    if powered is not None:
        missing = [name for name in sram if name not in powered]
        foreign = sorted(powered.keys() - set(sram))
        if missing:
            check.fail("macro_power",
                       f"{len(missing)} of {len(sram)} macros have no row in {instances}, such as {missing[0]}")
        if foreign:
            check.fail("macro_power",
                       f"{instances} has rows of macros that {final_def} does not hold, such as {foreign[0]}")
        if not sram:
            check.note("macro_power", f"{final_def} holds no macro to judge")

    # SLVT SHARE AND HOLD BUFFERS
    judge_cells(check, args.stepping, len(cells), *cell_totals(cells, macros))

    # CHANNELS
    partitions = {name: component for name, component in blocks.items() if component[0] in PARTITIONS}
    if partitions:
        if any(component[1] is None for component in partitions.values()):
            check.fail("channels", "a partition is not placed")
        else:
            boxes = {name: box_of(component, macros) for name, component in partitions.items()}
            gaps = channels(boxes)
            if not gaps:
                check.fail("channels", f"{len(boxes)} partitions and no channel between them")
            for width, first, second in sorted(gaps, reverse=True):
                check.line("channels", f"{first} to {second} {width:.3f} um (at most {CHANNEL_UM:.0f} um)",
                           width <= CHANNEL_UM + 1e-6)

    # B0 STEP
    # Hold endpoints within 10 ps at FF and data nets above 110 ps at SS, as the flat timing runs list
    # them under the level that would be changed. A partition counts each item once for all its copies.
    items = {"FF": set(), "SS": set()}
    for folder in flats:
        for corner in items:
            path = Path(folder) / f"{corner}.b0.tsv"
            if not path.is_file():
                check.fail("b0_step", f"{path} is missing; run the flat timing first")
                return check
            if path.stat().st_mtime < Path(report).stat().st_mtime:
                check.fail("b0_step", f"{path} is older than {report}")
                return check
            items[corner] |= read_b0_rows(path, corner).get(level, set())
    steps = len(items["FF"]) + len(items["SS"])
    bar = B0_STEP_SHARE * count
    check.line("b0_step", f"{len(items['FF'])} hold endpoints and {len(items['SS'])} nets, {steps} of {count} "
               f"instances, {100 * steps / max(count, 1):.2f}% (at most {100 * B0_STEP_SHARE:.0f}% or {bar:.0f})",
               steps <= bar)
    return check


def check_tile(args, macros):
    check = Check("tile")
    stage = "12_b0" if args.stepping == "B0" else "11_repair"
    paths = {level: f"build/{level}/{stage}.def" for level in LEVELS}
    paths.update(args.tile_def)

    # INPUTS
    # A level that can't be read fails both lines, as the shares would be of part of the tile.
    problems = []
    components = {}
    for level in LEVELS:
        path = paths[level]
        if not Path(path).is_file():
            problems.append(f"{path} is missing")
            continue
        try:
            components[level] = read_components(path)
        except (ValueError, OSError) as error:
            problems.append(str(error))
            continue
        masters = {master for master, *_ in components[level].values()}
        unknown = sorted(masters - macros.keys() - set(PARTITIONS))
        if unknown:
            problems.append(f"no LEF for {', '.join(unknown[:5])} in {path}")
        if level in PARTITIONS and masters & set(PARTITIONS):
            problems.append(f"{path} holds a partition, whose cells the tile count would leave out")

    # PARTITION COPIES
    copies = {"nnp_tile": 1}
    if "nnp_tile" in components:
        for part in PARTITIONS:
            copies[part] = sum(1 for master, *_ in components["nnp_tile"].values() if master == part)
            if not copies[part]:
                problems.append(f"{paths['nnp_tile']} holds no {part}")
    if problems:
        for problem in problems:
            check.fail("slvt", problem)
            check.fail("hold_buffers", problem)
        return check
    check.note("partitions", f"{copies['nnp_desc']} nnp_desc and {copies['nnp_lane']} nnp_lane in {paths['nnp_tile']}")

    # SLVT SHARE AND HOLD BUFFERS
    count = slvt = 0
    hold = total = 0.0
    for level in LEVELS:
        cells, _ = split_components(components[level], macros)
        level_slvt, level_hold, level_total = cell_totals(cells, macros)
        count += copies[level] * len(cells)
        slvt += copies[level] * level_slvt
        hold += copies[level] * level_hold
        total += copies[level] * level_total
    judge_cells(check, args.stepping, count, slvt, hold, total)
    return check


def main():
    parser = argparse.ArgumentParser(description="Holds each level's final layout to the project's own targets.")
    parser.add_argument("--level", action="append", choices=LEVELS,
                        help="level to check; default all three, or none with --tile")
    parser.add_argument("--def", dest="final_def", help="final DEF (default build/LEVEL/11_repair.def)")
    parser.add_argument("--report", help="sign-off report (default build/signoff/LEVEL/report.json)")
    parser.add_argument("--flat", action="append",
                        help="folder of a flat timing run (default build/LEVEL/flat, and the top's for a partition)")
    parser.add_argument("--lef", action="append", default=[], help="a partition's LEF (default build/LEVEL/LEVEL.lef)")
    parser.add_argument("--stepping", choices=("A0", "B0"), default="A0")
    parser.add_argument("--instances",
                        help="sign-off power of each instance (default power/instances.tsv beside the report)")
    parser.add_argument("--config", help="sign-off configuration with the macro power adders "
                                         "(default signoff/LEVEL.toml, signoff/LEVEL_b0.toml at B0)")
    parser.add_argument("--tile", action="store_true",
                        help="also judge the SLVT and hold buffer shares of the whole tile, each partition "
                             "counted once for each of its instances in the top")
    parser.add_argument("--tile-def", action="append", default=[], metavar="LEVEL=DEF",
                        help="a level's DEF for the whole tile (default build/LEVEL/11_repair.def, "
                             "build/LEVEL/12_b0.def at B0)")
    args = parser.parse_args()

    tile_defs = {}
    for pair in args.tile_def:
        level, _, path = pair.partition("=")
        if level not in LEVELS or not path:
            parser.error(f"--tile-def takes LEVEL=DEF with LEVEL one of {', '.join(LEVELS)}, not {pair}")
        tile_defs[level] = path
    if tile_defs and not args.tile:
        parser.error("--tile-def names the files of --tile")
    args.tile_def = tile_defs

    levels = args.level or ([] if args.tile else list(LEVELS))
    if len(levels) > 1 and (args.final_def or args.report or args.flat or args.instances or args.config):
        parser.error("--def, --report, --flat, --instances and --config name the files of one level")
    kit = Path(os.environ["FLOW_HOME"]) / "platforms" / "asap7" / "lef"
    lefs = sorted(kit.glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted(kit.glob("fake*.lef"))
    if "nnp_tile" in levels:
        lefs += args.lef or [f"build/{name}/{name}.lef" for name in PARTITIONS]
    missing = [str(path) for path in lefs if not Path(path).is_file()]
    if missing:
        print(f"FAIL no such LEF: {', '.join(missing)}")
        return 1
    macros = read_lefs(lefs)

    failures = []
    for level in levels:
        failures += check_level(args, level, macros).failures
    if args.tile:
        failures += check_tile(args, macros).failures
    for failure in failures:
        print(f"FAIL {failure}")
    names = levels + (["tile"] if args.tile else [])
    print(f"targets check {' '.join(names)}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
