#!/usr/bin/env python3
"""Failing setup endpoints grouped by unit and path class, from flow/endpoints.tcl's list."""
import argparse
import collections
import re
import sys

MACRO = re.compile(r"(^|/)u_(sram|mem)|_DOUT|_ADDR|_DIN|_MEN|_WEN|_REN|_BM")


def unit(name):
    """The unit of a flat name: the instance path up to the register, or the port."""
    if "/" not in name:
        return "ports"
    parts = re.split(r"[./]", name)
    return ".".join(p for p in parts[:2] if p.startswith("u_")) or parts[0]


def kind(pin, is_start):
    if "/" not in pin:
        return "port"
    if re.search(r"/[AB]_(DOUT|ADDR|DIN|MEN|WEN|REN|BM)", pin) or re.search(r"/[AB]_CLK$", pin):
        return "memory"
    if re.search(r"/GATE$|/SCE$", pin):
        return "gate"
    return "register"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("endpoints")
    parser.add_argument("--margin", type=float, default=0.0, help="the list's slack limit, ns")
    args = parser.parse_args()
    rows = []
    for number, line in enumerate(open(args.endpoints), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 3:
            print(f"FAIL line {number} of {args.endpoints} is not slack, endpoint and start point")
            return 1
        rows.append((float(fields[0]), fields[1], fields[2]))
    by_unit = collections.defaultdict(list)
    by_class = collections.defaultdict(list)
    for slack, end, start in rows:
        by_unit[unit(end)].append(slack)
        by_class[f"{kind(start, True)} to {kind(end, False)}"].append(slack)
    failing = [r for r in rows if r[0] < 0.0]
    ordered = sorted(r[0] for r in rows)
    if ordered:
        print(f"lower decile of the listed endpoints' slack: {ordered[len(ordered) // 10]:.3f} ns")
    print(f"{len(failing)} failing endpoints, total {sum(r[0] for r in failing):.2f} ns; {len(rows)} below "
          f"{args.margin:.3f} ns, worst {min((r[0] for r in rows), default=args.margin):.3f} ns")
    print()
    print(f"endpoints below {args.margin:.3f} ns by unit and by path class")
    print()
    print(f"{'unit':32s} {'endpoints':>9s} {'worst':>8s} {'failing':>9s}")
    for name, slacks in sorted(by_unit.items(), key=lambda item: (-len(item[1]), min(item[1]))):
        print(f"{name:32s} {len(slacks):9d} {min(slacks):8.3f} {sum(s < 0.0 for s in slacks):9d}")
    print()
    print(f"{'class':32s} {'endpoints':>9s} {'worst':>8s} {'failing':>9s}")
    for name, slacks in sorted(by_class.items(), key=lambda item: (-len(item[1]), min(item[1]))):
        print(f"{name:32s} {len(slacks):9d} {min(slacks):8.3f} {sum(s < 0.0 for s in slacks):9d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
