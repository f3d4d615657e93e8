#!/usr/bin/env python3
"""Times the top flat with every partition instance in place, in each mode at the slow and fast
corners, and checks that all four instances meet the partition's one set of port budgets."""
import argparse
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
MARGIN = 1e-4


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, ok, line):
        print(f"{'PASS' if ok else 'FAIL'} {line}")
        self.passed += bool(ok)
        self.failed += not ok


def numbers(text):
    found = []
    for word in text.split(","):
        try:
            value = float(word)
        except ValueError:
            continue
        if abs(value) < 1e6:
            found.append(value)
    return found


def read_budgets(path):
    text = Path(path).read_text()
    clocks = {}
    for name, period in re.findall(r"create_clock -name (\S+) -period (\S+)", text):
        clocks[name] = {"period": float(period)}
    for side, value, name in re.findall(r"set_clock_uncertainty -(setup|hold) (\S+) (\S+)", text):
        clocks[name][side] = float(value)
    constants = set(re.findall(r"set_case_analysis \S+ \[get_ports \{([^}]+)\}\]", text))
    ports = defaultdict(dict)
    for line in text.splitlines():
        found = re.match(r"set_(input|output)_delay (\S+) .*-clock \[get_clocks \{([^}]+)\}\].*"
                         r"\[get_ports \{([^}]+)\}\]\s*$", line)
        if not found:
            if re.match(r"set_(input|output)_delay ", line):
                raise ValueError(f"unparsed budget line in {path}: {line}")
            continue
        kind, value, clock, port = found.groups()
        sides = [side for side in ("min", "max") if f"-{side}" in line.split()] or ["min", "max"]
        entry = ports[(port, clock)]
        entry["direction"] = kind
        for side in sides:
            entry[side] = float(value)
    # scan ports apart from the others of the same budget, so that each group is checked alone
    groups = defaultdict(list)
    for (port, clock), entry in ports.items():
        family = "scan" if port.startswith("scan_") else "data"
        groups[(entry["direction"], clock, entry.get("max"), entry.get("min"), family)].append(port)
    return clocks, groups, constants


def group_name(ports):
    if len(ports) <= 4:
        return " ".join(sorted(ports))
    return " ".join(sorted({re.sub(r"\[\d+\]$", "", port) for port in ports}))


def read_results(path):
    found = {"unannotated": [], "latency": {}, "input": {}, "output": {}, "reset": {}}
    for line in Path(path).read_text().splitlines():
        words = line.split("\t")
        if words[0] in ("setup", "hold", "setup_tns", "hold_tns", "blocks"):
            found[words[0]] = words[1]
        elif words[0] == "unannotated":
            found["unannotated"].append((words[1], int(words[2])))
        elif words[0] == "latency":
            found["latency"][(words[1], words[2])] = float(words[3])
        elif words[0] == "reset":
            found["reset"][words[1]] = words[2:]
        elif words[0] in ("input", "output"):
            found[words[0]][(words[1], words[2])] = (numbers(words[3]), numbers(words[4]) if len(words) > 4 else [])
    return found


# the worst path of each kind through the partition pins: into a partition, out of one, or between two
def boundary_paths(report, blocks):
    worst = {}
    for line in report.read_text().splitlines():
        words = line.split()
        if len(words) < 3 or not re.fullmatch(r"-?\d+\.\d+", words[-1]):
            continue
        start, end = words[0], words[2] if words[1].startswith("(") else words[1]
        inside = [next((block for block in blocks if name.startswith(block + "/")), None) for name in (start, end)]
        if inside[0] and inside[1]:
            kind = "within" if inside[0] == inside[1] else "between partitions"
        else:
            kind = "out of a partition" if inside[0] else "into a partition"
        slack = float(words[-1])
        if kind not in worst or slack < worst[kind][0]:
            worst[kind] = (slack, f"{start} to {end}, slack {slack:.3f} ns")
    return [(kind, worst[kind][1]) for kind in sorted(worst)]


# the path of least slack among the groups of a report
def worst_path(report):
    paths = []
    for block in re.split(r"^(?=Startpoint: )", report.read_text(), flags=re.M):
        ends = re.findall(r"^(?:Startpoint|Endpoint): (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack", block, re.M)
        if len(ends) == 2 and slack:
            paths.append((float(slack[1]), ends))
    if not paths:
        return ""
    slack, (start, end) = min(paths)
    return f", from {start} to {end}"


