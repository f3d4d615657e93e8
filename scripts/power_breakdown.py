#!/usr/bin/env python3

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.001

# instance-name patterns of each unit, first match wins; keyed by the netlist's top module
UNITS = {
    "ddc_top": [
        ("bin banks", ["u_bins.g_bank[*"]),
        ("bin arbitration", ["u_bins.u_arb.*"]),
        ("sweep", ["u_bins.u_sweep.*"]),
        ("rotation", ["u_rot0.*", "u_rot1.*", "u_rot_config.*"]),
        ("sample input", ["u_smp_in.*"]),
        ("pair bus relay", ["relay_*"]),
        ("flag input registers", ["flag_*_q*"]),
        ("event merge and buffer", ["u_merge.*", "u_evt_fifo.*"]),
        ("ring and registers", ["u_ring.*", "u_regs.*"]),
        ("reset synchronizers and trees", ["u_core_reset*", "u_ring_reset*", "u_up_reset*", "reset_trunk_*"]),
    ],
    "ddc_chan": [
        ("normalization", ["g_lane[*].u_norm.*"]),
        ("comparison", ["g_lane[*].u_cmp.*"]),
        ("histogram", ["u_hist.*"]),
        ("stores", ["u_store.*"]),
        ("input register and transfer pipeline", ["in_*", "s5_*", "s6_*", "s7_*", "s8_*", "transfer_phase*"]),
        ("output register", ["flag_*"]),
        ("registers, ring and settings", ["u_regs.*", "u_ring.*", "active_*", "eng_*", "load_pending*",
                                          "cfg_ready*"]),
    ],
}

CLOCK_TREE_ROW = "clock tree (no unit)"
REPAIR_ROW = "repair buffers and other flat cells (no unit)"
FILL_ROW = "fill, antenna and tie cells"
PARTITION_ROW = "hardened partitions"
GLUE_ROW = "synthesized logic with no named load (no unit)"

CATEGORIES = ["clock network", "clock gates", "registers", "SRAMs", "hardened partitions", "combinational", FILL_ROW]

STD_OUTPUTS = {"X", "Y", "Q", "Q_N", "Z", "GCLK", "L_HI", "L_LO"}
REGISTER = re.compile(r"sg13g2_(s?df\w+|dl[hl]\w*)$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\w+$")
FILL = re.compile(r"sg13g2_(fill|decap|antenna|tie)\w*$")
PASS_THROUGH = re.compile(r"sg13g2_(buf|inv|dlygate\w*)_\d+$")
CLOCK_TREE_NAME = re.compile(r"(clkbuf_|clkload)")
SYNTHESIZED_NAME = re.compile(r"(_\d+_|clockgate\$_\d+)$")
REGISTER_CLOCK_PINS = ("CLK", "GATE", "GATE_N")
MACRO_CLOCK_PIN = re.compile(r"(?i)(^|_)clk$")
BIT_INDEX = re.compile(r"(\[\d+\])+$")
GENERATE_INDEX = re.compile(r"\[\d+\](?=\.)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-F_xXzZ]+|\d+|/\*.*?\*/|//[^\n]*|\S",
                   re.S)


class Netlist:
    def __init__(self):
        self.top = None
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = defaultdict(list)


def read_tsv(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"{path}: unexpected header {header}")
        total = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(header):
                    raise ValueError(f"{len(fields)} fields")
                rows.append((fields[0], fields[1], float(fields[total]) * 1e3))
            except ValueError as error:
                sys.exit(f"{path}:{number}: cannot parse instance line ({error}): {line.rstrip()}")
    return rows


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("/*", "//")):
            yield token


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    netlist = Netlist()
    stream = tokens(Path(path).read_text())
    statement = []
    for token in stream:
        if token == "endmodule":
            break
        statement.append(token)
        if token != ";":
            continue
        parse_statement(netlist, statement)
        statement = []
    if netlist.top is None:
        sys.exit(f"{path}: no module found")
    return netlist


def net_names(expression):
    names = []
    index = 0
    while index < len(expression):
        token = expression[index]
        if token in "{},":
            index += 1
            continue
        if re.match(r"\d", token):
            names.append(None)
            index += 1
            continue
        name = plain(token)
        if index + 1 < len(expression) and expression[index + 1] == "[":
            close = expression.index("]", index)
            name += "[" + "".join(expression[index + 2:close]) + "]"
            index = close + 1
        else:
            index += 1
        names.append(name)
    return names


