#!/usr/bin/env python3
"""Holds a placed level and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2"
SRAM_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lef"
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
UTILIZATION = {"ddc_chan": 0.54, "ddc_top": 0.52}
TOLERANCE = 0.02
LEGAL = {"N", "FS"}
SCAN_TWINS = re.compile(r"sg13g2_sdf")
PLAIN_FLOPS = re.compile(r"sg13g2_df")
TIE_FANOUT = 8
BLOCK_MASTERS = {"ddc_chan"}


class Def:
    def __init__(self, path):
        text = Path(path).read_text()
        self.unit = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)[1])
        box = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
        self.die = [int(value) / self.unit for value in box.groups()]
        self.components = {}
        for name, master, x, y, orient in re.findall(
                r"^\s*-\s+(\S+)\s+(\S+)\s+[^;]*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", self.section(text, "COMPONENTS"), re.M):
            self.components[name.replace("\\", "")] = (master, int(x) / self.unit, int(y) / self.unit, orient)
        self.pins = {}
        for body in re.split(r"^\s*-\s+", self.section(text, "PINS"), flags=re.M)[1:]:
            name = body.split()[0].replace("\\", "")
            place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            layer = re.search(r"\+\s+LAYER\s+(\w+)", body)
            use = re.search(r"\+\s+USE\s+(\w+)", body)
            self.pins.setdefault(name, []).append((int(place[1]) / self.unit if place else None,
                                                    int(place[2]) / self.unit if place else None,
                                                    layer[1] if layer else None, use[1] if use else "SIGNAL"))
        self.nets = {}
        self.wires = []
        for kind in ("NETS", "SPECIALNETS"):
            for body in re.split(r"^\s*-\s+", self.section(text, kind), flags=re.M)[1:]:
                name = body.split()[0].replace("\\", "")
                if kind == "NETS":
                    self.nets[name] = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body.split("+")[0])]
                self.wires += list(self.routes(body, name))
        self.rows = [(int(x) / self.unit, int(y) / self.unit) for x, y in
                     re.findall(r"^ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]

    @staticmethod
    def section(text, name):
        found = re.search(rf"^{name}\s+\d+\s*;(.*?)^END\s+{name}", text, re.M | re.S)
        return found[1] if found else ""

    def routes(self, body, net):
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)?\s*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d]+)?\s*\)\s*(?:\w+\s*)?)+)", body):
            x = y = None
            for px, py in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = x if px == "*" else int(px) / self.unit
                y = y if py == "*" else int(py) / self.unit
                half = int(width or 0) / self.unit / 2
                yield net, layer, (x - half, y - half, x + half, y + half)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                name = words[1]
            elif words[:1] == ["SIZE"] and name:
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def settings(level):
    found = {}
    for line in Path(f"flow/{level}.cfg.tcl").read_text().splitlines():
        words = line.split(maxsplit=2)
        if len(words) == 3 and words[0] == "set":
            found[words[1]] = words[2].strip("{}")
    return found


class Check:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail=""):
        print(f"{'PASS' if ok else 'FAIL'} {name}{': ' + detail if detail else ''}")
        self.failed += not ok


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(UTILIZATION))
    parser.add_argument("--def", dest="def_file", help="default: build/LEVEL/3_place.def")
    args = parser.parse_args()
    level = args.level
    design = Def(args.def_file or f"build/{level}/3_place.def")
    config = settings(level)
    limits = tomllib.loads(Path(f"signoff/{level}.limits.toml").read_text())
    lefs = [PLATFORM / "lef/sg13g2_stdcell.lef", *SRAM_LEF.glob("*.lef")]
    if level == "ddc_top" and any(entry[0] == "ddc_chan" for entry in design.components.values()):
        lefs.append(Path("build/ddc_chan/views/ddc_chan.lef"))
    sizes = lef_sizes(lefs)
    check = Check()
    x0, y0, x1, y1 = design.die
    width, height = x1 - x0, y1 - y0

    # macros: placed, N or FS, inside the die
    macros = {name: entry for name, entry in design.components.items() if not entry[0].startswith("sg13g2_")}
    boxes = {}
    for name, (master, x, y, orient) in sorted(macros.items()):
        if master not in sizes:
            check.item(f"macro {name}", False, f"no LEF for {master}")
            continue
        w, h = sizes[master]
        boxes[name] = (x, y, x + w, y + h)
        check.item(f"orientation {name}", orient in LEGAL, f"{master} in {orient}")
        check.item(f"inside {name}", x >= x0 and y >= y0 and x + w <= x1 and y + h <= y1)

    # outline: 4:3 at the top. The starting utilization is the one that sized the outline: the cell
    # areas of the synthesis named in flow/outline.json over the free area (core less macros,
    # partitions and keep-out) of the placed level. The current synthesis's utilization is printed
    # as a figure and not judged, since later size fixes lower it while the outline stays fixed.
    if level == "ddc_top":
        check.item("outline 4:3", abs(width / height - 4 / 3) < 0.002, f"{width:.2f} x {height:.2f} um")
    taken = sum((box[2] - box[0]) * (box[3] - box[1]) for box in boxes.values())
    if level == "ddc_top":
        taken += (height / 3) ** 2
    free = width * height - taken
    target = UTILIZATION[level]
    sizing = json.loads(Path("flow/outline.json").read_text())
    key = "top" if level == "ddc_top" else "chan"
    want = (sizing[f"{key}_width"], sizing[f"{key}_height"])
    check.item("outline", abs(width - want[0]) < 0.01 and abs(height - want[1]) < 0.01,
               f"{width:.2f} x {height:.2f} um against {want[0]:.2f} x {want[1]:.2f} um in flow/outline.json")
    starting = sizing[f"{key}_cell_area_um2"] / free
    check.item("starting utilization", abs(starting - target) <= TOLERANCE,
               f"{starting:.3f} of the free area against {target:.2f}, {sizing['origin'].removeprefix('generated by scripts/outline.py from ')}")
    cells = Path(f"build/{level}/cells.json")
    if not cells.exists():
        check.item("utilization now", False, f"{cells} is missing")
    else:
        now = json.loads(cells.read_text())["cell_area_um2"] / free
        print(f"FIGURE utilization now: {now:.3f} of the free area from {cells} (not judged)")

    # keep-out: no cell, row, pin, wire or strap in the lower-left square of H/3
    if level == "ddc_top":
        keepout = (x0, y0, x0 + height / 3, y0 + height / 3)
        inside = [name for name, box in boxes.items() if overlaps(box, keepout)]
        inside += [name for name, (master, x, y, _) in design.components.items()
                   if master.startswith("sg13g2_") and overlaps((x, y, x + sizes.get(master, (0, 0))[0], y + sizes.get(master, (0, 0))[1]), keepout)]
        check.item("keep-out cells", not inside, f"{len(inside)} inside, such as {inside[:3]}" if inside else "")
        rows = [row for row in design.rows if overlaps((row[0], row[1], row[0] + 0.48, row[1] + 3.78), keepout)]
        check.item("keep-out rows", not rows, f"{len(rows)} rows start inside" if rows else "")
        wires = [(net, layer) for net, layer, box in design.wires if overlaps(box, keepout)]
        check.item("keep-out wires", not wires, f"{len(wires)} shapes, such as {wires[:2]}" if wires else "")

    # pins on their edges
    edge = 1.0
    side = lambda x, y: ("west" if x <= x0 + edge else "east" if x >= x1 - edge else "south" if y <= y0 + edge else "north" if y >= y1 - edge else "inside")
    misplaced = []
    for name, shapes in design.pins.items():
        for x, y, layer, use in shapes:
            if use in ("POWER", "GROUND"):
                continue
            if x is None:
                misplaced.append(f"{name} unplaced")
                continue
            where = side(x, y)
            port = name.split("[")[0]
            if level == "ddc_chan":
                span = float(json.loads(Path("flow/outline.json").read_text())["chan_pin_from"])
                good = where == "south" and x >= span
            elif port.startswith("smp_"):
                good = where == "west" and y >= height / 3
            elif port.startswith(("evt_", "ring_", "up_")):
                good = where == "east"
            elif port.startswith("scan_"):
                good = where == "south" and x >= height / 3
            else:
                good = where == "west" and y >= height / 3
            if not good:
                misplaced.append(f"{name} at ({x:.1f}, {y:.1f}) on the {where} edge")
    check.item("pin sides", not misplaced, f"{len(misplaced)} pins, such as {misplaced[:3]}" if misplaced else "")

    # partitions: channels 0 and 1 in the north row N, 2 and 3 in the south row FS, rows abut or leave at most 50 um
    if level == "ddc_top":
        channels = {}
        for name, (master, *_rest) in macros.items():
            index = re.search(r"(\d+)", name)
            if master == "ddc_chan" and index and name in boxes:
                channels[int(index[1])] = name
        check.item("partitions", sorted(channels) == [0, 1, 2, 3], f"channels {sorted(channels)} placed")
        for channel, name in sorted(channels.items()):
            want = "N" if channel < 2 else "FS"
            check.item(f"row orientation {name}", macros[name][3] == want, macros[name][3])
        for left, right in ((0, 1), (2, 3)):
            if left in channels and right in channels:
                gap = boxes[channels[right]][0] - boxes[channels[left]][2]
                check.item(f"channel {channels[left]}-{channels[right]}", -0.001 <= gap <= 50.0, f"{abs(gap):.1f} um")

    # scan: every flop but the spares is a scan flop and lies on exactly one chain from scan_in to scan_out
    flops = {name for name, (master, *_) in design.components.items() if SCAN_TWINS.match(master)}
    plain = [name for name, (master, *_) in design.components.items() if PLAIN_FLOPS.match(master)]
    spares = [name for name in plain if name.startswith("spare_")]
    plain = [name for name in plain if name not in spares]
    check.item("scan flops", not plain and bool(flops),
               f"{len(plain)} plain flops, such as {plain[:3]}, {len(flops)} scan flops" if plain
               else f"{len(flops)} scan flops, no plain flop but {len(spares)} spares")
    loads = {}
    for net, pins in design.nets.items():
        for inst, pin in pins:
            loads.setdefault(net, []).append((inst, pin))
    net_of = {(inst, pin): net for net, pins in design.nets.items() for inst, pin in pins}

    # Spare flops are on no chain because they are never clocked: clock and data on a spare tie cell
    # low, reset on one high, and no tie cell of a spare above the cells' fanout limit.
    def tie_of(inst, pin):
        for owner, output in design.nets.get(net_of.get((inst, pin)), []):
            if owner.startswith("spare_") and output in ("L_LO", "L_HI"):
                return output
        return None
    wrong = [f"{name} ({pin} on {net_of.get((name, pin))})" for name in spares
             for pin, want in (("CLK", "L_LO"), ("D", "L_LO"), ("RESET_B", "L_HI")) if tie_of(name, pin) != want]
    check.item("spare flops", not wrong, f"{len(wrong)} pins not on their spare tie, such as {wrong[:3]}" if wrong
               else f"{len(spares)} spare flops on no chain, clock tied low")
    spare_ties = [name for name, (master, *_) in design.components.items()
                  if name.startswith("spare_") and re.match(r"sg13g2_tie(hi|lo)$", master)]
    crowded = [name for name in spare_ties for output in ("L_LO", "L_HI")
               if len(design.nets.get(net_of.get((name, output)), [])) - 1 > TIE_FANOUT]
    check.item("spare ties", not crowded, f"{len(crowded)} above a fanout of {TIE_FANOUT}, such as {crowded[:3]}"
               if crowded else f"{len(spare_ties)} tie cells, none above a fanout of {TIE_FANOUT}")
    # a link may pass buffers and pairs of inverters that repair put in
    def behind(net, inverted=False, depth=0):
        for inst, pin in loads.get(net, []):
            master = design.components.get(inst, ("",))[0]
            yield inst, pin, inverted
            if depth < 24 and pin == "A" and re.match(r"sg13g2_(buf|dlygate|inv)", master):
                output = net_of.get((inst, "Y" if "inv" in master else "X"))
                yield from behind(output, inverted ^ ("inv" in master), depth + 1)
    def next_flops(net):
        return [inst for inst, pin, inverted in behind(net) if inst in flops and pin == "SCD" and not inverted]
    def reaches_port(net):
        return next((pin for inst, pin, inverted in behind(net) if inst == "PIN" and pin.startswith("scan_out") and not inverted), None)
    # A chain may run through partition chains first (instance and chain), which the partition's own check
    # follows inside; at the top the walk goes on from the partition's scan output of that chain.
    def partition_in(net):
        return [(inst, int(pin[8:-1])) for inst, pin, inverted in behind(net)
                if inst in design.components and re.fullmatch(r"scan_in\[\d+\]", pin) and not inverted
                and design.components[inst][0] in BLOCK_MASTERS]
    chained = set()
    entries = re.findall(r"\{(scan_in\[\d+\])\s+(scan_out\[\d+\])\s+(\w+)(?:\s+\{([^{}]*)\})?(?:\s+(\w+))?\}",
                         config.get("scan_chains", "") + Path(f"flow/{level}.cfg.tcl").read_text())
    for scan_in, scan_out, clock, parts, _ in dict.fromkeys(entries):
        wanted = [(name, int(chain)) for name, chain in zip(parts.split()[::2], parts.split()[1::2])]
        passed = []
        order, net, end = [], net_of.get(("PIN", scan_in)), None
        while net is not None:
            found = next_flops(net)
            blocks = partition_in(net)
            if len(found) + len(blocks) > 1:
                break
            if blocks:
                passed.append(blocks[0])
                net = net_of.get((blocks[0][0], f"scan_out[{blocks[0][1]}]"))
                continue
            if not found:
                end = reaches_port(net)
                break
            order.append(found[0])
            net = net_of.get((found[0], "Q"))
        ok = end == scan_out and (order or passed) and passed == wanted and not chained.intersection(order)
        chained.update(order)
        if order and "stage1" in order[-1]:
            ok = False
        through = "".join(f"{name} chain {chain}, " for name, chain in passed)
        check.item(f"chain {scan_in} -> {scan_out}", bool(ok), f"{through}{len(order)} flops on {clock}, ends at {end}")
    missing = flops - chained
    check.item("scan coverage", not missing, f"{len(missing)} scan flops on no chain, such as {sorted(missing)[:3]}" if missing else f"{len(chained)} flops chained")

    # routing layers in the flow's settings and the placed pins
    top_layer = limits["routing"]["top_layer"]
    signal = config.get("signal_layers", "")
    check.item("signal layers", signal.endswith(f"-{top_layer}"), f"flow routes signals on {signal}, the limit is {top_layer}")
    high = [name for name, shapes in design.pins.items() for _, _, layer, use in shapes
            if use not in ("POWER", "GROUND") and layer and LAYERS.index(layer) > LAYERS.index(top_layer)]
    check.item("signal pin layers", not high, f"{len(high)} pins above {top_layer}" if high else "")

    print(f"{'FAIL' if check.failed else 'PASS'}: {check.failed} of the floorplan and scan targets missed")
    sys.exit(1 if check.failed else 0)


if __name__ == "__main__":
    main()
