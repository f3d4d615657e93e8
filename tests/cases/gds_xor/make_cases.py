#!/usr/bin/env python3
"""Writes the small layouts that the GDS XOR is run on in CI. Each has a top cell with a Metal4 wire of its
own and two instances of one wired cell:

  base         as drawn
  metal1       a Metal1 wire widened inside the wired cell: allowed, found by the whole-layout XOR
  metal4       a Metal4 wire moved inside the wired cell: must fail, found by the whole-layout XOR
  top_metal4   the top cell's own Metal4 wire widened: must fail, found in the changed area alone

    make_cases.py OUTDIR
"""
import os
import sys

import klayout.db as db

METAL1, VIA3, METAL4 = (8, 0), (49, 0), (50, 0)


def build(kind, path):
    layout = db.Layout()
    layout.dbu = 0.001
    wired = layout.create_cell("wired")
    top = layout.create_cell("top")
    m1 = layout.layer(*METAL1)
    v3 = layout.layer(*VIA3)
    m4 = layout.layer(*METAL4)
    wired.shapes(m1).insert(db.Box(0, 0, 10000, 300 if kind == "metal1" else 200))
    wired.shapes(v3).insert(db.Box(9800, 0, 10000, 200))
    m4_x = 9850 if kind == "metal4" else 9750
    wired.shapes(m4).insert(db.Box(m4_x, -50, m4_x + 300, 5000))
    for y in (0, 20000):
        top.insert(db.CellInstArray(wired.cell_index(), db.Trans(0, y)))
    top.shapes(m4).insert(db.Box(20000, 0, 20000 + (400 if kind == "top_metal4" else 300), 30000))
    layout.write(path)


if len(sys.argv) != 2:
    sys.exit(__doc__)
os.makedirs(sys.argv[1], exist_ok=True)
for kind in ("base", "metal1", "metal4", "top_metal4"):
    build(kind, os.path.join(sys.argv[1], f"{kind}.gds"))