def parse_statement(netlist, statement):
    head = statement[0]
    if head == "module":
        netlist.top = plain(statement[1])
        return
    if head in ("input", "output", "inout"):
        body = statement[1:-1]
        if body and body[0] == "[":
            body = body[body.index("]") + 1:]
        for token in body:
            if token != ",":
                netlist.ports[plain(token)] = head
        return
    if head in ("wire", "assign", "supply0", "supply1") or len(statement) < 4:
        if head == "assign":
            sys.exit("assign statements are not supported; write the netlist without them")
        return

    cell, instance = head, plain(statement[1])
    netlist.cells[instance] = cell
    connections = {}
    index = statement.index("(", 2) + 1
    while index < len(statement) - 2:
        if statement[index] != ".":
            index += 1
            continue
        pin = statement[index + 1]
        depth, start = 0, index + 3
        end = start
        while True:
            token = statement[end]
            if token == "(":
                depth += 1
            elif token == ")":
                if depth == 0:
                    break
                depth -= 1
            end += 1
        nets = net_names(statement[start:end])
        if len(nets) == 1:
            connections[pin] = nets[0]
        else:
            for bit, net in enumerate(reversed(nets)):
                connections[f"{pin}[{bit}]"] = net
        index = end + 1
    netlist.pins[instance] = connections
    for pin, net in connections.items():
        if net is None:
            continue
        if pin in STD_OUTPUTS and cell.startswith("sg13g2_"):
            netlist.driver[net] = (instance, pin)
        else:
            netlist.loads[net].append((instance, pin))


def clock_pins(netlist, instance, cell):
    connections = netlist.pins.get(instance, {})
    if REGISTER.match(cell):
        return [pin for pin in REGISTER_CLOCK_PINS if pin in connections]
    if CLOCK_GATE.match(cell):
        return ["CLK"] if "CLK" in connections else []
    if not cell.startswith("sg13g2_"):
        return [pin for pin in connections if MACRO_CLOCK_PIN.search(pin)]
    return []


def trace_clock(netlist, net, clock_cells):
    gates = []
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        if net in netlist.ports:
            return net, gates
        found = netlist.driver.get(net)
        if found is None:
            return f"undriven net {net}", gates
        instance, _ = found
        cell = netlist.cells[instance]
        if PASS_THROUGH.match(cell):
            clock_cells.add(instance)
            net = netlist.pins[instance].get("A")
        elif CLOCK_GATE.match(cell):
            gates.append(instance)
            net = netlist.pins[instance].get("CLK")
        else:
            return f"{cell} output", gates
    return "loop", gates


def compile_units(patterns):
    # only * is a wildcard: the names' brackets are literal
    return [(unit, [re.compile(".*".join(map(re.escape, glob.split("*")))) for glob in globs])
            for unit, globs in patterns]


def unit_of(name, patterns):
    for unit, globs in patterns:
        if any(glob.fullmatch(name) for glob in globs):
            return unit
    return None


# a flat-named cell takes the units of the named cells that it feeds, else of those that feed it
class Attribution:
    def __init__(self, netlist, named):
        self.netlist = netlist
        self.named = named
        self.forward = {}
        self.backward = {}

    def vote(self, others, memo):
        votes = defaultdict(float)
        count = 0
        for other in others:
            if other in self.named:
                found = {self.named[other]: 1.0} if self.named[other] else {}
            else:
                found = memo.get(other)
            if found:
                for unit, weight in found.items():
                    votes[unit] += weight
                count += 1
        return {unit: weight / count for unit, weight in votes.items()} if count else {}

    def resolve(self, start, memo, neighbours):
        # iterative depth-first walk; a cell met again while open counts as no vote, which breaks loops
        if start in memo:
            return memo[start]
        memo[start] = None
        stack = [[start, list(neighbours(start)), 0]]
        while stack:
            frame = stack[-1]
            current, others, position = frame
            while position < len(others):
                other = others[position]
                position += 1
                if other not in self.named and other not in memo:
                    memo[other] = None
                    frame[2] = position
                    stack.append([other, list(neighbours(other)), 0])
                    break
            else:
                memo[current] = self.vote(others, memo)
                stack.pop()
        return memo[start]

    def fanout(self, instance):
        cell = self.netlist.cells[instance]
        if not cell.startswith("sg13g2_"):
            return
        for pin, net in self.netlist.pins.get(instance, {}).items():
            if net is None or pin not in STD_OUTPUTS:
                continue
            for load, _ in self.netlist.loads.get(net, ()):
                if load != instance:
                    yield load

    def fanin(self, instance):
        for pin, net in self.netlist.pins.get(instance, {}).items():
            if net is None or pin in STD_OUTPUTS:
                continue
            found = self.netlist.driver.get(net)
            if found and found[0] != instance:
                yield found[0]

    def units(self, instance):
        return (self.resolve(instance, self.forward, self.fanout)
                or self.resolve(instance, self.backward, self.fanin))


