#!/usr/bin/env python3
"""Hold buffers by endpoint class, from the tables that report_hold.tcl writes for each corner and mode."""

import argparse
import collections
import csv
import statistics
import sys

RUNS = [f"{corner}_{mode}" for mode in ("func", "shift") for corner in ("ff", "tt", "ss")]


def read(path):
    rows = {}
    with open(path) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            if row["slack_ps"].startswith(">"):
                row["slack"] = None
            else:
                row["slack"] = float(row["slack_ps"])
                row["without"] = float(row["slack_without_ps"])
            rows[row["endpoint"]] = row
    if not rows:
        sys.exit(f"{path}: no endpoints")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with hold_CORNER_MODE.tsv for ff, tt, ss and func, shift")
    args = parser.parse_args()
    tables = {run: read(f"{args.folder}/hold_{run}.tsv") for run in RUNS}
    reference = tables["ff_func"]
    by_class = collections.defaultdict(list)
    for endpoint, row in reference.items():
        by_class[row["class"]].append(endpoint)

    print(f"{'class':22} {'endpoints':>9} {'chained':>7} {'FF slack':>8} {'without':>8} {'skew':>6} {'crpr':>6}  needed at")
    for name in sorted(by_class):
        endpoints = by_class[name]
        buffers = sum(int(reference[e]["buffers"]) for e in endpoints)
        timed = [reference[e] for e in endpoints if reference[e]["slack"] is not None]
        slack = statistics.median(r["slack"] for r in timed) if timed else float("nan")
        without = statistics.median(r["without"] for r in timed) if timed else float("nan")
        skews = [float(r["capture_latency_ps"]) - float(r["launch_latency_ps"]) for r in timed if r["launch_latency_ps"]]
        skew = statistics.median(skews) if skews else float("nan")
        crpr = statistics.median(float(r["crpr_ps"]) for r in timed) if timed else float("nan")
        needed = collections.Counter()
        for endpoint in endpoints:
            runs = [run for run in RUNS
                    if tables[run].get(endpoint, {}).get("slack") is not None and tables[run][endpoint]["without"] < 0]
            needed[" ".join(runs) if runs else "none"] += 1
        print(f"{name:22} {len(endpoints):9} {buffers:7} {slack:8.1f} {without:8.1f} {skew:6.1f} {crpr:6.1f}  "
              + "; ".join(f"{key}: {count}" for key, count in needed.most_common()))


if __name__ == "__main__":
    main()
