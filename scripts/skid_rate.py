#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HITS = [1, 2, 4, 8]
JITTER = [0, 1, 2, 4, 8, 16]

SUMMARY = re.compile(r"^SKID depth (\d+) hits (\d+) jitter (\d+) seed (\d+) cycles (\d+) dropped (\d+) "
                     r"drop_cycles (\d+) largest (\d+) ge\d+ (\d+) ge\d+ (\d+) behind (\d+) ninth (\d+) "
                     r"offgrid (\d+) notready (\d+) restarts (\d+) posq (\d+)", re.M)


def run(bench, logs, hits, jitter, seed, cycles):
    log = logs / f"h{hits}_j{jitter}_s{seed}.log"
    start = time.time()
    with open(log, "w") as out:
        subprocess.run([str(bench), f"+hits={hits}", f"+jitter={jitter}", f"+seed={seed}", f"+cycles={cycles}"],
                       stdout=out, stderr=subprocess.STDOUT, check=False)
    match = SUMMARY.search(log.read_text())
    if not match:
        sys.exit(f"skid_rate: no summary in {log}")
    names = ["depth", "hits", "jitter", "seed", "cycles", "dropped", "drop_cycles", "largest", "near", "full",
             "behind", "ninth", "offgrid", "notready", "restarts", "posq"]
    result = dict(zip(names, (int(value) for value in match.groups())))
    result["seconds"] = time.time() - start
    return result


def main():
    parser = argparse.ArgumentParser(description="Skid buffer occupancy and losses of the bins unit over a steady "
                                     "scan, per hit rate and jitter, from runs of skid_rate_tb split over seeds.")
    parser.add_argument("bench", type=Path, help="the built Vskid_rate_tb")
    parser.add_argument("--out-dir", type=Path, required=True, help="folder of the table and the run logs")
    parser.add_argument("--jobs", type=int, default=6)
    parser.add_argument("--chunk", type=int, default=2_000_000, help="cycles of one run")
    parser.add_argument("--long", type=int, default=10_000_000, help="cycles of a row with jitter of 2 or more")
    parser.add_argument("--short", type=int, default=2_000_000, help="cycles of a row with jitter below 2")
    parser.add_argument("--hits", type=int, nargs="+", default=HITS)
    parser.add_argument("--jitter", type=int, nargs="+", default=JITTER)
    parser.add_argument("--name", default="table", help="stem of the table file, followed by _depthN.txt")
    args = parser.parse_args()

    logs = args.out_dir / f"{args.name}_{args.bench.parent.name}_logs"
    logs.mkdir(parents=True, exist_ok=True)

    # every row is split into runs of at most one chunk, seeds counted from 1
    jobs = []
    for hits in args.hits:
        for jitter in args.jitter:
            total = args.long if jitter >= 2 else args.short
            seed = 1
            while total > 0:
                cycles = min(total, args.chunk)
                jobs.append((hits, jitter, seed, cycles))
                total -= cycles
                seed += 1

    start = time.time()
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda job: run(args.bench, logs, *job), jobs))
    wall = time.time() - start

    depth = results[0]["depth"]
    rows = []
    for hits in args.hits:
        for jitter in args.jitter:
            runs = [r for r in results if r["hits"] == hits and r["jitter"] == jitter]
            cycles = sum(r["cycles"] for r in runs)
            sums = {key: sum(r[key] for r in runs)
                    for key in ["near", "full", "dropped", "drop_cycles", "ninth", "behind", "offgrid", "notready",
                                "posq"]}
            restarts = max(r["restarts"] for r in runs)
            rows.append([str(hits), str(jitter), str(cycles), str(len(runs)), str(max(r["largest"] for r in runs)),
                         f"{sums['near'] / cycles:.3e}", f"{sums['full'] / cycles:.3e}", str(sums["dropped"]),
                         str(sums["drop_cycles"]), f"{sums['drop_cycles'] / cycles * 1e6:.3f}", str(sums["ninth"]),
                         str(sums["behind"]), str(sums["offgrid"] + sums["notready"] + sums["posq"]), str(restarts)])

    header = ["hits", "jitter", "cycles", "seeds", "largest", f"share_ge{depth - 1}", f"share_ge{depth}", "dropped",
              "drop_cycles", "drop_cycles_per_million", "ninth", "behind", "other", "restarts"]
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    lines = ["  ".join(cell.rjust(width) for cell, width in zip(row, widths)) for row in [header] + rows]
    total = sum(r["cycles"] for r in results)
    lines.append("")
    speed = total / sum(r["seconds"] for r in results)
    lines.append(f"depth {depth}, {len(jobs)} runs of at most {args.chunk} cycles, {total} cycles in {wall:.0f} s "
                 f"on {args.jobs} jobs, {speed:.0f} cycles per second per run")
    table = args.out_dir / f"{args.name}_depth{depth}.txt"
    table.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"written {table}")


if __name__ == "__main__":
    main()
