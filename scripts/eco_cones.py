"""Takes the fan-in cones of the changed registers from a resynthesized netlist, for an ECO on a routed
database. The cones end at registers, clock gates, macros, partitions and ports, which the database
has under the same names. Writes the new cells and their connections as Tcl lists for the ECO stage."""

import argparse
import fnmatch
import re
import sys
from collections import deque


def read_liberty(path):
    cells = {}
    name = None
    pin = None
    depth = 0
    for line in open(path):
        stripped = line.strip()
        match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
        if depth == 1 and match:
            name = match.group(1)
            cells[name] = {"outputs": set(), "sequential": False}
        match = re.match(r'pin\s*\(\s*"?(\w+)"?\s*\)', stripped)
        if depth == 2 and name and match:
            pin = match.group(1)
        if depth >= 2 and name and (re.match(r'(ff|latch|statetable)\s*\(', stripped)
                                    or stripped.startswith("clock_gating_integrated_cell")):
            cells[name]["sequential"] = True
        if depth == 3 and pin and re.match(r'direction\s*:\s*"?output"?', stripped):
            cells[name]["outputs"].add(pin)
        depth += line.count("{") - line.count("}")
        if depth < 3:
            pin = None
        if depth < 2:
            name = None
    return cells


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
    ports = set()
    for match in re.finditer(r"\b(input|output)\s+(\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;", body):
        if match.group(1) != "input":
            continue
        if match.group(2):
            high, low = int(match.group(3)), int(match.group(4))
            for bit in range(min(high, low), max(high, low) + 1):
                ports.add(f"{match.group(5)}[{bit}]")
        else:
            ports.add(match.group(5))
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(body):
        master = match.group(1)
        if master in ("wire", "input", "output", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()\s]*)\s*\)", match.group(3)):
            if pin.group(2).strip():
                pins[pin.group(1)] = unescape(pin.group(2))
        instances[unescape(match.group(2))] = (master, pins)
    return ports, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the resynthesized netlist")
    parser.add_argument("--liberty", required=True, help="the cell library")
    parser.add_argument("--registers", required=True, help="file of register instance names, one a line (* for patterns)")
    parser.add_argument("--prefix", default="eco", help="prefix of the new cell and net names")
    parser.add_argument("-o", "--output", required=True, help="Tcl file of the cones")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    ports, instances = read_netlist(args.netlist)

    drivers = {}
    for name, (master, pins) in instances.items():
        outputs = cells[master]["outputs"] if master in cells else None
        for pin, net in pins.items():
            if outputs is None:
                # macro or partition: its output pins are those whose net no other instance drives
                continue
            if pin in outputs:
                drivers[net] = (name, pin)
    for name, (master, pins) in instances.items():
        if master in cells:
            continue
        for pin, net in pins.items():
            if net not in drivers and net not in ports:
                drivers[net] = (name, pin)

    def matches(name, pattern):
        return fnmatch.fnmatchcase(name, pattern) if "*" in pattern else name == pattern

    patterns = [line.strip() for line in open(args.registers) if line.strip() and not line.startswith("#")]
    targets = sorted(name for name in instances if any(matches(name, p) for p in patterns))
    unmatched = [p for p in patterns if not any(matches(name, p) for name in instances)]
    if unmatched:
        sys.exit(f"eco_cones: no register matches {', '.join(unmatched)}")
    for name in targets:
        master = instances[name][0]
        if master not in cells or not cells[master]["sequential"] or "D" not in instances[name][1]:
            sys.exit(f"eco_cones: {name} ({master}) is not a register with a D pin")

    def is_gate(name):
        master = instances[name][0]
        return master in cells and not cells[master]["sequential"]

    # walk back from each D pin through combinational cells
    cone = set()
    leaves = {}
    queue = deque(instances[name][1]["D"] for name in targets)
    seen = set()
    while queue:
        net = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            leaves[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"eco_cones: net {net} has no driver")
        inst, pin = drivers[net]
        if not is_gate(inst):
            leaves[net] = ("pin", f"{inst}/{pin}")
            continue
        cone.add(inst)
        master, pins = instances[inst]
        for input_pin, input_net in pins.items():
            if input_pin not in cells[master]["outputs"]:
                queue.append(input_net)

    # new names for the copied cells and their internal nets
    cell_names = {inst: f"{args.prefix}_{index}" for index, inst in enumerate(sorted(cone))}
    net_names = {}
    for inst in sorted(cone):
        master, pins = instances[inst]
        for pin in sorted(cells[master]["outputs"]):
            if pin in pins:
                net_names[pins[pin]] = f"{args.prefix}_net_{len(net_names)}"

    def reference(net):
        if net in net_names:
            return f"new {net_names[net]}"
        kind, name = leaves[net]
        return f"{kind} {{{name}}}"

    with open(args.output, "w") as out:
        out.write(f"# generated by scripts/eco_cones.py from {args.netlist}: {len(targets)} registers, "
                  f"{len(cone)} cells, {len(leaves)} cone inputs\n")
        out.write("set eco_cells {\n")
        for inst in sorted(cone):
            out.write(f"    {{{cell_names[inst]} {instances[inst][0]} {{{inst}}}}}\n")
        out.write("}\nset eco_nets {\n")
        for net in sorted(net_names, key=lambda n: int(net_names[n].rsplit("_", 1)[1])):
            out.write(f"    {net_names[net]}\n")
        out.write("}\nset eco_pins {\n")
        for inst in sorted(cone):
            master, pins = instances[inst]
            for pin, net in sorted(pins.items()):
                out.write(f"    {{{cell_names[inst]} {pin} {reference(net)}}}\n")
        out.write("}\nset eco_targets {\n")
        for name in targets:
            out.write(f"    {{{{{name}}} D {reference(instances[name][1]['D'])}}}\n")
        out.write("}\n")
    print(f"eco_cones: {len(targets)} registers, {len(cone)} cells, {len(net_names)} new nets, "
          f"{len(leaves)} cone inputs ({sum(1 for k, _ in leaves.values() if k == 'port')} ports)")


if __name__ == "__main__":
    main()