def register_group(instance):
    base = instance.split("$", 1)[0]
    base = BIT_INDEX.sub("", base)
    return GENERATE_INDEX.sub("[*]", base)


def table(headers, rows, aligns=None):
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[column]), *(len(row[column]) for row in cells)) if cells else len(headers[column])
              for column in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)

    def line(values):
        return "  ".join(f"{value:{align}{width}}" for value, align, width in zip(values, aligns, widths)).rstrip()

    return "\n".join([rule, line(headers), rule, *(line(row) for row in cells), rule])


def mw(value):
    return f"{value:.3f}"


def share(value, total):
    return f"{100.0 * value / total:.1f}" if total else "-"


def classify(rows, clock_cells):
    category = {}
    for name, cell, _ in rows:
        if cell.startswith("RM_IHPSG13_"):
            kind = "SRAMs"
        elif not cell.startswith("sg13g2_"):
            kind = "hardened partitions"
        elif REGISTER.match(cell):
            kind = "registers"
        elif CLOCK_GATE.match(cell):
            kind = "clock gates"
        elif FILL.match(cell):
            kind = FILL_ROW
        elif name in clock_cells or CLOCK_TREE_NAME.match(name):
            kind = "clock network"
        else:
            kind = "combinational"
        category[name] = kind
    return category


def trace_all_clocks(netlist):
    clock_cells = set()
    register_clock = {}
    for name, cell in netlist.cells.items():
        for pin in clock_pins(netlist, name, cell):
            source, gates = trace_clock(netlist, netlist.pins[name][pin], clock_cells)
            if (REGISTER.match(cell) and pin in REGISTER_CLOCK_PINS) or CLOCK_GATE.match(cell):
                register_clock[name] = (source, bool(gates))
    return clock_cells, register_clock


def check_totals(figures, rows, category, partition_reports):
    totals = defaultdict(float)
    counts = defaultdict(int)
    for name, _, value in rows:
        totals[category[name]] += value
        counts[category[name]] += 1

    # partitions count with their own runs, which report.json holds as macro power
    partition_mw = figures["macro_power_mw"] - totals["SRAMs"]
    totals["hardened partitions"] += partition_mw
    cross_checks = []
    for path in partition_reports:
        own = json.loads(path.read_text())
        copies = sum(1 for _, cell, _ in rows if cell == own["top"])
        cross_checks.append((own["top"], copies, own["figures"]["power_mw"], path))
    if cross_checks:
        expected = sum(copies * own_mw for _, copies, own_mw, _ in cross_checks)
        if abs(expected - partition_mw) > TOLERANCE_MW:
            sys.exit(f"partition power {partition_mw:.4f} mW from report.json, {expected:.4f} mW from the partitions' "
                     f"reports")

    standard_mw = sum(totals[kind] for kind in CATEGORIES if kind not in ("SRAMs", "hardened partitions"))
    groups_mw = sum(figures.get(key, 0.0) for key in ("clock_power_mw", "sequential_power_mw",
                                                      "combinational_power_mw", "pad_power_mw"))
    if abs(standard_mw - groups_mw) > TOLERANCE_MW:
        sys.exit(f"standard cells sum to {standard_mw:.4f} mW, report.json's clock, sequential, combinational and "
                 f"pad power to {groups_mw:.4f} mW")
    total_mw = sum(totals.values())
    if abs(total_mw - figures["power_mw"]) > TOLERANCE_MW:
        sys.exit(f"categories sum to {total_mw:.4f} mW, report.json's power_mw is {figures['power_mw']:.4f} mW")
    return totals, counts, partition_mw, cross_checks


