#!/usr/bin/env python3
"""Cell count and standard-cell area of a synthesized netlist."""
import argparse
import json
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
BUFFERS = re.compile(r"sg13g2_(buf|dlygate)\w*$")
TIES = re.compile(r"sg13g2_tie(hi|lo)$")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = float(words[1]) * float(words[3])
    return sizes


def instances(netlist, top):
    text = Path(netlist).read_text()
    body = re.search(rf"\bmodule\s+{top}\b(.*?)\bendmodule\b", text, re.S)
    if not body:
        sys.exit(f"{netlist}: no module {top}")
    code = re.sub(r"//[^\n]*|/\*.*?\*/", "", body[1], flags=re.S)
    return re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", code, re.M | re.S)


def count(netlist, top, macro_lefs):
    sizes = lef_sizes([PLATFORM / "lef/sg13g2_stdcell.lef", *macro_lefs])
    found = {"cells": 0, "logic_cells": 0, "buffers": 0, "ties": 0, "flops": 0, "clock_gates": 0,
             "cell_area_um2": 0.0, "macros": {}, "macro_area_um2": 0.0}
    for master, _ in instances(netlist, top):
        if master in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        if not master.startswith("sg13g2_"):
            found["macros"][master] = found["macros"].get(master, 0) + 1
            found["macro_area_um2"] += sizes.get(master, 0.0)
            continue
        if master not in sizes:
            sys.exit(f"{netlist}: cell {master} has no LEF size")
        found["cells"] += 1
        found["cell_area_um2"] += sizes[master]
        if BUFFERS.match(master):
            found["buffers"] += 1
        elif TIES.match(master):
            found["ties"] += 1
        else:
            found["logic_cells"] += 1
        if re.match(r"sg13g2_s?df", master):
            found["flops"] += 1
        if "gcp" in master:
            found["clock_gates"] += 1
    found["cell_area_um2"] = round(found["cell_area_um2"], 1)
    found["macro_area_um2"] = round(found["macro_area_um2"], 1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("-o", "--output")
    args = parser.parse_args()
    found = count(args.netlist, args.top, args.macro_lef)
    text = json.dumps(found, indent=2) + "\n"
    if args.output:
        Path(args.output).write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