def check_budgets(tally, mode, corner, results, clocks, groups, constants, margins):
    blocks = results["blocks"].split(",")
    for (direction, clock, budget_max, budget_min, _), ports in sorted(groups.items(), key=lambda item: group_name(item[1])):
        name = f"{direction}s {group_name(ports)} ({clock}, {budget_max} / {budget_min} ns)"
        if all(port in constants for port in ports):
            print(f"  budget {mode} {corner} {name}: constant in this mode, not timed")
            continue
        period = clocks[clock]["period"]
        rows = []
        timed = True
        for block in blocks:
            latency = results["latency"].get((block, clock))
            late = [value for port in ports for value in results[direction].get((block, port), ([], []))[0]]
            early = [value for port in ports for value in results[direction].get((block, port), ([], []))[1]]
            if latency is None or not late or not early:
                rows.append(f"{block} not timed")
                timed = False
                continue
            if direction == "input":
                used_max = max(late) - latency
                used_min = min(early) - latency
            else:
                used_max = period + latency - clocks[clock]["setup"] - min(late)
                used_min = latency + clocks[clock]["hold"] - max(early)
            ok = used_max <= budget_max + MARGIN and used_min >= budget_min - MARGIN
            rows.append(f"{block} {used_max:.3f} / {used_min:.3f}{'' if ok else ' over'}")
            margins.append((mode, corner, f"{direction}s {group_name(ports)}", clock, block,
                          budget_max - used_max, used_min - budget_min))
            timed = timed and ok
        tally.item(timed, f"budget {mode} {corner} {name}: " + ", ".join(rows))


# each instance's worst margin against the budgets, per mode, corner and port group
def write_table(path, margins):
    worst = {}
    for mode, corner, group, clock, block, late, early in margins:
        key = (mode, group, clock, block, corner)
        previous = worst.get(key, (late, early))
        worst[key] = (min(previous[0], late), min(previous[1], early))
    with open(path, "w") as out:
        out.write("mode\tport group\tclock\tinstance\tcorner\tmargin to the maximum (ns)\tmargin to the minimum (ns)\n")
        for (mode, group, clock, block, corner), (late, early) in sorted(worst.items()):
            out.write(f"{mode}\t{group}\t{clock}\t{block}\t{corner}\t{late:.3f}\t{early:.3f}\n")


