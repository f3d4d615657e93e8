"""Streams a routed DEF to GDS with the layouts of its cells and SRAMs in place of their abstracts."""
import argparse
import os

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--tech", required=True, help="the kit's KLayout technology file")
parser.add_argument("--lef", action="append", default=[])
parser.add_argument("--gds", action="append", default=[])
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

# The technology names its layer map and LEF files relative to the DEF's folder, so every path is made absolute here.
tech = db.Technology()
tech.load(os.path.abspath(args.tech))
options = tech.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(os.path.dirname(os.path.abspath(args.tech)), os.path.basename(config.map_file))
config.read_lef_with_def = False
config.lef_files = [os.path.abspath(path) for path in args.lef]

# cell layouts stand in for the LEF macros
macros = []
for path in args.gds:
    layout = db.Layout()
    layout.read(os.path.abspath(path))
    macros.append(layout)
config.macro_layouts = macros

design = db.Layout()
design.read(os.path.abspath(args.def_file), options)
top = design.top_cell()

# every placed cell needs a drawn layout
empty = sorted({design.cell(inst.cell_index).name for inst in top.each_inst() if design.cell(inst.cell_index).bbox().empty()})
if empty:
    raise SystemExit(f"cells without layout: {' '.join(empty)}")

vias = sum(1 for cell in design.each_cell() if cell.name.startswith("VIA_"))
if vias == 0:
    raise SystemExit("no vias were made from the DEF; check the technology LEF")

design.write(os.path.abspath(args.output))
print(f"{args.output}: top cell {top.name}, {top.child_instances()} instances, {vias} via cells")
