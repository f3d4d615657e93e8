import argparse
import re
import sys
from collections import Counter, defaultdict

import klayout.db as db

ORIENTATIONS = {"r0": "R0", "r90": "R90", "r180": "R180", "r270": "R270", "m0": "MX", "m90": "MY"}
STANDARD_CELL = "sg13g2_"
FILLERS = ("sg13g2_fill_", "sg13g2_decap_")


def read_outline(path):
    values = {}
    with open(path) as text:
        for line in text:
            found = re.fullmatch(r"set (\w+) (\S+)", line.strip())
            if found:
                values[found[1]] = found[2]
    return values


def base_name(cell):
    # a cell read in twice (the partition's copy of the cell library) gets a $N suffix
    return cell.name.split("$")[0]


def kind(cell):
    name = base_name(cell)
    if name.startswith("VIA_") or name.startswith("via"):
        return "via"
    if name.startswith(STANDARD_CELL):
        return "standard"
    return "block"


def um(value):
    return f"{value:.3f}".rstrip("0").rstrip(".")


def box_text(box):
    return f"({um(box.left)}, {um(box.bottom)}) to ({um(box.right)}, {um(box.top)})"


parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--outline", required=True, help="the outline's Tcl settings")
parser.add_argument("--top", required=True, help="expected top cell")
parser.add_argument("--partition", required=True, help="NAME=COUNT of the hardened partition")
parser.add_argument("--sram", action="append", default=[], help="NAME=COUNT in the flattened hierarchy")
parser.add_argument("--depth", type=int, default=2)
args = parser.parse_args()

failures = []

outline = read_outline(args.outline)
sizes = {}
for key in ("top_width", "top_height", "chan_width", "chan_height"):
    try:
        sizes[key] = float(outline[key])
    except (KeyError, ValueError):
        sys.exit(f"FAIL outline {args.outline}: no number for {key}")

expected = {}
for item in [args.partition] + args.sram:
    name, _, number = item.partition("=")
    if not number.isdigit():
        sys.exit(f"FAIL expected count {item}: not NAME=COUNT")
    expected[name] = int(number)
partition = args.partition.split("=")[0]

layout = db.Layout()
try:
    layout.read(args.gds)
except Exception as error:
    sys.exit(f"FAIL cannot read {args.gds}: {error}")
dbu = layout.dbu
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"FAIL {args.gds}: {len(tops)} top cells ({' '.join(cell.name for cell in tops)})")
top = tops[0]

# flat placements of every cell, parents before children
flat = defaultdict(int)
flat[top.cell_index()] = 1
for index in layout.each_cell_top_down():
    cell = layout.cell(index)
    for instance in cell.each_inst():
        flat[instance.cell_index] += flat[index] * instance.size()

flat_by_name = Counter()
standard = fillers = 0
for index, number in flat.items():
    cell = layout.cell(index)
    if index != top.cell_index():
        flat_by_name[base_name(cell)] += number
    if kind(cell) == "standard":
        standard += number
        if base_name(cell).startswith(FILLERS):
            fillers += number

print(f"file       {args.gds}")
print(f"top cell   {top.name}")
print(f"box        {box_text(top.dbbox())} um, {um(top.dbbox().width())} x {um(top.dbbox().height())} um")
print(f"outline    {um(sizes['top_width'])} x {um(sizes['top_height'])} um ({args.outline})")
print()


def tree(cell, depth, indent):
    blocks = defaultdict(list)
    standard_here = Counter()
    vias = 0
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        if kind(child) == "via":
            vias += instance.size()
        elif kind(child) == "standard":
            standard_here[base_name(child)] += instance.size()
        else:
            blocks[child.cell_index()].append(instance)
    pad = "  " * indent
    for index, instances in sorted(blocks.items(), key=lambda item: layout.cell(item[0]).name):
        child = layout.cell(index)
        print(f"{pad}{base_name(child)} x{sum(instance.size() for instance in instances)}")
        if base_name(child) == partition or child.name.startswith("RM_"):
            for instance in sorted(instances, key=lambda instance: str(instance.property(1))):
                transform = instance.dcplx_trans
                code = str(transform.s_trans()).split()[0]
                print(f"{pad}  {instance.property(1) or '(unnamed)'}  {ORIENTATIONS.get(code, code)}  "
                      f"origin ({um(transform.disp.x)}, {um(transform.disp.y)})  box {box_text(instance.dbbox())}")
        # only the partition is opened, since the macros' insides are the kit's
        if depth > 1 and base_name(child) == partition:
            print(f"{pad}  each {base_name(child)} contains")
            tree(child, depth - 1, indent + 2)
    if standard_here:
        print(f"{pad}standard cells x{sum(standard_here.values()):,} ({len(standard_here)} kinds)")
    if vias:
        print(f"{pad}via cells x{vias:,}")


print(f"cell tree to depth {args.depth}")
print(top.name)
tree(top, args.depth, 1)
print()
print(f"standard cells, flattened: {standard:,} (of which {fillers:,} fill and decap)")
for name in expected:
    print(f"{name}, flattened: {flat_by_name[name]} (expected {expected[name]})")
print()

# checks
if top.name != args.top:
    failures.append(f"top cell is {top.name}, not {args.top}")
box = top.bbox()
want = db.Box(0, 0, round(sizes["top_width"] / dbu), round(sizes["top_height"] / dbu))
if box != want:
    failures.append(f"box {box_text(top.dbbox())} is not the outline (0, 0) to "
                    f"({um(sizes['top_width'])}, {um(sizes['top_height'])})")
for name, number in expected.items():
    if flat_by_name[name] != number:
        failures.append(f"{flat_by_name[name]} instances of {name} in the flattened hierarchy, expected {number}")
partition_cells = [cell for cell in layout.each_cell() if base_name(cell) == partition]
chan_box = db.Box(0, 0, round(sizes["chan_width"] / dbu), round(sizes["chan_height"] / dbu))
for cell in partition_cells:
    if cell.bbox() != chan_box:
        failures.append(f"partition {cell.name} box {box_text(cell.dbbox())} is not "
                        f"{um(sizes['chan_width'])} x {um(sizes['chan_height'])}")
if standard == 0:
    failures.append("no standard cells")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)
print(f"PASS {top.name}: box equals the outline, {sum(expected.values())} expected instances present")