# each reset tree's registers, depth, insertion and least recovery and removal slack in one run
def report_resets(tally, run, results, rows):
    for synchronizer in ("u_core_reset", "u_ring_reset", "u_up_reset"):
        words = results["reset"].get(synchronizer, ["not found"])
        if len(words) != 9 or not words[0].isdigit() or int(words[0]) == 0:
            tally.item(False, f"{run} reset {synchronizer}: {' '.join(words)}")
            continue
        registers, depth_min, depth_max, early, late, recovery, _, removal, _ = words
        def slack(value):
            return f"{float(value):+.3f} ns" if value else "not timed"
        print(f"  reset {synchronizer}: {registers} registers, {depth_min} to {depth_max} buffers deep, release "
              f"{float(early):.3f} to {float(late):.3f} ns after the multiplexer, recovery {slack(recovery)}, "
              f"removal {slack(removal)}")
        rows.append((run, synchronizer, registers, depth_min, depth_max, f"{float(early):.3f}", f"{float(late):.3f}",
                     f"{float(recovery):.3f}" if recovery else "", f"{float(removal):.3f}" if removal else ""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-parasitics", help="folder of the top's SPEF files, one per corner; none for a placed top")
    parser.add_argument("--placed", action="store_true", help="the top has no clock tree and no parasitics yet")
    parser.add_argument("--chan-netlist", required=True)
    parser.add_argument("--chan-parasitics", required=True, help="folder of the partition's SPEF files")
    parser.add_argument("--budgets", default="constraints/ddc_chan.{mode}.sdc",
                        help="the partition's constraints of each mode, {mode} standing for its name")
    parser.add_argument("--work", required=True)
    parser.add_argument("--modes", nargs="+", default=MODES)
    parser.add_argument("--corners", nargs="+", default=list(CORNERS))
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    tally = Tally()
    root = Path.cwd()

    # inputs
    needed = [args.top_netlist, args.chan_netlist] + [args.budgets.format(mode=mode) for mode in args.modes]
    needed += [f"constraints/ddc_top.{mode}.sdc" for mode in args.modes]
    needed += [f"{args.chan_parasitics}/{CORNERS[corner]}.spef" for corner in args.corners]
    if args.placed:
        print(f"the top has no sign-off parasitics: its placed netlist {args.top_netlist} is timed with ideal clocks "
              "and without them, so this run cannot pass")
        tally.item(False, "top parasitics: none, placed netlist timed")
    else:
        needed += [f"{args.top_parasitics}/{CORNERS[corner]}.spef" for corner in args.corners]
    missing = [name for name in needed if not Path(name).is_file()]
    for name in missing:
        tally.item(False, f"input {name} is missing")
    if missing:
        print(f"{tally.passed} passed, {tally.failed} failed")
        sys.exit(1)
    print(f"top netlist {args.top_netlist}" + ("" if args.placed else f", parasitics {args.top_parasitics}"))
    print(f"partition netlist {args.chan_netlist}, parasitics {args.chan_parasitics}, read under each instance's path")

    # the partition's budgets of each mode as numbers
    budgets = {}
    for mode in args.modes:
        source = args.budgets.format(mode=mode)
        budget_sdc = work / f"ddc_chan_budgets_{mode}.sdc"
        environment = dict(os.environ, BUDGET_NETLIST=str(root / args.chan_netlist), BUDGET_SDC=str(root / source),
                           BUDGET_OUT=str(budget_sdc))
        status = subprocess.run(["tools/timer.sh", "scripts/partition_budgets.tcl", str(work / f"budgets_{mode}.log")],
                                env=environment).returncode
        if status != 0 or not budget_sdc.is_file():
            tally.item(False, f"partition budgets of {mode} mode not read, see {work / f'budgets_{mode}.log'}")
            continue
        try:
            budgets[mode] = read_budgets(budget_sdc)
        except ValueError as error:
            tally.item(False, str(error))
            continue
        clocks, groups, constants = budgets[mode]
        print(f"{mode}: {sum(len(ports) for ports in groups.values())} partition port budgets in {len(groups)} groups "
              f"from {source}" + (f", constant: {' '.join(sorted(constants))}" if constants else ""))
    margins = []
    resets = []

    # each mode at each corner in a session of its own
    for mode in args.modes:
        for corner in args.corners:
            run = f"{mode}_{corner}"
            environment = dict(os.environ, FLAT_CORNER=corner, FLAT_OUT=str(work / run),
                               FLAT_TOP_NETLIST=str(root / args.top_netlist), FLAT_CHAN_NETLIST=str(root / args.chan_netlist),
                               FLAT_TOP_SPEF="" if args.placed else str(root / args.top_parasitics / f"{CORNERS[corner]}.spef"),
                               FLAT_CHAN_SPEF=str(root / args.chan_parasitics / f"{CORNERS[corner]}.spef"),
                               FLAT_TREE="0" if args.placed else "1", FLAT_SDC=str(root / f"constraints/ddc_top.{mode}.sdc"))
            log = work / f"{run}.log"
            status = subprocess.run(["tools/timer.sh", "scripts/flat_timing.tcl", str(log)], env=environment).returncode
            table = work / f"{run}.tsv"
            if status != 0 or not (work / f"{run}.hold_path.rpt").is_file():
                errors = [line for line in log.read_text().splitlines() if "rror" in line][:5] if log.exists() else []
                tally.item(False, f"{run}: timing run failed, log {log}: {' '.join(errors)}")
                continue
            results = read_results(table)
            print(f"{run}: log {log}")
            for check in ("setup", "hold"):
                slack = results.get(check, "")
                try:
                    value = float(slack)
                except ValueError:
                    tally.item(False, f"{run} {check}: no worst slack reported ({slack})")
                    continue
                # a slack that rounds to zero still fails when its sign is negative
                tally.item(value >= 0 and not slack.startswith("-"), f"{run} {check}: worst slack {slack} ns, total negative {results.get(check + '_tns')} ns"
                           + worst_path(work / f"{run}.{check}_path.rpt"))

            loaded = [name for name, loads in results["unannotated"] if loads > 0]
            unloaded = len(results["unannotated"]) - len(loaded)
            tally.item(not loaded, f"{run} parasitics: {len(loaded)} loaded drivers unannotated"
                       + (f", such as {', '.join(loaded[:3])}" if loaded else "")
                       + (f" ({unloaded} unloaded left out)" if unloaded else ""))

            blocks = results["blocks"].split(",")
            for check in ("setup", "hold"):
                print(f"  worst {check} paths through the partition pins ({run}.boundary_{check}.rpt):")
                for kind, line in boundary_paths(work / f"{run}.boundary_{check}.rpt", blocks):
                    print(f"    {kind}: {line}")

            report_resets(tally, run, results, resets)

            if mode in budgets:
                clocks, groups, constants = budgets[mode]
                check_budgets(tally, mode, corner, results, clocks, groups, constants, margins)

    print("budgets: inputs are the arrival at the partition's first cells behind each pin, outputs the required time at "
          "the partition's port driver, both against the mean clock arrival at that instance's registers and without "
          "the driver that the partition's constraints assume, so they read a little pessimistic (used max / used min)")
    write_table(work / "budgets.tsv", margins)
    print(f"worst margin of each instance per port group: {work / 'budgets.tsv'}")
    with open(work / "resets.tsv", "w") as out:
        out.write("run\treset\tregisters\tleast depth\tgreatest depth\tearliest release (ns)\tlatest release (ns)"
                  "\trecovery slack (ns)\tremoval slack (ns)\n")
        for row in resets:
            out.write("\t".join(row) + "\n")
    print(f"reset trees of each run: {work / 'resets.tsv'}")
    print("not run: the typical corner and crosstalk")
    print(f"{tally.passed} passed, {tally.failed} failed")
    sys.exit(1 if tally.failed else 0)


if __name__ == "__main__":
    main()
