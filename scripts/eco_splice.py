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
            name = entry[0].split()[1]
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

nets = dict(base_nets)
for name in touched:
    nets[name] = routed_nets[name]

with open(args.output, "w") as output:
    output.writelines(head)
    output.write(f"NETS {len(nets)} ;\n")
    for entry in nets.values():
        output.writelines(entry)
    output.writelines(tail)

added = [name for name in touched if name not in base_nets]
print(f"{args.output}: {len(touched)} nets taken from the routing session, {len(added)} of them new")
