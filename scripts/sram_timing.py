#!/usr/bin/env python3
"""Read-side and write-side timing of the SRAMs from their slow-corner Liberty, and the shortest core period
that each allows for a read that feeds one flop."""
import argparse
import re
import sys


def tables(text, kind):
    """Yield (index_1, index_2, values) of every table of one kind in a timing group's text."""
    pattern = kind + r"\s*\([^)]*\)\s*\{(.*?)\}"
    for body in re.findall(pattern, text, re.S):
        index = [[float(x) for x in i.split(",")] for i in re.findall(r'index_\d\s*\(\s*"([^"]*)"', body)]
        rows = re.findall(r'"([^"]*)"', body.split("values", 1)[1])
        values = [[float(x) for x in row.split(",")] for row in rows]
        yield index, values


def groups(text, head):
    """Yield (name, body) for each top-level group 'head(name) { ... }', with braces matched."""
    for match in re.finditer(head + r"\s*\(\s*([^)]*?)\s*\)\s*\{", text):
        depth = 1
        position = match.end()
        while depth and position < len(text):
            if text[position] == "{":
                depth += 1
            elif text[position] == "}":
                depth -= 1
            position += 1
        yield match.group(1).strip("\""), text[match.end():position - 1]


def timing_groups(body):
    for _, timing in groups(body, r"\btiming"):
        related = re.search(r'related_pin\s*:\s*"?([A-Z_]+)"?', timing)
        kind = re.search(r"timing_type\s*:\s*\"?([a-z_]+)\"?", timing)
        when = re.search(r'when\s*:\s*"([^"]*)"', timing)
        yield related.group(1) if related else "", kind.group(1) if kind else "", when.group(1) if when else "", timing


def lookup(index, values, x, y):
    """Value at the nearest grid point at or below (x, y), since the figures quote table corners."""
    i = max(k for k, v in enumerate(index[0]) if v <= x + 1e-9)
    j = max(k for k, v in enumerate(index[1]) if v <= y + 1e-9) if len(index) > 1 else None
    return values[i][j] if j is not None else values[0][i]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--period", type=float, required=True)
    parser.add_argument("--setup-uncertainty", type=float, required=True)
    parser.add_argument("--derate", type=float, default=1.05)
    parser.add_argument("--clock-slew", type=float, default=0.1072)
    parser.add_argument("--cell-lib", required=True)
    parser.add_argument("--flop", default="sg13g2_sdfrbpq_1")
    args = parser.parse_args()

    # the capturing flop's setup on D at the tables' fastest slews
    cells = open(args.cell_lib).read()
    flop = next((body for name, body in groups(cells, r"\bcell") if name == args.flop), "")
    # the first D is the cell's own pin; a scan flop's test_cell repeats it without timing
    data_pin = next((body for name, body in groups(flop, r"\bpin") if name == "D"), "")
    flop_setup = None
    for related, kind, when, timing in timing_groups(data_pin or ""):
        if kind == "setup_rising":
            flop_setup = max(values[0][0] for index, values in tables(timing, r"(?:rise|fall)_constraint"))
    if flop_setup is None:
        print(f"FAIL no setup arc on D of {args.flop} in {args.cell_lib}")
        return 1
    print(f"{args.flop} setup on D: {flop_setup:.3f} ns; clock slew {args.clock_slew} ns, derate {args.derate}, "
          f"period {args.period} ns, setup uncertainty {args.setup_uncertainty} ns")

    print(f"{'macro':40s} {'port':6s} {'clk->dout':>9s} {'derated':>8s} {'left':>6s} {'floor':>6s}  input setup (ns)")
    failed = False
    for path in args.liberty:
        text = open(path).read()
        macro = re.search(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text).group(1)
        outputs = {}
        setups = {}
        for name, body in groups(text, r"\bbus"):
            for related, kind, when, timing in timing_groups(body):
                if kind == "rising_edge" and related.endswith("_CLK") and "BIST" not in related:
                    worst = 0.0
                    for index, values in tables(timing, r"cell_(?:rise|fall)"):
                        worst = max(worst, lookup(index, values, args.clock_slew, index[1][0]))
                    outputs[name] = (related, worst)
                elif kind == "setup_rising" and "BIST" not in related:
                    low, high = 1e9, -1e9
                    for index, values in tables(timing, r"(?:rise|fall)_constraint"):
                        for slew in index[1]:
                            if 0.0288 <= slew <= 0.3496:
                                value = lookup(index, values, args.clock_slew, slew)
                                low, high = min(low, value), max(high, value)
                    previous = setups.get(name, (1e9, -1e9))
                    setups[name] = (min(previous[0], low), max(previous[1], high))
        for name, body in groups(text, r"\bpin"):
            if "BIST" in name or "[" in name:
                continue
            for related, kind, when, timing in timing_groups(body):
                if kind == "setup_rising" and "BIST" not in related:
                    low, high = 1e9, -1e9
                    for index, values in tables(timing, r"(?:rise|fall)_constraint"):
                        for slew in index[1]:
                            if 0.0288 <= slew <= 0.3496:
                                value = lookup(index, values, args.clock_slew, slew)
                                low, high = min(low, value), max(high, value)
                    previous = setups.get(name, (1e9, -1e9))
                    setups[name] = (min(previous[0], low), max(previous[1], high))
        if not outputs or not setups:
            print(f"FAIL {macro}: no read arc or no setup arc read from {path}")
            failed = True
            continue
        setup_text = ", ".join(f"{pin} {low:.2f} to {high:.2f}" for pin, (low, high) in sorted(setups.items()))
        for port, (clock, delay) in sorted(outputs.items()):
            derated = delay * args.derate
            left = args.period - args.setup_uncertainty - derated - flop_setup
            floor = derated + flop_setup + args.setup_uncertainty
            print(f"{macro:40s} {port:6s} {delay:9.3f} {derated:8.3f} {left:6.3f} {floor:6.3f}  {setup_text}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
