#!/usr/bin/env python3
"""Copy a base GDS with one change, as a bad respin for the XOR check.

Usage: respin_bad.py moved-cell|added-wire BASE.gds BAD.gds

moved-cell moves the lowest NAND2 of the top cell one site (0.054 um) to the
east, which changes layers below M1. added-wire draws one M3 wire in the
middle of the die, which a metal-only respin may do.
"""
import sys

import klayout.db as db

SITE = 0.054
M3 = (30, 0)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("moved-cell", "added-wire"):
        sys.exit(__doc__)
    change, source, target = sys.argv[1:]
    layout = db.Layout()
    layout.read(source)
    top = layout.top_cells()[0]

    if change == "moved-cell":
        instances = [instance for instance in top.each_inst()
                     if layout.cell(instance.cell_index).name.startswith("NAND2")]
        if not instances:
            sys.exit(f"respin_bad: no NAND2 in {source}")
        instance = min(instances, key=lambda item: (item.dcplx_trans.disp.y, item.dcplx_trans.disp.x))
        before = instance.dcplx_trans.disp
        instance.transform(db.DTrans(SITE, 0))
        print(f"respin_bad: {layout.cell(instance.cell_index).name} at ({before.x:.3f}, {before.y:.3f}) "
              f"moved {SITE} um east")
    else:
        box = top.dbbox()
        x, y = box.center().x, box.center().y
        wire = db.DBox(x - 0.009, y - 1.0, x + 0.009, y + 1.0)
        top.shapes(layout.layer(*M3)).insert(wire)
        print(f"respin_bad: M3 wire {wire} added")

    options = db.SaveLayoutOptions()
    options.gds2_write_timestamps = False
    layout.write(target, options)
    print(f"respin_bad: wrote {target}")


if __name__ == "__main__":
    main()
