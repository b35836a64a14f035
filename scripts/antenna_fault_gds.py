#!/usr/bin/env python3
"""Writes a small GDS that the strict antenna check must fail on.

Two sg13g2_inv_1 cells from the kit's standard-cell GDS (read at run time)
each get a 90 x 90 um Metal1 plate on their input A. The first has nothing
else on that net, so its ratio is far over any limit. The second also has
an sg13g2_antennanp whose pin the plate's strap crosses on Metal1, so the
check must pass that net. The check then has to report exactly one net.

Usage: antenna_fault_gds.py OUT.gds
"""
import os
import sys

import klayout.db as db

METAL1 = (8, 0)
TOP = "antenna_fault"


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
    layout = db.Layout()
    layout.read(kit)
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    metal1 = layout.layer(*METAL1)
    inv = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inv is None or diode is None:
        sys.exit("antenna_fault_gds: the kit's GDS lacks sg13g2_inv_1 or sg13g2_antennanp")

    def place(cell, x):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(x, 0.0)))

    def box(x0, y0, x1, y1):
        top.shapes(metal1).insert(db.DBox(x0, y0, x1, y1))

    # Net 1: inverter at x = 200, strap west along its pin A (0.31..0.625,
    # 1.52..1.85 in the cell) to a plate south-west of it
    place(inv, 200.0)
    box(120.0, 1.52, 200.625, 1.85)
    box(120.0, -100.0, 121.0, 1.85)
    box(100.0, -100.0, 190.0, -10.0)

    # Net 2: inverter at x = 500 and a diode at x = 400, whose pin A spans
    # 0.38..0.98 by 1.13..2.68 in the cell; the strap runs over that pin
    place(inv, 500.0)
    place(diode, 400.0)
    box(400.38, 1.52, 500.625, 1.85)
    box(420.0, -100.0, 421.0, 1.85)
    box(400.0, -100.0, 490.0, -10.0)

    # Only the top and the cells it uses are written
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(sys.argv[1], options)
    print(f"antenna_fault_gds: wrote {sys.argv[1]} with top {TOP}")


if __name__ == "__main__":
    main()
