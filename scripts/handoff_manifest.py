#!/usr/bin/env python3
import argparse
import hashlib
import json
import subprocess
import sys
from pathlib import Path

KINDS = {"GDS", "LEF", "Liberty", "netlist", "SPEF", "SDC", "masks"}
COLUMNS = ["file", "level", "corner or mode", "kind", "bytes", "sha256", "commit", "sign-off run", "verdict"]


class ManifestError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as data:
        for block in iter(lambda: data.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_listing(path):
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            raise ManifestError(f"{path}:{number}: expected 5 tab-separated fields, found {len(fields)}")
        name, level, corner, kind, origin = fields
        if kind not in KINDS:
            raise ManifestError(f"{path}:{number}: unknown kind {kind}")
        if origin not in ("layout", "repository") and not origin.startswith("signoff "):
            raise ManifestError(f"{path}:{number}: unknown origin {origin}")
        rows.append({"file": name, "level": level, "corner": corner, "kind": kind, "origin": origin})
    if not rows:
        raise ManifestError(f"{path}: no files listed")
    return rows


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True, check=True)
    except (OSError, subprocess.CalledProcessError) as error:
        raise ManifestError(f"cannot read the commit: {error}")
    changed = len(status.stdout.splitlines())
    return head.stdout.strip(), "clean" if changed == 0 else f"modified ({changed} paths)"


class SignoffRun:
    def __init__(self, folder):
        self.folder = Path(folder)
        report = self.folder / "report.json"
        log = self.folder / "signoff.log"
        try:
            self.report = json.loads(report.read_text())
        except (OSError, ValueError) as error:
            raise ManifestError(f"sign-off run {folder}: cannot read report.json ({error})")
        lines = log.read_text().splitlines() if log.is_file() else []
        if lines and lines[-1].startswith("SIGNOFF "):
            self.verdict = lines[-1].strip()
        elif self.report.get("verdict"):
            self.verdict = f"verdict {self.report['verdict']} (report.json)"
        else:
            raise ManifestError(f"sign-off run {folder}: no verdict in signoff.log or report.json")
        self.inputs = set((self.report.get("inputs") or {}).values())


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="the hand-off folder")
parser.add_argument("--files", required=True, help="listing of the expected files")
parser.add_argument("--signoff", action="append", default=[], help="LEVEL=FOLDER of the level's sign-off run")
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

failures = []
try:
    listing = read_listing(args.files)
    head, tree = commit()
except (OSError, ManifestError) as error:
    sys.exit(f"FAIL {error}")

runs = {}
unreadable = set()
read = {}
for item in args.signoff:
    level, _, folder = item.partition("=")
    if folder not in read:
        try:
            read[folder] = SignoffRun(folder)
        except ManifestError as error:
            read[folder] = None
            failures.append(str(error))
    if read[folder] is None:
        unreadable.add(level)
    else:
        runs[level] = read[folder]

folder = Path(args.folder)
rows = []
for entry in listing:
    path = folder / entry["file"]
    if not path.is_file():
        failures.append(f"{path}: missing")
        continue
    size = path.stat().st_size
    if size == 0:
        failures.append(f"{path}: empty")
        continue
    digest = sha256(path)
    run = runs.get(entry["level"])
    source, verdict = "-", "-"
    if entry["origin"].startswith("signoff "):
        if run is None:
            if entry["level"] not in unreadable:
                failures.append(f"{path}: copied from the sign-off run of {entry['level']}, which was not given")
            continue
        origin = run.folder / entry["origin"].split(" ", 1)[1]
        if not origin.is_file() or sha256(origin) != digest:
            failures.append(f"{path}: not the same as {origin}")
            continue
        source, verdict = f"copied from {origin}", run.verdict
    elif run is not None and digest in run.inputs:
        source, verdict = f"read by {run.folder}", run.verdict
    elif run is not None:
        source = f"not read by {run.folder}"
    rows.append([entry["file"], entry["level"], entry["corner"], entry["kind"], str(size), digest,
                 f"{head} {tree}", source, verdict])

# the grade: every level's sign-off run must give the same core clock period
periods = {}
for level, run in sorted(runs.items()):
    period = (run.report.get("figures") or {}).get("period_ns")
    if period is None:
        failures.append(f"sign-off run of {level}: no period_ns, so the grade is not known")
    else:
        periods[level] = float(period)
if len(set(periods.values())) > 1:
    failures.append(f"the sign-off runs give different core clock periods: {periods}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    sys.exit(1)

listed = {entry["file"] for entry in listing} | {Path(args.output).name}
others = sorted(path.name for path in folder.iterdir() if path.name not in listed)
with open(args.output, "w") as manifest:
    manifest.write(f"# generated by scripts/handoff_manifest.py from {args.files}\n")
    manifest.write(f"# commit {head}, tree {tree}\n")
    period = next(iter(periods.values()))
    manifest.write(f"# grade: {1000.0 / period:.0f} MHz, core clock period {period:g} ns\n")
    for level, run in sorted(runs.items()):
        manifest.write(f"# sign-off run of {level}: {run.folder}, {run.verdict}\n")
    manifest.write("\t".join(COLUMNS) + "\n")
    for row in rows:
        manifest.write("\t".join(row) + "\n")
print(f"{args.output}: {len(rows)} files, commit {head}, tree {tree}")
if others:
    print(f"not listed: {' '.join(others)}")
