#!/usr/bin/env python3
"""Latch check and cell counts of a unit's synthesized netlist."""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist_cells import instances  # noqa: E402

FLOPS = re.compile(r"sg13g2_s?df")
LATCHES = re.compile(r"sg13g2_dl[hl]")
MACROS = re.compile(r"RM_IHPSG13_")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--name", help="label of the printed line, the top by default")
    args = parser.parse_args()
    name = args.name or args.top

    cells = flops = macros = boxes = 0
    latches = []
    for master, instance in instances(args.netlist, args.top):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        cells += 1
        if MACROS.match(master):
            macros += 1
        elif not master.startswith("sg13g2_"):
            boxes += 1
        elif FLOPS.match(master):
            flops += 1
        elif LATCHES.match(master):
            latches.append(re.sub(r"\$.*$", "", instance.lstrip("\\")))
    if cells == 0:
        sys.exit(f"{args.netlist}: no cells in module {args.top}")

    if latches:
        shown = ", ".join(latches[:4]) + (", ..." if len(latches) > 4 else "")
        print(f"FAIL latch {name}: {len(latches)} latch cells ({shown})")
        sys.exit(1)
    counts = [(cells, "cell", "cells"), (flops, "flip-flop", "flip-flops"), (macros, "macro", "macros"),
              (boxes, "black box", "black boxes")]
    print(f"{name}: " + ", ".join(f"{n} {one if n == 1 else many}" for n, one, many in counts) + ", no latch")


if __name__ == "__main__":
    main()
