"""Sorts the touched nets of a metal-only change into nets that are routed again and nets that keep their base
wiring, and cuts from the kept nets the wiring that served only the pins that they lose."""
import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = {"N", "S", "FN", "FS"}


def fail(message):
    sys.exit(f"eco: {message}")


def read_lefs(paths):
    """Layers of each via, and the Metal1 rectangles of each cell pin in microns, with the cell sizes."""
    vias, pins, sizes = {}, defaultdict(list), {}
    for path in paths:
        via = macro = pin = layer = None
        with open(path) as source:
            for line in source:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                key = words[0].upper()
                if key == "VIA" and len(words) >= 2 and macro is None:
                    via = words[1]
                    vias[via] = set()
                elif key == "MACRO":
                    macro = words[1]
                elif key == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif key == "PIN" and macro:
                    pin = words[1]
                elif key == "LAYER":
                    layer = words[1]
                    if via:
                        vias[via].add(layer)
                elif key == "RECT" and pin and layer == "Metal1":
                    box = [float(word) for word in words[1:5] if word.upper() != "MASK"]
                    pins[macro, pin].append(box)
                elif key == "END" and len(words) >= 2:
                    if words[1] == via:
                        via = None
                    elif words[1] == pin:
                        pin = layer = None
                    elif words[1] == macro:
                        macro = None
    return vias, pins, sizes


def plain(name):
    """A DEF name without its escapes, as the edit list and the router's session write it."""
    return name.replace("\\", "")


def read_def(path):
    with open(path) as source:
        lines = source.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail(f"{path}: no NETS section")
    nets = {}
    entry = []
    for line in lines[start + 1:end]:
        entry.append(line)
        if line.rstrip().endswith(";"):
            nets[plain(entry[0].split()[1])] = entry
            entry = []
    if entry:
        fail(f"{path}: the last net entry has no end")
    units = next((int(line.split()[3]) for line in lines[:start] if line.startswith("UNITS DISTANCE MICRONS")), None)
    if units is None:
        fail(f"{path}: no UNITS DISTANCE MICRONS")
    components = {}
    inside = False
    for line in lines[:start]:
        if line.startswith("COMPONENTS "):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if place:
                components[plain(line.split()[1])] = (line.split()[2], int(place[1]), int(place[2]), place[3])
    def_vias = {}
    inside = False
    for line in lines[:start]:
        if line.startswith("VIAS "):
            inside = True
        elif line.startswith("END VIAS"):
            inside = False
        elif inside and line.lstrip().startswith("- "):
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", line)
            def_vias[line.split()[1]] = set(layers.groups()) if layers else set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", line))
    return lines[:start + 1], nets, lines[end:], units, components, def_vias


