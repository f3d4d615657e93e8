#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

EDGES = ["west", "north", "east", "south"]
ROTATIONS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
LEF_PIN_SKIP = {"TAPERRULE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "MUSTJOIN", "PROPERTY"}
DEF_PIN_SKIP = {"NET", "SPECIAL", "DIRECTION", "USE", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY"}


class PlanError(Exception):
    pass


def um(value):
    text = f"{value:.3f}"
    return text[:-1] if text.endswith("0") else text


def tokens(text):
    return re.findall(r'"[^"]*"|\S+', text)


def orient_rect(rect, orient):
    if orient not in ROTATIONS:
        raise PlanError(f"unknown orientation {orient}")
    turn = ROTATIONS[orient]
    (ax, ay), (bx, by) = turn(rect[0], rect[1]), turn(rect[2], rect[3])
    return (min(ax, bx), min(ay, by), max(ax, bx), max(ay, by))


def bus(name):
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found[1], int(found[2])) if found else (name, None)


def index_text(indices):
    indices = sorted(indices)
    if indices == list(range(indices[0], indices[-1] + 1)):
        return f"[{indices[-1]}:{indices[0]}]" if len(indices) > 1 else f"[{indices[0]}]"
    return "[" + ",".join(str(index) for index in reversed(indices)) + "]"


def edge_of(rect, box):
    touched = [edge for edge, hit in zip(EDGES, (rect[0] == box[0], rect[3] == box[3], rect[2] == box[2],
                                                  rect[1] == box[1])) if hit]
    inside = box[0] <= rect[0] and rect[2] <= box[2] and box[1] <= rect[1] and rect[3] <= box[3]
    if not inside or len(touched) != 1:
        return None
    return touched[0]


def along(rect, edge):
    if edge in ("west", "east"):
        return (rect[1] + rect[3]) / 2
    return (rect[0] + rect[2]) / 2


# partition abstract

def read_lef(path):
    words = tokens(re.sub(r"#.*", "", Path(path).read_text()))
    macros = {}
    position = 0

    def statement():
        nonlocal position
        end = words.index(";", position)
        found = words[position:end]
        position = end + 1
        return found

    while position < len(words):
        word = words[position]
        if word == "MACRO":
            name = words[position + 1]
            position += 2
            macros[name] = read_macro(words, position, name)
            position = macros[name].pop("end")
        elif word == "UNITS":
            position = words.index("UNITS", position + 1) + 1
        elif word == "END" and words[position + 1] == "LIBRARY":
            break
        elif word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            found = statement()
            if found[0] == "BUSBITCHARS" and found[1] != '"[]"':
                raise PlanError(f"{path}: bus bit characters {found[1]} are not handled")
        else:
            raise PlanError(f"{path}: unexpected statement {' '.join(words[position:position + 4])}")
    if not macros:
        raise PlanError(f"{path}: no macro")
    return macros


def read_macro(words, position, name):
    macro = {"pins": {}, "size": None}
    while True:
        word = words[position]
        if word == "END" and words[position + 1] == name:
            macro["end"] = position + 2
            break
        if word == "PIN":
            pin_name = words[position + 1]
            pin, position = read_lef_pin(words, position + 2, pin_name)
            macro["pins"][pin_name] = pin
        elif word == "OBS":
            position = words.index("END", position) + 1
        elif word == "SIZE":
            if words[position + 2] != "BY" or words[position + 4] != ";":
                raise PlanError(f"{name}: cannot read SIZE {' '.join(words[position:position + 5])}")
            macro["size"] = (float(words[position + 1]), float(words[position + 3]))
            position += 5
        elif word == "ORIGIN":
            if (float(words[position + 1]), float(words[position + 2])) != (0.0, 0.0):
                raise PlanError(f"{name}: origin other than 0 0 is not handled")
            position = words.index(";", position) + 1
        elif word in ("CLASS", "FOREIGN", "SYMMETRY", "SITE", "SOURCE", "EEQ", "PROPERTY"):
            position = words.index(";", position) + 1
        else:
            raise PlanError(f"{name}: unexpected statement {' '.join(words[position:position + 4])}")
    if macro["size"] is None:
        raise PlanError(f"{name}: no SIZE")
    return macro


def read_lef_pin(words, position, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = words[position]
        if word == "END" and words[position + 1] == name:
            return pin, position + 2
        if word == "PORT":
            position += 1
            layer = None
            while words[position] != "END":
                found = words[position:words.index(";", position)]
                position += len(found) + 1
                if found[0] == "LAYER":
                    layer = found[1]
                elif found[0] == "CLASS":
                    continue
                elif found[0] in ("RECT", "POLYGON") and layer:
                    values = found[1:]
                    if values[:1] == ["MASK"]:
                        values = values[2:]
                    try:
                        numbers = [float(value) for value in values]
                    except ValueError:
                        raise PlanError(f"pin {name}: cannot read {' '.join(found)}") from None
                    if found[0] == "RECT" and len(numbers) != 4 or len(numbers) < 4 or len(numbers) % 2:
                        raise PlanError(f"pin {name}: cannot read {' '.join(found)}")
                    xs, ys = numbers[0::2], numbers[1::2]
                    pin["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
                else:
                    raise PlanError(f"pin {name}: cannot read {' '.join(found)}")
            position += 1
        elif word in ("DIRECTION", "USE", "SHAPE"):
            if word != "SHAPE":
                pin[word.lower()] = words[position + 1]
            position = words.index(";", position) + 1
        elif word.startswith("ANTENNA") or word in LEF_PIN_SKIP:
            position = words.index(";", position) + 1
        else:
            raise PlanError(f"pin {name}: unexpected statement {' '.join(words[position:position + 4])}")


# top layout

def def_statements(lines, section):
    current = []
    for line in lines:
        words = tokens(line)
        if words[:2] == ["END", section]:
            if current:
                raise PlanError(f"{section}: unterminated statement {' '.join(current[:4])}")
            return
        current += words
        while ";" in current:
            end = current.index(";")
            yield current[:end]
            current = current[end + 1:]


def point(words, position):
    if words[position] != "(" or words[position + 3] != ")":
        raise PlanError(f"cannot read point {' '.join(words[position:position + 4])}")
    return int(words[position + 1]), int(words[position + 2])


def read_def(path, master):
    design = {"unit": None, "die": None, "instances": {}, "pins": {}}
    counts = {}
    with open(path) as lines:
        for line in lines:
            words = tokens(line)
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["unit"] = int(words[3])
            elif words[0] == "BUSBITCHARS" and words[1] != '"[]"':
                raise PlanError(f"{path}: bus bit characters {words[1]} are not handled")
            elif words[0] == "DIEAREA":
                if len(words) != 10 or words[-1] != ";":
                    raise PlanError(f"{path}: the die area is not a rectangle: {line.strip()}")
                (x1, y1), (x2, y2) = point(words, 1), point(words, 5)
                design["die"] = (x1, y1, x2, y2)
            elif words[0] == "COMPONENTS":
                counts["COMPONENTS"] = int(words[1])
                read_components(def_statements(lines, "COMPONENTS"), design, master)
            elif words[0] == "PINS":
                counts["PINS"] = int(words[1])
                read_def_pins(def_statements(lines, "PINS"), design)
            if "seen_components" in design and "PINS" in counts:
                break
    for key, text in (("unit", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise PlanError(f"{path}: no {text}")
    for section in ("COMPONENTS", "PINS"):
        if section not in counts:
            raise PlanError(f"{path}: no {section} section")
    seen = design.pop("seen_components")
    if seen != counts["COMPONENTS"]:
        raise PlanError(f"{path}: COMPONENTS {counts['COMPONENTS']} announced, {seen} read")
    if len(design["pins"]) != counts["PINS"]:
        raise PlanError(f"{path}: PINS {counts['PINS']} announced, {len(design['pins'])} read")
    return design


def read_components(statements, design, master):
    seen = 0
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise PlanError(f"COMPONENTS: cannot read {' '.join(words[:6])}")
        seen += 1
        if words[2] != master:
            continue
        name = words[1].replace("\\", "")
        place = [index for index, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER")]
        if not place:
            raise PlanError(f"instance {name} of {master} is not placed")
        x, y = point(words, place[0] + 1)
        design["instances"][name] = (x, y, words[place[0] + 5])
    design["seen_components"] = seen


def read_def_pins(statements, design):
    for words in statements:
        if words[0] != "-" or len(words) < 2:
            raise PlanError(f"PINS: cannot read {' '.join(words[:6])}")
        name = words[1].replace("\\", "")
        pin = {"direction": None, "use": "SIGNAL", "ports": []}
        port = None
        position = 2
        while position < len(words):
            if words[position] != "+":
                raise PlanError(f"pin {name}: cannot read {' '.join(words[position:position + 4])}")
            key = words[position + 1]
            position += 2
            if key == "PORT" or port is None and key in ("LAYER", "POLYGON", "PLACED", "FIXED", "COVER"):
                port = {"shapes": [], "place": None}
                pin["ports"].append(port)
                if key == "PORT":
                    continue
            if key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[position]
                position += 1
            elif key in DEF_PIN_SKIP or key.startswith("ANTENNA"):
                while position < len(words) and words[position] != "+":
                    position += 1
            elif key in ("LAYER", "POLYGON"):
                layer = words[position]
                position += 1
                while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                    position += 2
                corners = []
                while position < len(words) and words[position] == "(":
                    corners.append(point(words, position))
                    position += 4
                if key == "LAYER" and len(corners) != 2 or len(corners) < 2:
                    raise PlanError(f"pin {name}: cannot read the {key} shape on {layer}")
                xs, ys = [c[0] for c in corners], [c[1] for c in corners]
                port["shapes"].append((layer, (min(xs), min(ys), max(xs), max(ys))))
            elif key in ("PLACED", "FIXED", "COVER"):
                port["place"] = (*point(words, position), words[position + 4])
                position += 5
            else:
                raise PlanError(f"pin {name}: cannot read + {key}")
        design["pins"][name] = pin


# shapes on the edges

def top_shapes(design, errors):
    die = design["die"]
    placed = {}
    for name, pin in design["pins"].items():
        shapes = []
        if not pin["ports"] or not any(port["shapes"] for port in pin["ports"]):
            errors.append(f"top pin {name}: no shape")
            continue
        for port in pin["ports"]:
            if port["place"] is None:
                errors.append(f"top pin {name}: a port without a location")
                continue
            x, y, orient = port["place"]
            for layer, rect in port["shapes"]:
                local = orient_rect(rect, orient)
                shape = (local[0] + x, local[1] + y, local[2] + x, local[3] + y)
                edge = edge_of(shape, die)
                if edge is None:
                    errors.append(f"top pin {name}: {layer} shape at ({um(shape[0] / design['unit'])}, "
                                  f"{um(shape[1] / design['unit'])}) is on no single edge of the die")
                    continue
                shapes.append((edge, layer, along(shape, edge) / design["unit"]))
        edges = {shape[0] for shape in shapes}
        if pin["use"] == "SIGNAL" and len(edges) > 1:
            errors.append(f"top pin {name}: shapes on {' and '.join(sorted(edges))}")
        placed[name] = shapes
    return placed


def partition_shapes(macro, name, errors):
    box = (0.0, 0.0, *macro["size"])
    placed = {}
    for pin_name, pin in macro["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["shapes"]:
            errors.append(f"{name} pin {pin_name}: no shape")
            continue
        shapes = []
        for layer, rect in pin["shapes"]:
            edge = edge_of(rect, box)
            if edge is None:
                errors.append(f"{name} pin {pin_name}: {layer} shape at ({um(rect[0])}, {um(rect[1])}) is on no "
                              f"single edge of the partition")
                continue
            shapes.append((edge, layer, along(rect, edge)))
        if len({shape[0] for shape in shapes}) > 1:
            errors.append(f"{name} pin {pin_name}: shapes on more than one edge")
        placed[pin_name] = shapes
    return placed


def groups(placed, pins):
    rows = defaultdict(lambda: {"indices": [], "layers": set(), "positions": []})
    for name, shapes in placed.items():
        base, index = bus(name)
        for edge in {shape[0] for shape in shapes}:
            row = rows[(base, edge)]
            if index is not None:
                row["indices"].append(index)
            row["direction"] = pins[name]["direction"]
            for shape in shapes:
                if shape[0] == edge:
                    row["layers"].add(shape[1])
                    row["positions"].append(shape[2])
    result = []
    for (base, edge), row in rows.items():
        label = base + (index_text(set(row["indices"])) if row["indices"] else "")
        result.append((EDGES.index(edge), min(row["positions"]), label, edge, row))
    return [entry[2:] for entry in sorted(result)]


def span(positions, axis):
    low, high = min(positions), max(positions)
    return f"{axis} = {um(low)}" if low == high else f"{axis} {um(low)} to {um(high)}"


def layer_text(layers):
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return ", ".join(sorted(layers, key=lambda layer: order.index(layer) if layer in order else len(order)))


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def literal(text):
    return f"``{text}``"


def axis_of(edge):
    return "y" if edge in ("west", "east") else "x"


def instance_frame(macro, instance, unit):
    width, height = macro["size"]
    x, y, orient = instance
    corners = [orient_rect((0, 0, width, height), orient)]
    dx, dy = x / unit - corners[0][0], y / unit - corners[0][1]
    turn = ROTATIONS[orient]

    def place(px, py):
        tx, ty = turn(px, py)
        return tx + dx, ty + dy

    box = (x / unit, y / unit, x / unit + corners[0][2] - corners[0][0], y / unit + corners[0][3] - corners[0][1])
    return place, box


def edge_in_die(edge, macro, place, box):
    width, height = macro["size"]
    start, step = {"south": ((0, 0), (1, 0)), "north": ((0, height), (1, 0)),
                   "west": ((0, 0), (0, 1)), "east": ((width, 0), (0, 1))}[edge]
    length = width if edge in ("south", "north") else height
    ax, ay = place(*start)
    bx, by = place(start[0] + step[0] * length, start[1] + step[1] * length)
    if abs(ax - bx) < 1e-6:
        side = "west" if abs(ax - box[0]) < 1e-6 else "east"
        line = f"x = {um(ax)}, y {um(min(ay, by))} to {um(max(ay, by))}"
        offset = f"y = {um(ay)} {'+' if by > ay else '-'} d"
    else:
        side = "south" if abs(ay - box[1]) < 1e-6 else "north"
        line = f"y = {um(ay)}, x {um(min(ax, bx))} to {um(max(ax, bx))}"
        offset = f"x = {um(ax)} {'+' if bx > ax else '-'} d"
    return side, line, offset


def ring_label(direction, names):
    indices = [bus(name)[1] for name in names if bus(name)[1] is not None]
    return direction + (index_text(set(indices)) if indices else "")


def write_plan(lef_path, def_path, runs, command, plans=()):
    errors = []
    macros = read_lef(lef_path)
    instances_by_master = {}
    design = None
    for name in macros:
        design = read_def(def_path, name)
        if design["instances"]:
            instances_by_master[name] = design["instances"]
            break
    if not instances_by_master:
        raise PlanError(f"{def_path}: no instance of {', '.join(macros)}")
    master, instances = next(iter(instances_by_master.items()))
    macro = macros[master]
    unit = design["unit"]
    die = [value / unit for value in design["die"]]

    top = top_shapes(design, errors)
    part = partition_shapes(macro, master, errors)
    for name, (x, y, orient) in instances.items():
        if orient not in ROTATIONS:
            errors.append(f"instance {name}: unknown orientation {orient}")
    if errors:
        raise PlanError("\n".join(errors))

    signal_top = {name: shapes for name, shapes in top.items() if design["pins"][name]["use"] == "SIGNAL"}
    supply_top = {name: shapes for name, shapes in top.items() if design["pins"][name]["use"] != "SIGNAL"}
    out = ["Pin plan", "========", ""]
    source = f"the layouts of {runs} " if runs else ""
    out += [f"Generated by ``{command}`` (``scripts/pin_plan.py``) from {source}(``{def_path}`` and "
            f"``{lef_path}``); do not edit by hand.", ""]
    if plans:
        files = " and ".join(literal(plan) for plan in plans)
        out += [f"The committed pin plans {files} are the source of the pins. The floorplans place every port "
                f"from them, and a pin is moved by changing its plan, after which this document is generated "
                f"again from the new layouts.", ""]
    out += [f"Coordinates are in um from the die's lower-left corner. The die is {um(die[2] - die[0])} x "
            f"{um(die[3] - die[1])} um, and the partition ``{master}`` is {um(macro['size'][0])} x "
            f"{um(macro['size'][1])} um. A range gives the lowest and highest pin centre along the edge.", ""]

    out += ["Top ports", "---------", ""]
    rows = []
    for label, edge, row in groups(signal_top, design["pins"]):
        rows.append([literal(label), (row["direction"] or "").lower(), edge, layer_text(row["layers"]),
                     span(row["positions"], axis_of(edge))])
    out += table(["Port", "Direction", "Edge", "Layer", "Position (um)"], rows)

    out += ["Supply pins of the top:", ""]
    rows = []
    for name, shapes in sorted(supply_top.items()):
        by_side = defaultdict(list)
        for edge, layer, position in shapes:
            by_side[(EDGES.index(edge), edge, layer)].append(position)
        for (_, edge, layer), positions in sorted(by_side.items()):
            rows.append([literal(name), edge, layer, str(len(positions)), span(positions, axis_of(edge))])
    out += table(["Net", "Edge", "Layer", "Shapes", "Position (um)"], rows)

    out += ["Partition pins", "--------------", ""]
    edges = {shape[0] for shapes in part.values() for shape in shapes}
    out += [f"The offsets are measured from the origin of ``{master}`` in its own frame (orientation N), along "
            f"the edge named. They hold for every instance.", ""]
    rows = []
    for label, edge, row in groups(part, macro["pins"]):
        rows.append([literal(label), (row["direction"] or "").lower(), edge, layer_text(row["layers"]),
                     span(row["positions"], axis_of(edge))])
    out += table(["Pin", "Direction", "Edge", "Layer", "Offset d (um)"], rows)

    rows = []
    for name, pin in sorted(macro["pins"].items()):
        if pin["use"] not in ("POWER", "GROUND"):
            continue
        by_layer = defaultdict(list)
        for layer, rect in pin["shapes"]:
            by_layer[layer].append(rect)
        for layer, rects in sorted(by_layer.items()):
            upright = all(rect[3] - rect[1] > rect[2] - rect[0] for rect in rects)
            centres = [(rect[0] + rect[2]) / 2 if upright else (rect[1] + rect[3]) / 2 for rect in rects]
            rows.append([literal(name), layer, str(len(rects)), "upright" if upright else "across",
                         span(centres, "x" if upright else "y")])
    if rows:
        out += [f"Supply pins of ``{master}`` are straps over its area, joined from above:", ""]
        out += table(["Net", "Layer", "Straps", "Direction", "Centres (um)"], rows)

    out += ["Instances", "---------", ""]
    out += ["Each instance's pin edge in die coordinates, and where a pin at offset d lies on it:", ""]
    rows = []
    frames = {}
    for name, instance in sorted(instances.items()):
        place, box = instance_frame(macro, instance, unit)
        frames[name] = (place, box)
        for edge in sorted(edges, key=EDGES.index):
            side, line, offset = edge_in_die(edge, macro, place, box)
            orient = instance[2]
            rows.append([literal(name), f"{orient} ({ORIENT_NAMES[orient]})",
                         f"({um(instance[0] / unit)}, {um(instance[1] / unit)})", f"{side} side, {line}", offset])
    out += table(["Instance", "Orientation", "Origin (um)", "Pin edge", "Pin at offset d"], rows)

    out += ["Register ring", "-------------", ""]
    out += ["Entry and exit of the ring in die coordinates, at the top's ports and at each instance:", ""]
    rows = []
    for direction in ("ring_in", "ring_out"):
        names = [name for name in signal_top if bus(name)[0] == direction]
        shapes = [shape for name in names for shape in signal_top[name]]
        if not shapes:
            raise PlanError(f"top: no {direction} port")
        edge = shapes[0][0]
        rows.append(["top", literal(ring_label(direction, names)), f"{edge} edge",
                     span([shape[2] for shape in shapes], axis_of(edge))])
    for name in sorted(instances):
        place, box = frames[name]
        for direction in ("ring_in", "ring_out"):
            points = []
            names = [pin_name for pin_name in part if bus(pin_name)[0] == direction]
            for pin_name in names:
                found = part[pin_name]
                for edge, _, position in found:
                    points.append(place(*{"south": (position, 0), "north": (position, macro["size"][1]),
                                          "west": (0, position), "east": (macro["size"][0], position)}[edge]))
            if not points:
                raise PlanError(f"{master}: no {direction} pin")
            xs, ys = [p[0] for p in points], [p[1] for p in points]
            where = (f"y = {um(ys[0])}, {span(xs, 'x')}" if len(set(ys)) == 1 else
                     f"x = {um(xs[0])}, {span(ys, 'y')}" if len(set(xs)) == 1 else "several edges")
            rows.append([literal(name), literal(ring_label(direction, names)), "pin edge", where])
    out += table(["Level", "Port", "Edge", "Position (um)"], rows)
    return "\n".join(out).rstrip() + "\n"


def main():
    parser = argparse.ArgumentParser(description="pin plan of the top and its partition from LEF and DEF")
    parser.add_argument("--lef", required=True, help="the partition's abstract")
    parser.add_argument("--def", dest="def_path", required=True, help="the top's layout")
    parser.add_argument("--runs", default="", help="the layout runs that wrote the inputs")
    parser.add_argument("--command", default="make pins")
    parser.add_argument("--plan", action="append", default=[], help="a pin plan that the layouts follow")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()
    try:
        text = write_plan(args.lef, args.def_path, args.runs, args.command, args.plan)
    except (PlanError, OSError, ValueError, IndexError) as error:
        for line in str(error).splitlines() or [type(error).__name__]:
            print(f"FAIL {line}")
        return 1
    output = Path(args.output)
    scratch = output.with_suffix(".tmp")
    scratch.write_text(text)
    scratch.replace(output)
    print(f"PASS pin plan written to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
