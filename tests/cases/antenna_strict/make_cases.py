#!/usr/bin/env python3
"""Writes the small layouts that the stricter antenna check is run on in CI.

Each layout holds one sg13g2_inv_1 whose input carries a Metal1 wire of 0.30 x 300 um (90 um2 over a gate
area of 0.24 um2, a ratio of about 370 against the limit of 200), drawn from the kit's cell GDS at run time:

  bare      no diode on the net: both readings must flag it.
  m2_diode  a diode joined to the wire only through Metal2: the kit's deck passes it, since the diode is on
            the net; the stricter reading must flag it, since the Metal1 wire is etched before Metal2 joins.
  m1_diode  a diode on the Metal1 wire itself: both readings must pass it.

    make_cases.py OUTDIR
"""
import os
import sys

import klayout.db as db

KIT_GDS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)


def build(kind, path):
    layout = db.Layout()
    layout.read(KIT_GDS)
    dbu = layout.dbu
    top = layout.create_cell(f"antenna_{kind}")
    um = lambda x: int(round(x / dbu))
    box = lambda x0, y0, x1, y1: db.Box(um(x0), um(y0), um(x1), um(y1))
    m1 = layout.layer(*METAL1)
    v1 = layout.layer(*VIA1)
    m2 = layout.layer(*METAL2)

    inv = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inv is None or diode is None:
        sys.exit(f"the kit's cell GDS {KIT_GDS} lacks sg13g2_inv_1 or sg13g2_antennanp")
    top.insert(db.CellInstArray(inv.cell_index(), db.Trans(0, 0)))
    # the wire on the inverter's input pin (Metal1 0.31..0.625 x 1.52..1.85 in the cell)
    top.shapes(m1).insert(box(-300.0, 1.52, 0.625, 1.82))
    if kind == "m1_diode":
        # the diode's A pin (Metal1 0.38..0.63 x 1.13..2.68 in the cell) touches the wire's west end
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(um(-300.6), 0)))
    elif kind == "m2_diode":
        # the diode stands apart, and a Metal2 jumper joins its A pin to the wire
        top.insert(db.CellInstArray(diode.cell_index(), db.Trans(um(-310.0), 0)))
        top.shapes(v1).insert(box(-299.90, 1.575, -299.71, 1.765))
        top.shapes(v1).insert(box(-309.59, 1.575, -309.40, 1.765))
        top.shapes(m2).insert(box(-309.65, 1.52, -299.65, 1.82))
    # keep only the cells that the case uses
    for index in [cell.cell_index() for cell in layout.top_cells() if cell.cell_index() != top.cell_index()]:
        layout.prune_cell(index, -1)
    layout.write(path)


def main():
    out = sys.argv[1]
    os.makedirs(out, exist_ok=True)
    for kind in ("bare", "m2_diode", "m1_diode"):
        path = os.path.join(out, f"antenna_{kind}.gds")
        build(kind, path)
        print(f"wrote {path}")


if __name__ == "__main__":
    main()
