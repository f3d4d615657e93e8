"""XOR of two GDS files, layer by layer, over the flattened top cells. Fails where a layer outside the allowed
list differs."""
import argparse
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def layer_names(path):
    """Names of GDS layer/datatype pairs from a KLayout layer properties file, such as Metal1.drawing."""
    names = {}
    for properties in ElementTree.parse(path).getroot().iter("properties"):
        name = properties.findtext("name")
        source = properties.findtext("source")
        if not name or not source or "/" not in source:
            continue
        layer, datatype = source.split("@")[0].split("/")
        if layer.isdigit() and datatype.isdigit():
            names[(int(layer), int(datatype))] = name
    return names


def read_top(path):
    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"{path}: {len(tops)} top cells, where one is needed")
    return layout, tops[0]


parser = argparse.ArgumentParser()
parser.add_argument("first")
parser.add_argument("second")
parser.add_argument("--allow", default="", help="comma-separated layers that may differ, as Metal1 or Metal1.drawing")
parser.add_argument("--layer-names", help="the kit's KLayout layer properties (.lyp)")
parser.add_argument("--tile", type=float, default=200.0, help="tile edge in um")
parser.add_argument("--threads", type=int, default=1)
parser.add_argument("--whole", action="store_true", help="XOR the whole layout even where only the top cells differ")
parser.add_argument("-o", "--output", help="table of the layers")
args = parser.parse_args()

started = time.monotonic()
names = layer_names(args.layer_names) if args.layer_names else {}
allowed = {name for name in args.allow.split(",") if name}
first, first_top = read_top(args.first)
second, second_top = read_top(args.second)
if abs(first.dbu - second.dbu) > 1e-12:
    sys.exit(f"database units differ: {first.dbu} and {second.dbu}")

pairs = sorted({(info.layer, info.datatype) for layout in (first, second) for info in layout.layer_infos()})

def changed_area(first, first_top, second, second_top):
    """Boxes around every shape and instance that differs in the top cells, or None where any other cell
    differs. Outside these boxes the flattened layouts are the same, since all else is shared."""
    boxes = db.Region()
    state = {"cell": None, "other": None}

    def begin_cell(cell_a, cell_b):
        state["cell"] = cell_a if cell_a is not None else cell_b

    def shape(item, property_id):
        if state["cell"].cell_index() not in (first_top.cell_index(), second_top.cell_index()):
            state["other"] = state["cell"].name
        boxes.insert(item.bbox())

    def instance(layout):
        def record(item, property_id):
            if state["cell"].cell_index() not in (first_top.cell_index(), second_top.cell_index()):
                state["other"] = state["cell"].name
            boxes.insert(item.bbox(layout))
        return record

    diff = db.LayoutDiff()
    diff.on_begin_cell = begin_cell
    for kind in ("polygon", "box", "path", "edge", "edge_pair", "text"):
        for side in ("a", "b"):
            setattr(diff, f"on_{kind}_in_{side}_only", shape)
    diff.on_instance_in_a_only = instance(first)
    diff.on_instance_in_b_only = instance(second)
    # Verbose is what makes the comparison report each difference to the handlers.
    flags = db.LayoutDiff.Verbose | db.LayoutDiff.NoLayerNames | db.LayoutDiff.NoProperties | \
        db.LayoutDiff.DontSummarizeMissingLayers
    diff.compare(first_top, second_top, flags)
    if state["other"]:
        print(f"cell {state['other']} differs below the top, so the whole layout is compared")
        return None
    return boxes.merged()


def flat_xor(pairs, area):
    """XOR of each layer pair over the given area."""
    results = []
    for layer, datatype in pairs:
        info = db.LayerInfo(layer, datatype)
        regions = []
        for layout, top in ((first, first_top), (second, second_top)):
            index = layout.find_layer(info)
            if index is None:
                regions.append(db.Region())
                continue
            shapes = db.RecursiveShapeIterator(layout, top, index, area, True)
            regions.append(db.Region(shapes) & area)
        results.append(regions[0] ^ regions[1])
    return results


def tiled_xor(pairs):
    """XOR of each layer pair over the whole layout, in one tiled pass, so the top cells are flattened one
    tile at a time."""
    processor = db.TilingProcessor()
    processor.dbu = first.dbu
    processor.tile_size(args.tile, args.tile)
    processor.threads = args.threads
    results = []
    script = []
    for number, (layer, datatype) in enumerate(pairs):
        info = db.LayerInfo(layer, datatype)
        for label, layout, top in (("a", first, first_top), ("b", second, second_top)):
            index = layout.find_layer(info)
            if index is None:
                index = layout.layer(info)
            processor.input(f"{label}{number}", layout, top.cell_index(), index)
        difference = db.Region()
        results.append(difference)
        processor.output(f"x{number}", difference)
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    processor.execute("layer XOR")
    return results


area = None if args.whole else changed_area(first, first_top, second, second_top)
if area is None:
    method = f"whole layout in tiles of {args.tile:g} um on {args.threads} threads"
    differences = tiled_xor(pairs)
else:
    method = f"{area.count()} changed areas of {area.area() * first.dbu * first.dbu:.1f} um2"
    differences = flat_xor(pairs, area)

rows = []
failed = []
for (layer, datatype), difference in zip(pairs, differences):
    name = names.get((layer, datatype), "")
    area = difference.area() * first.dbu * first.dbu
    if area == 0:
        verdict = "equal"
    elif name in allowed or name.split(".")[0] in allowed:
        verdict = "differs, allowed"
    else:
        verdict = "DIFFERS"
        failed.append(f"{layer}/{datatype} {name}".strip())
    rows.append((f"{layer}/{datatype}", name or "-", f"{area:.4f}", verdict))

table = [f"{'layer':<8} {'name':<20} {'area (um2)':>14}  result"]
table += [f"{gds:<8} {name:<20} {area:>14}  {verdict}" for gds, name, area, verdict in rows]
table.append(f"{len(pairs)} layers, {time.monotonic() - started:.1f} s, {method}")
text = "\n".join(table) + "\n"
if args.output:
    with open(args.output, "w") as output:
        output.write(text)
sys.stdout.write(text)
if failed:
    print(f"FAIL layers that may not change differ: {', '.join(failed)}")
    sys.exit(1)
print("PASS only allowed layers differ" if any(row[3] != "equal" for row in rows) else "PASS all layers equal")
