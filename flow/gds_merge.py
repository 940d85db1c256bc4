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

    # Cells that only the abstract ever held are left with the LEF's pins and outline.
    layout.cleanup()
    layout.write(expand(out))
    print(f"wrote {out}: {len(replaced)} cells from GDS, {len(placed - replaced)} abstract only")


main()