def connections(entry):
    text = "".join(entry)
    head = re.split(r"\+ (?:ROUTED|FIXED|COVER)\b", text, maxsplit=1)[0]
    return [(plain(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]


def split_entry(name, entry):
    """The entry's text before its routing, and the routing statements, one a line as written."""
    head, statements = [], []
    for line in entry:
        words = line.split()
        if words[:2] == ["+", "ROUTED"]:
            statements.append(line.split("+ ROUTED", 1)[1].strip())
        elif words[:1] == ["NEW"] and statements:
            statements.append(line.split("NEW", 1)[1].strip())
        elif statements:
            fail(f"{name}: cannot read the line after its routing: {line.strip()}")
        else:
            head.append(line)
    if statements:
        statements[-1] = statements[-1].rstrip(";").rstrip()
    return head, statements


def parse_statement(name, text, vias):
    """A routing statement as (layers, segments, vias, rectangle anchors), with points in database units."""
    words = text.split()
    layer = words[0]
    layers = {layer}
    points, segments, placed, anchors = [], [], [], []
    position = 1
    while position < len(words):
        word = words[position]
        if word == "(":
            close = words.index(")", position)
            values = words[position + 1:close]
            if len(values) not in (2, 3):
                fail(f"{name}: cannot read the point in '{text}'")
            x = points[-1][0] if values[0] == "*" and points else None
            y = points[-1][1] if values[1] == "*" and points else None
            try:
                x = int(values[0]) if x is None else x
                y = int(values[1]) if y is None else y
            except ValueError:
                fail(f"{name}: cannot read the point in '{text}'")
            if points:
                segments.append((layer, points[-1], (x, y)))
            points.append((x, y))
            position = close + 1
        elif word == "RECT":
            if not points:
                fail(f"{name}: a rectangle without a point in '{text}'")
            anchors.append((layer, points[-1]))
            position = words.index(")", position) + 1
        elif word in vias:
            if not points:
                fail(f"{name}: a via without a point in '{text}'")
            cut = vias[word]
            layers |= cut
            placed.append((points[-1], cut))
            other = [item for item in cut if item != layer and not item.startswith("Via")]
            if len(other) == 1:
                layer = other[0]
            position += 1
        else:
            fail(f"{name}: cannot read '{word}' in '{text}'")
    return layers, segments, placed, anchors


def on_segment(point, start, end):
    (x, y), (x1, y1), (x2, y2) = point, start, end
    return min(x1, x2) <= x <= max(x1, x2) and min(y1, y2) <= y <= max(y1, y2) and \
        (x2 - x1) * (y - y1) == (y2 - y1) * (x - x1)


def pin_boxes(inst, pin, components, pins, sizes, units):
    if inst not in components:
        fail(f"{inst}/{pin}: no such component")
    macro, x, y, orientation = components[inst]
    if (macro, pin) not in pins:
        fail(f"{inst}/{pin}: {macro} has no Metal1 shape for the pin")
    if orientation not in ORIENTATIONS:
        fail(f"{inst}/{pin}: the orientation {orientation} is not handled")
    width, height = (round(size * units) for size in sizes[macro])
    boxes = []
    for box in pins[macro, pin]:
        x1, y1, x2, y2 = (round(value * units) for value in box)
        if orientation in ("S", "FN"):
            x1, x2 = width - x2, width - x1
        if orientation in ("S", "FS"):
            y1, y2 = height - y2, height - y1
        boxes.append((x + x1, y + y1, x + x2, y + y2))
    return boxes


def prune(name, statements, lost, kept, vias, allowed, boxes_of):
    """Drops the statements that lead only to the lost pins, and fails where that would touch a held layer or
    leave the other pins apart."""
    parsed = [parse_statement(name, text, vias) for text in statements]
    nodes = []
    for layers, segments, placed, anchors in parsed:
        touched = set()
        for layer, start, end in segments:
            touched |= {(layer, start), (layer, end)}
        for point, cut in placed:
            touched |= {(layer, point) for layer in cut if not layer.startswith("Via")}
        nodes.append(touched)
    # segments also join the nodes of other statements that lie along them
    every = set().union(*nodes) if nodes else set()
    for index, (layers, segments, placed, anchors) in enumerate(parsed):
        for layer, start, end in segments:
            nodes[index] |= {node for node in every if node[0] == layer and on_segment(node[1], start, end)}

    def on_pins(node, pin_list):
        layer, (x, y) = node
        return layer == "Metal1" and any(x1 <= x <= x2 and y1 <= y <= y2
                                         for pin in pin_list for x1, y1, x2, y2 in boxes_of(pin))

    users = defaultdict(set)
    for index, touched in enumerate(nodes):
        for node in touched:
            users[node].add(index)
    terminals = {node for node in users if on_pins(node, kept)}
    start = [node for node in users if on_pins(node, lost)]
    if not start:
        fail(f"{name}: no wiring reaches the pins that it loses ({' '.join('/'.join(pin) for pin in lost)})")

    removed = set()
    queue = list(start)
    while queue:
        node = queue.pop()
        if node in terminals:
            continue
        left = [index for index in users[node] if index not in removed and nodes[index]]
        if len(left) != 1:
            continue
        removed.add(left[0])
        queue.extend(nodes[left[0]] - {node})
    # rectangles on the removed wiring's ends go with it
    live = set().union(*(nodes[index] for index in range(len(parsed)) if index not in removed and nodes[index]))
    for index, (layers, segments, placed, anchors) in enumerate(parsed):
        if not nodes[index] and anchors and not any(anchor in live for anchor in anchors):
            removed.add(index)

    outside = set().union(*(parsed[index][0] - allowed for index in removed)) if removed else set()
    if outside:
        fail(f"pruning {name} for {' '.join('/'.join(pin) for pin in lost)} would remove its wiring on "
             f"{', '.join(sorted(outside))}; choose another point for the change")
    left_nodes = set().union(*(nodes[index] for index in range(len(parsed)) if index not in removed))
    if any(on_pins(node, lost) for node in left_nodes):
        fail(f"{name}: the wiring that it keeps still reaches a pin that it loses")

    # the kept pins must stay in one piece
    parent = {}

    def root(item):
        while parent.setdefault(item, item) != item:
            item = parent[item]
        return item

    for index in range(len(parsed)):
        if index in removed or not nodes[index]:
            continue
        first, *rest = nodes[index]
        for node in rest:
            parent[root(node)] = root(first)
    for pin in kept:
        reached = {root(node) for node in left_nodes if on_pins(node, [pin])}
        if not reached:
            fail(f"{name}: after pruning, no wiring reaches {'/'.join(pin)}")
        parent.setdefault(("pin",) + pin, ("pin",) + pin)
        for item in reached:
            parent[root(item)] = root(("pin",) + pin)
    pieces = {root(("pin",) + pin) for pin in kept}
    if len(pieces) > 1:
        fail(f"{name}: after pruning, its pins are in {len(pieces)} pieces")
    return [text for index, text in enumerate(statements) if index not in removed], len(removed)


def read_edits(path):
    edits = []
    with open(path) as source:
        for number, line in enumerate(source, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split("\t")
            if fields[0] == "connect" and len(fields) == 4:
                edits.append((fields[1], fields[2], fields[3]))
            elif fields[0] == "disconnect" and len(fields) == 3:
                edits.append((fields[1], fields[2], None))
            else:
                fail(f"edits: line {number} is neither connect nor disconnect: {line}")
    return edits


parser = argparse.ArgumentParser()
parser.add_argument("base", help="the base layout's DEF")
parser.add_argument("edits")
parser.add_argument("--lef", action="append", default=[], help="technology and cell LEFs")
parser.add_argument("--layers", required=True, help="comma-separated layers that the change may use")
parser.add_argument("-o", "--output", required=True, help="the base DEF with the kept nets pruned")
parser.add_argument("--kept", required=True, help="file for the kept nets and the pin that each new branch starts at")
args = parser.parse_args()

allowed = set(args.layers.split(","))
vias, pins, sizes = read_lefs(args.lef)
head, nets, tail, units, components, def_vias = read_def(args.base)
vias.update(def_vias)
edits = read_edits(args.edits)

# pins that each net loses and gains, in the order of the edits
net_of = {}
for name, entry in nets.items():
    for pin in connections(entry):
        net_of[pin] = name
lost, gained = defaultdict(list), defaultdict(list)
for inst, pin, target in edits:
    old = net_of.get((inst, pin))
    if old == target:
        continue
    if old is not None:
        if (inst, pin) in gained[old]:
            gained[old].remove((inst, pin))
        else:
            lost[old].append((inst, pin))
    if target is not None:
        gained[target].append((inst, pin))
    net_of[inst, pin] = target


def boxes_of(pin):
    return pin_boxes(pin[0], pin[1], components, pins, sizes, units)


def centre(pin):
    boxes = boxes_of(pin)
    return (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)), sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))


