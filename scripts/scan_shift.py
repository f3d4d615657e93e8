#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist in the simulator and checks the
length of each chain against the stitching record and the pattern at its output."""
import argparse
import re
import subprocess
import sys
from pathlib import Path

BENCHES = {"ddc_chan": "chan_scan_tb", "ddc_top": "top_scan_tb"}
RECORD = re.compile(r"^scan: scan_in\[(\d+)\] -> scan_out\[(\d+)\], (\d+) flops on (\w+)(?:: (.*))?$", re.M)
PART = re.compile(r"^(\S+) chain (\d+) \((\d+)\)$")


def stitched(record):
    chains = {}
    for scan_in, scan_out, flops, clock, parts in RECORD.findall(Path(record).read_text()):
        if scan_in != scan_out:
            raise ValueError(f"{record}: chain from scan_in[{scan_in}] ends at scan_out[{scan_out}]")
        chains[int(scan_in)] = (int(flops), parts)
    return chains


# Each chain's length is the one that its stitching record states. At the top, a chain that runs through partition
# chains first names them with their lengths, which must be those of the partition's own record.
def expected_lengths(level, record, partition_record):
    chains = stitched(record)
    wanted = [0, 1] if level == "ddc_chan" else list(range(8))
    if sorted(chains) != wanted:
        raise ValueError(f"{record}: chains {sorted(chains)} stitched, {wanted} wanted")
    if level == "ddc_top":
        partition = {chain: flops for chain, (flops, _) in stitched(partition_record).items()}
        for chain, (flops, parts) in chains.items():
            if not parts:
                continue
            pieces = parts.split(", then ")
            top = re.fullmatch(r"(\d+) of the top", pieces[-1])
            total = int(top[1]) if top else 0
            for part in pieces[:-1] if top else pieces:
                found = PART.match(part)
                if not found:
                    raise ValueError(f"{record}: chain {chain} names an unknown part '{part}'")
                if partition.get(int(found[2])) != int(found[3]):
                    raise ValueError(f"{record}: chain {chain} counts {found[3]} flops in {found[1]} chain {found[2]}, "
                                     f"the partition's record {partition.get(int(found[2]))}")
                total += int(found[3])
            if total != flops:
                raise ValueError(f"{record}: chain {chain} states {flops} flops, its parts add up to {total}")
    return {chain: flops for chain, (flops, _) in sorted(chains.items())}


# the scratch netlist loses the chain input of one scan flop
def cut_chain(netlist, copy):
    text = Path(netlist).read_text()
    pins = list(re.finditer(r"\.SCD\(([^()]+)\)", text))
    if not pins:
        raise ValueError(f"{netlist} has no scan flop")
    pin = pins[len(pins) // 2]
    owner = re.findall(r"(sg13g2_sdf\w+)\s+(\S+)\s*\(", text[:pin.start()])[-1]
    Path(copy).write_text(text[:pin.start()] + ".SCD()" + text[pin.end():])
    return f"{owner[1]} ({owner[0]}) lost its chain input {pin[1].strip()}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(BENCHES))
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="layout log with the stitching lines")
    parser.add_argument("--partition-netlist", help="the partition's netlist, linked into each instance at the top")
    parser.add_argument("--partition-record", help="the partition's stitching record, for the top")
    parser.add_argument("--work", required=True)
    parser.add_argument("--cut", action="store_true", help="simulate a copy with one scan connection cut")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    inputs = [args.netlist, args.record]
    if args.level == "ddc_top":
        inputs += [args.partition_netlist, args.partition_record]
    missing = [name for name in inputs if not name or not Path(name).is_file()]
    if missing:
        print(f"not run: missing input {missing}")
        print("0 passed, 1 failed")
        sys.exit(1)

    try:
        lengths = expected_lengths(args.level, args.record, args.partition_record)
    except ValueError as error:
        print(f"not run: {error}")
        print("0 passed, 1 failed")
        sys.exit(1)

    netlist = args.netlist
    print(f"netlist {netlist}")
    if args.level == "ddc_top":
        print(f"partition netlist {args.partition_netlist}, linked into every ddc_chan instance")
        if Path(netlist).name.startswith("3_place"):
            print("the top is not routed yet: this is its placed netlist")
    if args.cut:
        netlist = str(work / "cut.v")
        print(f"scratch copy {netlist}: {cut_chain(args.netlist, netlist)}")
    print("expected lengths from the stitching record: "
          + ", ".join(f"chain {chain} {flops}" for chain, flops in lengths.items()))

    files = ([args.partition_netlist] if args.level == "ddc_top" else []) + [
        netlist, "tests/own/scan_shift.sv", f"tests/own/{BENCHES[args.level]}.sv"]
    plusargs = [f"+length{chain}={flops}" for chain, flops in lengths.items()] + [f"+seed={args.seed}"]
    log = work / "sim.log"
    status = subprocess.run(["tools/simulate.sh", str(log), BENCHES[args.level], *files, *plusargs]).returncode
    text = log.read_text() if log.exists() else ""
    print(f"simulation in shift mode (scan_en = scan_mode = 1), log {log}, exit {status}")

    verdicts = {int(chain): (word, line) for word, chain, line in
                re.findall(r"^SCAN (PASS|FAIL) chain (\d+): (.*)$", text, re.M)}
    passed = failed = 0
    for chain in lengths:
        word, line = verdicts.get(chain, ("FAIL", "no verdict from the simulation"))
        print(f"{word} chain {chain}: {line}")
        passed += word == "PASS"
        failed += word != "PASS"
    if status != 0 or "SCAN DONE" not in text:
        print("FAIL simulation did not finish:")
        print("\n".join(text.splitlines()[-10:]))
        failed += 1
    print("not checked: capture, clock gates' functional enables, chain timing (sign-off times shift mode)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
