"""Stream a routed DEF out to GDS with the layouts of its cells and partitions.

Run by KLayout: klayout -zz -r flow/gds_merge.py -rd def=... -rd out=... -rd lefs="..." -rd gds="..."
-rd empty=REGEX
"""
import re
import sys

import pya

PLATFORM_TECH = "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt"


def expand(path):
    import os
    return os.path.expandvars(path)


def block_sizes(lef_files):
    """Width and height of each CLASS BLOCK macro, in microns."""
    sizes = {}
    for path in lef_files:
        name = None
        block = False
        with open(path) as file:
            for line in file:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    name, block = words[1], False
                elif words[:2] == ["CLASS", "BLOCK"]:
                    block = True
                elif words[:1] == ["SIZE"] and name and block:
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def place_blocks(layout, top, def_file, lef_files):
    """Give each hardened partition the placement that the DEF states.

    The DEF reader puts a block's origin on the component's location whatever its orientation, so a
    mirrored or rotated partition lands beside its place. The DEF location is the lower left corner of
    the placed outline, and the origin is moved to where the orientation takes it.
    """
    sizes = block_sizes(lef_files)
    units = 1000.0
    components = []
    with open(def_file) as file:
        for line in file:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = re.match(r"\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match and match.group(2) in sizes:
                name, master, x, y, orient = match.groups()
                components.append((master, int(x) / units, int(y) / units, orient))
    rotations = {"N": (0, False), "S": (2, False), "FN": (2, True), "FS": (0, True)}
    moved = 0
    for instance in list(top.each_inst()):
        master = instance.cell.name
        if master not in sizes:
            continue
        at = instance.dcplx_trans.disp
        for other, x, y, orient in components:
            if other != master or abs(x - at.x) > 1e-4 or abs(y - at.y) > 1e-4:
                continue
            width, height = sizes[master]
            if orient not in rotations:
                raise SystemExit(f"orientation {orient} of a {master} is not handled")
            quarter_turns, mirror = rotations[orient]
            offset = {"N": (0, 0), "S": (width, height), "FN": (width, 0), "FS": (0, height)}[orient]
            instance.dcplx_trans = pya.DCplxTrans(1.0, 90.0 * quarter_turns, mirror,
                                                  x + offset[0], y + offset[1])
            moved += 1
            break
    print(f"placed {moved} partitions by their DEF orientation")


def main():
    def_file = expand(def_path)
    lef_files = [expand(name) for name in lefs.split()]
    gds_files = [expand(name) for name in gds.split()]
    may_be_empty = re.compile(empty) if empty else None

    technology = pya.Technology()
    technology.load(expand(PLATFORM_TECH))
    options = technology.load_layout_options
    # The technology names its LEF relative to the DEF's folder, so every LEF is given by full path.
    options.lefdef_config.lef_files = lef_files
    options.lefdef_config.read_lef_with_def = False

    layout = pya.Layout()
    layout.read(def_file, options)
    top = layout.top_cell()

    # CELL LAYOUTS
    # Each cell that the DEF placed takes the layout of its GDS in place of the abstract from LEF.
    # The DEF reader makes a cell of each via as well, named VIA_*, which has its geometry already.
    placed = {layout.cell(index).name for index in top.called_cells()}
    placed = {name for name in placed if not name.startswith("VIA_")}
    replaced = set()
    for gds_file in gds_files:
        library = pya.Layout()
        library.read(gds_file)
        for cell in library.each_cell():
            if cell.name not in placed or cell.name in replaced:
                continue
            target = layout.cell(cell.name)
            target.clear()
            target.copy_tree(cell)
            replaced.add(cell.name)

    missing = sorted(name for name in placed - replaced
                     if not (may_be_empty and may_be_empty.match(name)))
    if missing:
        print("no layout for cells: " + " ".join(missing))
        sys.exit(1)

    place_blocks(layout, top, def_file, lef_files)

    # Cells that only the abstract ever held are left with the LEF's pins and outline.
    layout.cleanup()
    layout.write(expand(out))
    print(f"wrote {out}: {len(replaced)} cells from GDS, {len(placed - replaced)} abstract only")


main()