def split_units(netlist, rows, category, patterns, partition_mw):
    named = {}
    for name, cell in netlist.cells.items():
        unit = unit_of(name, patterns)
        if unit:
            named[name] = unit
        elif not cell.startswith("sg13g2_") or FILL.match(cell):
            named[name] = ""
    attribution = Attribution(netlist, named)

    unit_power = defaultdict(lambda: defaultdict(float))
    unit_bits = defaultdict(float)
    attributed = [0, 0.0]
    for name, _, value in rows:
        kind = category[name]
        if kind in (FILL_ROW, "hardened partitions"):
            shares = {FILL_ROW if kind == FILL_ROW else PARTITION_ROW: 1.0}
        elif named.get(name):
            shares = {named[name]: 1.0}
        elif kind == "clock network":
            shares = {CLOCK_TREE_ROW: 1.0}
        elif SYNTHESIZED_NAME.match(name):
            shares = attribution.units(name) or {GLUE_ROW: 1.0}
            attributed[0] += 1
            attributed[1] += value
        else:
            shares = {REPAIR_ROW: 1.0}
        for unit, weight in shares.items():
            unit_power[unit][kind] += value * weight
            if kind == "registers":
                unit_bits[unit] += weight
    if PARTITION_ROW in unit_power:
        unit_power[PARTITION_ROW]["hardened partitions"] += partition_mw
    return unit_power, unit_bits, attributed


def split_registers(rows, category, register_clock):
    domains = defaultdict(lambda: [0, 0.0])
    gate_domains = defaultdict(lambda: [0, 0.0])
    groups = defaultdict(lambda: {"bits": 0, "gated": 0, "mw": 0.0, "clocks": set()})
    for name, _, value in rows:
        kind = category[name]
        if kind not in ("registers", "clock gates"):
            continue
        source, gated = register_clock.get(name, ("no clock pin", False))
        if kind == "clock gates":
            gate_domains[source][0] += 1
            gate_domains[source][1] += value
            continue
        domains[(source, gated)][0] += 1
        domains[(source, gated)][1] += value
        group = groups[register_group(name)]
        group["bits"] += 1
        group["gated"] += gated
        group["mw"] += value
        group["clocks"].add(source)
    return domains, gate_domains, groups


def heading(text, underline):
    print(text)
    print(underline * len(text))
    print()


