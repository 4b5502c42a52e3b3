#!/usr/bin/env python3
"""The GDS read by KLayout and held to the outline of the LEF abstract."""
import re
import sys

import klayout.db as db


def main():
    gds_path, lef_path = sys.argv[1:3]
    with open(lef_path) as lef:
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
    if not size:
        sys.exit(f"views: no SIZE in {lef_path}")
    width, height = float(size.group(1)), float(size.group(2))

    layout = db.Layout()
    layout.read(gds_path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["csum"]:
        sys.exit(f"views: {gds_path} has top cells {tops}, not csum alone")
    top = layout.top_cell()
    box = top.dbbox()
    shapes = sum(top.begin_shapes_rec(layer).at_end() is False for layer in layout.layer_indexes())
    empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
    print(f"views: {gds_path.split('/')[-1]}, top csum {box.width():.3f} x {box.height():.3f} um "
          f"at ({box.left:.3f}, {box.bottom:.3f}), {layout.cells()} cells, {shapes} layers drawn, "
          f"empty cells {empty}")

    # The outline is the abstract's SIZE, and nothing is drawn outside it.
    faults = []
    if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
        faults.append(f"drawing {box} leaves the abstract's {width} x {height} um")
    if shapes == 0:
        faults.append("nothing is drawn")

    # Only the SRAM placeholders may be empty, since the kit has no layout for them.
    for name in empty:
        if not name.startswith("fake"):
            faults.append(f"cell {name} is empty")
    for fault in faults:
        print(f"views: {fault}")
    if faults:
        sys.exit(1)
    print("views: GDS read")


if __name__ == "__main__":
    main()
