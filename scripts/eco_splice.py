"""Puts the touched nets of a metal-only change, as the router left them, into the base layout's DEF."""
import argparse
import sys


def read_nets(path):
    """Returns the lines before the NETS section, the entries of the nets by name in order, and the lines after."""
    with open(path) as source:
        lines = source.readlines()
    try:
        start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        sys.exit(f"{path}: no NETS section")
    nets = {}
    entry = []
    for number, line in enumerate(lines[start + 1:end], start + 2):
        if not entry and not line.lstrip().startswith("- "):
            sys.exit(f"{path}:{number}: a net entry must start with '- ': {line.strip()}")
        entry.append(line)
        if line.rstrip().endswith(";"):
            name = entry[0].split()[1].replace("\\", "")
            if name in nets:
                sys.exit(f"{path}: net {name} is listed twice")
            nets[name] = entry
            entry = []
    if entry:
        sys.exit(f"{path}: the last net entry has no end")
    declared = int(lines[start].split()[1])
    if declared != len(nets):
        sys.exit(f"{path}: NETS declares {declared} nets and lists {len(nets)}")
    return lines[:start], nets, lines[end:]


parser = argparse.ArgumentParser()
parser.add_argument("base", help="the base layout's DEF")
parser.add_argument("routed", help="the DEF of the routing session, whose touched nets are taken")
parser.add_argument("--touched", required=True, help="file with the names of the touched nets, one a line")
parser.add_argument("--kept", help="file with the nets that keep their base wiring and add the routed wiring to it")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

with open(args.touched) as source:
    touched = [line.strip() for line in source if line.strip()]
if not touched:
    sys.exit(f"{args.touched}: no touched net")

head, base_nets, tail = read_nets(args.base)
_, routed_nets, _ = read_nets(args.routed)

missing = [name for name in touched if name not in routed_nets]
if missing:
    sys.exit(f"{args.routed}: touched nets missing: {' '.join(missing)}")

kept = set()
if args.kept:
    with open(args.kept) as source:
        kept = {line.split()[0] for line in source if line.strip()}


def split_routing(name, entry):
    """The entry's lines before its routing, and its routing statements."""
    head, statements = [], []
    for line in entry:
        words = line.split()
        if words[:2] == ["+", "ROUTED"]:
            statements.append(line.split("+ ROUTED", 1)[1].strip())
        elif words[:1] == ["NEW"] and statements:
            statements.append(line.split("NEW", 1)[1].strip())
        elif statements:
            sys.exit(f"{name}: cannot read the line after its routing: {line.strip()}")
        else:
            head.append(line)
    if statements:
        statements[-1] = statements[-1].rstrip(";").rstrip()
    else:
        head[-1] = head[-1].rstrip().rstrip(";").rstrip() + "\n"
    return head, statements


nets = dict(base_nets)
for name in touched:
    nets[name] = routed_nets[name]
    if name in kept:
        # pins from the routing session, wiring from the base followed by the new branch
        pins, branch = split_routing(name, routed_nets[name])
        _, wiring = split_routing(name, base_nets[name])
        # the router lands on the anchor with the base's own via, which must not be doubled
        statements = wiring + [text for text in branch if text not in wiring]
        routing = [f"      {'+ ROUTED' if index == 0 else 'NEW'} {text}\n" for index, text in enumerate(statements)]
        if routing:
            routing[-1] = routing[-1].rstrip("\n") + " ;\n"
        else:
            pins[-1] = pins[-1].rstrip("\n") + " ;\n"
        nets[name] = pins + routing

with open(args.output, "w") as output:
    output.writelines(head)
    output.write(f"NETS {len(nets)} ;\n")
    for entry in nets.values():
        output.writelines(entry)
    output.writelines(tail)

added = [name for name in touched if name not in base_nets]
print(f"{args.output}: {len(touched)} nets taken from the routing session, {len(added)} of them new, "
      f"{len(kept & set(touched))} keeping their base wiring")