def main():
    parser = argparse.ArgumentParser(
        description="Break a sign-off power run down by cell category, unit, clock gating and register group, "
                    "as reStructuredText tables.")
    parser.add_argument("run", type=Path, help="sign-off run folder holding report.json and power/instances.tsv")
    parser.add_argument("--netlist", type=Path,
                        help="flat final netlist of the power check (default: RUN/layout/final.v)")
    parser.add_argument("--partition-report", type=Path, action="append", default=[],
                        help="report.json of a hardened partition's run, to cross-check the partitions' power")
    parser.add_argument("--groups", type=int, default=30, help="register groups to list (default 30)")
    parser.add_argument("--title", help="heading of the output (default: the run's name and folder)")
    arguments = parser.parse_args()

    report = json.loads((arguments.run / "report.json").read_text())
    figures = report["figures"]
    rows = read_tsv(arguments.run / "power" / "instances.tsv")
    netlist_path = arguments.netlist or arguments.run / "layout" / "final.v"
    if not netlist_path.exists():
        sys.exit(f"{netlist_path} not found; give the layout's Verilog netlist with --netlist")
    netlist = read_netlist(netlist_path)
    missing = [name for name, cell, _ in rows if name not in netlist.cells and not FILL.match(cell)]
    if missing:
        sys.exit(f"{len(missing)} instances of instances.tsv are not in {netlist_path}, such as {missing[0]}")

    clock_cells, register_clock = trace_all_clocks(netlist)
    category = classify(rows, clock_cells)
    totals, counts, partition_mw, cross_checks = check_totals(figures, rows, category, arguments.partition_report)
    total_mw = figures["power_mw"]
    patterns = compile_units(UNITS.get(netlist.top, []))
    unit_power, unit_bits, attributed = split_units(netlist, rows, category, patterns, partition_mw)
    domains, gate_domains, groups = split_registers(rows, category, register_clock)

    heading(arguments.title or f"{report.get('name', arguments.run.name)}: {arguments.run}", "=")
    groups_text = ", ".join(f"{key[:-len('_power_mw')]} {figures[key]:.3f}"
                            for key in ("clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                        "macro_power_mw") if key in figures)
    print(f"power_mw {total_mw:.3f} over {figures.get('workload_ns', 0.0):.1f} ns; report.json: {groups_text} mW")
    print()

    heading("By category", "-")
    category_rows = [[kind, counts[kind], mw(totals[kind]), share(totals[kind], total_mw)]
                     for kind in CATEGORIES if kind != "hardened partitions" or counts[kind]]
    category_rows.append(["total", sum(counts.values()), mw(sum(totals.values())), "100.0"])
    print(table(["category", "cells", "mW", "%"], category_rows))
    print()
    if counts["hardened partitions"]:
        names = sorted({cell for name, cell, _ in rows if category[name] == "hardened partitions"})
        print(f"Hardened partitions ({', '.join(names)}, {counts['hardened partitions']} instances) have 0 in "
              f"instances.tsv; their {partition_mw:.3f} mW is report.json's macro_power_mw "
              f"{figures['macro_power_mw']:.3f} less the SRAMs' {totals['SRAMs']:.3f}.")
        for cell, copies, own_mw, path in cross_checks:
            print(f"That is {copies} x {own_mw:.4f} mW, the power_mw of {cell} in {path}.")
        print()

    heading("By unit", "-")
    columns = ["registers", "clock gates", "clock network", "combinational", "SRAMs"]
    order = [unit for unit, _ in patterns] + [PARTITION_ROW, CLOCK_TREE_ROW, REPAIR_ROW, GLUE_ROW, FILL_ROW]
    unit_rows = []
    sums = defaultdict(float)
    for unit in order:
        if unit not in unit_power:
            continue
        parts = unit_power[unit]
        for column in columns:
            sums[column] += parts.get(column, 0.0)
        unit_total = sum(parts.values())
        sums["total"] += unit_total
        unit_rows.append([unit, f"{unit_bits[unit]:.0f}" if unit_bits[unit] else "",
                          *(mw(parts[column]) if parts.get(column) else "" for column in columns),
                          mw(unit_total), share(unit_total, total_mw)])
    unit_rows.append(["total", f"{sum(unit_bits.values()):.0f}", *(mw(sums[column]) for column in columns),
                      mw(sums["total"]), "100.0"])
    print(table(["unit", "register bits", *(f"{column} mW" for column in columns), "total mW", "%"], unit_rows))
    print()
    print(f"{attributed[0]} flat-named synthesized cells and clock gates ({attributed[1]:.3f} mW) take the units of "
          f"the named cells that they feed, shared by weight, else of those that feed them.")
    print()

    heading("Registers by clock and gating", "-")
    domain_rows = []
    for (source, gated), (bits, value) in sorted(domains.items(), key=lambda item: (item[0][0], not item[0][1])):
        domain_rows.append([source, "gated" if gated else "ungated", bits, mw(value), f"{1e3 * value / bits:.2f}",
                            share(value, total_mw)])
    for source, (cells, value) in sorted(gate_domains.items()):
        domain_rows.append([source, f"clock gates ({cells})", "", mw(value), "", share(value, total_mw)])
    print(table(["clock", "registers", "bits", "mW", "µW per bit", "% of total"], domain_rows))
    print()

    heading(f"Register groups with the most power (top {arguments.groups})", "-")
    group_rows = []
    for group, entry in sorted(groups.items(), key=lambda item: -item[1]["mw"])[:arguments.groups]:
        if entry["gated"] == entry["bits"]:
            gated = "yes"
        elif entry["gated"] == 0:
            gated = "no"
        else:
            gated = f"{entry['gated']} of {entry['bits']}"
        group_rows.append([group, ", ".join(sorted(entry["clocks"])), entry["bits"], gated, mw(entry["mw"]),
                           f"{1e3 * entry['mw'] / entry['bits']:.2f}"])
    print(table(["register group", "clock", "bits", "gated", "mW", "µW per bit"], group_rows,
                ["<", "<", ">", ">", ">", ">"]))


if __name__ == "__main__":
    main()
