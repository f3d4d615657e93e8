#!/usr/bin/env python3
"""Antenna check of a GDS with the kit's KLayout antenna deck, in a stricter reading.

The kit's deck counts a gate as protected when a diode is anywhere on its net, even if only a higher metal
joins the diode; then the lower metals' area stays unjudged while the wafer is processed up to that metal.
The stricter reading counts a diode only once the layers so far join it to the gate: for each metal and via
the gate's ratio is zero when a diode is joined by then, and its area ratio otherwise, and every gate is
judged against the limit without a protection diode. The copy of the deck is made at run time from the
kit's deck under $PDK_ROOT and kept in the work folder only.

Passes when the deck ends and its report holds no marker; prints the markers by rule otherwise. A missing
deck, a change of the deck that the rewrite does not match, a failed run or a missing report fails.

    antenna_strict.py GDS TOPCELL --work DIR [--threads N] [--stock]
"""
import argparse
import os
import subprocess
import sys
import xml.etree.ElementTree as ET
from collections import Counter

# (text in the kit's deck, its replacement); each must occur exactly once
REWRITES = [
    # the per-layer ratio is zero where a diode is joined by this layer, the area ratio otherwise
    ("{ var => eval(layer.to_s) },", '{ "d" => diode, var => eval(layer.to_s) },'),
    ("\"put('#{ratio_name}', area(#{var}) / area)\"",
     "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\""),
    # every gate is judged against the limit without a diode
    ("\"put('has_diode', area(d) > 0.16 ? 1 : 0)\"", "\"put('has_diode', 0)\""),
]


def fail(message):
    print(f"FAIL antenna-strict: {message}")
    sys.exit(1)


def make_deck(kit_dir, work, stock):
    source = os.path.join(kit_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"no antenna deck at {source}")
    text = open(source).read()
    # the copy lives elsewhere, so its helper files are found in the kit's folder
    anchor = "script_dir = File.expand_path(File.dirname(__FILE__))"
    if text.count(anchor) != 1:
        fail("the deck's script folder line was not found once")
    text = text.replace(anchor, f"script_dir = {kit_dir!r}")
    if not stock:
        for old, new in REWRITES:
            if text.count(old) != 1:
                fail(f"the deck holds {text.count(old)} copies of {old!r}, one expected")
            text = text.replace(old, new)
    deck = os.path.join(work, "antenna_stock.drc" if stock else "antenna_strict.drc")
    with open(deck, "w") as out:
        out.write(text)
    return deck


def markers(report):
    if not os.path.isfile(report):
        fail(f"the deck wrote no report ({report})")
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail(f"the report {report} has no item list")
    return Counter(item.find("category").text.strip("'") for item in items)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("topcell")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--stock", action="store_true", help="the kit's deck as it stands, for comparison")
    args = parser.parse_args()

    kit_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    if not os.path.isfile(args.gds):
        fail(f"no layout {args.gds}")
    os.makedirs(args.work, exist_ok=True)
    deck = make_deck(kit_dir, args.work, args.stock)
    report = os.path.abspath(os.path.join(args.work, f"{args.topcell}.lyrdb"))
    if os.path.exists(report):
        os.remove(report)
    log = os.path.join(args.work, f"{args.topcell}.log")
    with open(log, "w") as out:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(args.gds)}",
                              "-rd", f"topcell={args.topcell}", "-rd", f"report={report}",
                              "-rd", f"threads={args.threads}"], stdout=out, stderr=subprocess.STDOUT)
    if run.returncode != 0:
        fail(f"the deck stopped with status {run.returncode} (log {log})")
    found = markers(report)
    deck_name = "the kit's deck" if args.stock else "the stricter reading"
    total = sum(found.values())
    for rule, count in sorted(found.items()):
        print(f"  {rule}: {count}")
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"{verdict} antenna-strict {args.topcell}: {total} markers ({deck_name}, {args.gds})")
    sys.exit(0 if total == 0 else 1)


if __name__ == "__main__":
    main()
