#!/usr/bin/env python3
"""Four-state simulation from X: every reset asserted and released, clocks running, inputs at 0,
and the control outputs must stay known for the rest of the run."""
import argparse
import json
import re
import subprocess
import sys
from pathlib import Path

BENCHES = {"chan": ("ddc_chan", "chan_xcheck_tb"), "top": ("ddc_top", "top_xcheck_tb")}
# scan_out is a test output: in functional mode it shows the last flop of its chain, which may be a
# datapath register with no reset, so it is not watched here; the scan shift check covers it
WATCHED = {"chan": ["flag_valid", "cfg_ready", "ring_out"], "top": ["evt_valid", "ring_out"]}


# a copy of one RTL file without the reset value of one register
def drop_reset(source, register, folder):
    lines = Path(source).read_text().splitlines(keepends=True)
    pattern = re.compile(rf"^\s*{re.escape(register)}\s*<=")
    for index, line in enumerate(lines):
        before = "".join(lines[max(0, index - 3):index])
        if pattern.match(line) and re.search(r"if\s*\(\s*!\s*\w*rst_n\s*\)", before):
            removed = line.strip()
            lines[index] = "\n"
            copy = Path(folder) / Path(source).name
            copy.write_text("".join(lines))
            return str(copy), removed
    raise ValueError(f"{source}: no reset assignment of {register}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", choices=["chan-rtl", "chan-netlist", "top-rtl", "top-netlist", "top-layout"])
    parser.add_argument("--chan-netlist", help="the partition's netlist, also linked into the top's netlist")
    parser.add_argument("--top-netlist", help="the top's synthesized netlist")
    parser.add_argument("--top-layout", help="the top's placed or routed netlist, with its scan chains")
    parser.add_argument("--drop-reset", metavar="FILE:REGISTER", help="simulate the RTL with this register's reset removed")
    parser.add_argument("--top-design", default="ddc_top", help="design file of the top's RTL, designs/NAME.json")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    changed = {}
    if args.drop_reset:
        source, register = args.drop_reset.split(":")
        try:
            copy, removed = drop_reset(source, register, work)
        except (OSError, ValueError) as error:
            print(f"not run: {error}")
            print("0 passed, 1 failed")
            sys.exit(1)
        changed[source] = copy
        print(f"RTL copy {copy}: '{removed}' removed from the reset branch")

    for run in args.runs:
        level, kind = run.split("-")
        design, bench = BENCHES[level]
        if kind == "rtl":
            design = args.top_design if level == "top" else design
            files = [changed.get(name, name) for name in json.loads(Path(f"designs/{design}.json").read_text())["files"]]
            source = f"RTL of {design}" + (" with the changed copy" if changed else "")
        else:
            files = [args.chan_netlist] + {"chan": [], "top": [args.top_netlist], "layout": [args.top_layout]}[
                "layout" if kind == "layout" else level]
            source = " linked with ".join(reversed(files))
        missing = [name for name in files if not name or not Path(name).is_file()]
        if missing:
            print(f"FAIL {run}: not run, missing {missing}")
            failed += 1
            continue

        log = work / f"{run}.log"
        status = subprocess.run(["tools/simulate.sh", str(log), bench, *files,
                                 "tests/own/unknown_watch.sv", f"tests/own/{bench}.sv"]).returncode
        text = log.read_text() if log.exists() else ""
        print(f"{run}: {source}, log {log}, exit {status}")
        verdicts = dict((name, (word, line)) for word, name, line in
                        re.findall(r"^XCHECK (PASS|FAIL) (\w+): (.*)$", text, re.M))
        for name in WATCHED[level]:
            word, line = verdicts.get(name, ("FAIL", "no verdict from the simulation"))
            print(f"{word} {run} {name}: {line}")
            passed += word == "PASS"
            failed += word != "PASS"
        if status != 0 or "XCHECK DONE" not in text:
            print(f"FAIL {run}: simulation did not finish")
            print("\n".join(text.splitlines()[-10:]))
            failed += 1

    print("not checked: outputs under traffic, data outputs (flag_* other than flag_valid, evt_data), "
          "reset of one domain alone (the testbench covers it)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
