# ============================================================================
# handoff_gds.py  Hand-off GDS of a level with its parts replaced
# ============================================================================
"""usage: handoff_gds.py OUT BASE [PART ...]

BASE is the level's GDS from the flow. Each PART is a GDS, or a LEF whose
macros are drawn as their abstract. PLATFORM_DIR names the ASAP7 platform.
"""

import os
import sys

import klayout.db as db


def part_options(path):
    options = db.LoadLayoutOptions()
    if path.endswith(".lef"):
        tech = db.Technology()
        tech.load(os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyt"))
        options = tech.load_layout_options
        options.lefdef_config.lef_files = [
            os.path.join(os.environ["PLATFORM_DIR"], "lef", "asap7_tech_1x_201209.lef")]
        options.lefdef_config.cell_outline_layer = "BOUNDARY"

    # A cell of the same name is replaced, because adding to it (as the
    # flow's merge does) repeats every standard cell once for each GDS read.
    options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
    return options


def shape_counts(layout, name):
    counts = {}
    cell = layout.cell(name)
    for index in layout.layer_indexes():
        shapes = cell.begin_shapes_rec(index)
        count = 0
        while not shapes.at_end():
            count += 1
            shapes.next()
        if count:
            info = layout.get_info(index)
            counts[(info.layer, info.datatype)] = count
    return counts


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    out, base, parts = sys.argv[1], sys.argv[2], sys.argv[3:]
    failures = 0

    layout = db.Layout()
    layout.read(base)
    top = layout.top_cell().name

    # Parts
    for path in parts:
        part = db.Layout()
        part.read(path, part_options(path))
        names = [cell.name for cell in part.top_cells()]
        layout.read(path, part_options(path))
        for name in names:
            if layout.cell(name) is None or layout.cell(name).parent_cells() == 0:
                print(f"FAIL handoff_gds {name} of {path} is not used in {top}")
                failures += 1
            elif shape_counts(layout, name) != shape_counts(part, name):
                print(f"FAIL handoff_gds {name} differs from {path}")
                failures += 1
            else:
                print(f"PASS handoff_gds {name} from {path}")

    # Whole layout
    tops = [cell.name for cell in layout.top_cells()]
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    if tops != [top]:
        print(f"FAIL handoff_gds top cells {tops}")
        failures += 1
    if empty:
        print(f"FAIL handoff_gds empty cells {empty}")
        failures += 1

    if failures:
        sys.exit(1)
    layout.write(out)
    print(f"handoff_gds: {out}, {len(list(layout.each_cell()))} cells")


if __name__ == "__main__":
    main()