kept_nets = []
pruned_count = 0
for name in sorted(set(lost) | set(gained)):
    if name not in nets or not (lost[name] or gained[name]):
        continue
    entry_head, statements = split_entry(name, nets[name])
    layers = set().union(*(parse_statement(name, text, vias)[0] for text in statements)) if statements else set()
    if layers <= allowed:
        continue
    kept = [pin for pin in connections(nets[name]) if pin not in lost[name]]
    if lost[name]:
        statements, removed = prune(name, statements, lost[name], kept, vias, allowed, boxes_of)
        pruned_count += removed
        print(f"{name}: {removed} statements pruned for {' '.join('/'.join(pin) for pin in lost[name])}")
        routing = [f"      {'+ ROUTED' if index == 0 else 'NEW'} {text}\n" for index, text in enumerate(statements)]
        if routing:
            routing[-1] = routing[-1].rstrip("\n") + " ;\n"
        else:
            entry_head[-1] = entry_head[-1].rstrip("\n") + " ;\n"
        nets[name] = entry_head + routing
    anchor = "-"
    if gained[name]:
        if not kept:
            fail(f"{name}: keeps no pin for its new branch to start at")
        x, y = centre(gained[name][0])
        nearest = min(kept, key=lambda pin: abs(centre(pin)[0] - x) + abs(centre(pin)[1] - y))
        anchor = " ".join(nearest)
    kept_nets.append(f"{name} {anchor}\n")
    print(f"{name}: keeps its wiring on {', '.join(sorted(layers))}, gains {len(gained[name])} pins, loses {len(lost[name])}")

with open(args.output, "w") as output:
    output.writelines(head)
    for entry in nets.values():
        output.writelines(entry)
    output.writelines(tail)
with open(args.kept, "w") as output:
    output.writelines(kept_nets)
print(f"{args.output}: {len(kept_nets)} touched nets keep their wiring, {pruned_count} statements pruned")
