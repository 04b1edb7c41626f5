"""Write the layouts that the spacing check is tried on.

Usage: python make_cases.py OUT_DIR

line_ends.gds   gaps at short edges, each under the layer's spacing:
                M1 tip to tip 12 nm, M2 tip to side 15 nm, M3 corner to
                corner 10 by 10 nm, M4 tip to tip 20 nm, M7 tip to tip 30 nm
legal.gds       the same shapes at the layer's spacing or more
Both have one top cell, CASE, and a child cell placed twice, so that a gap
between two instances is tried as well as one inside a cell.
"""

import sys

import klayout.db as db


def wire(cell, layer, x0, y0, x1, y1):
    """A rectangle in nm."""
    cell.shapes(layer).insert(db.Box(x0, y0, x1, y1))


def write(path, gaps):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("CASE")
    child = layout.create_cell("WIRE")
    m1 = layout.layer(19, 0)
    m2 = layout.layer(20, 0)
    m3 = layout.layer(30, 0)
    m4 = layout.layer(40, 0)
    m7 = layout.layer(70, 0)
    # M1, vertical wires 18 nm wide, tip to tip
    wire(top, m1, 0, 0, 18, 500)
    wire(top, m1, 0, 500 + gaps["M1"], 18, 1000)
    # M2, a horizontal wire whose end faces the side of a vertical one
    wire(top, m2, 1000, 0, 1500, 18)
    wire(top, m2, 1500 + gaps["M2"], -200, 1518 + gaps["M2"], 300)
    # M3, two wires that meet corner to corner only
    wire(top, m3, 2000, 0, 2018, 500)
    wire(top, m3, 2018 + gaps["M3"], 500 + gaps["M3"], 2036 + gaps["M3"], 1000)
    # M4, 24 nm wires tip to tip, the second in a child cell placed twice
    wire(top, m4, 3000, 0, 3500, 24)
    wire(child, m4, 0, 0, 500, 24)
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(3500 + gaps["M4"], 0)))
    top.insert(db.CellInstArray(child.cell_index(), db.Trans(3500 + gaps["M4"], 2000)))
    # M7, 32 nm wires tip to tip
    wire(top, m7, 5000, 0, 5032, 500)
    wire(top, m7, 5000, 500 + gaps["M7"], 5032, 1000)
    layout.write(path)


def main():
    out = sys.argv[1]
    write(f"{out}/line_ends.gds", {"M1": 12, "M2": 15, "M3": 10, "M4": 20, "M7": 30})
    write(f"{out}/legal.gds", {"M1": 18, "M2": 18, "M3": 13, "M4": 24, "M7": 32})


if __name__ == "__main__":
    main()
