#!/usr/bin/env python3
"""Hold buffers by endpoint class, from the tables that report_hold.tcl writes for each corner and mode.

With --margin, also the buffers that flow/hold_prune.tcl's rule could take away: a chain loses its first k
buffers, from the driver's end, for as long as every endpoint keeps the margin at every corner in both modes."""

import argparse
import collections
import csv
import statistics
import sys

CORNERS = ("ff", "tt", "ss")
MODES = ("func", "shift")
RUNS = [f"{corner}_{mode}" for mode in MODES for corner in CORNERS]
COLUMNS = ["endpoint", "class", "clocks", "buffers", "slack_ps", "chain_ps", "slack_without_ps", "launch_latency_ps",
           "capture_latency_ps", "crpr_ps", "hold_time_ps", "source", "chain_kind", "chain", "worst_slack_ps",
           "same_clock", "arrivals_ps"]
KINDS = ("free", "branch", "lockup", "port", "logic", "port_fed")


class TableError(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise TableError(f"{where}: '{text}' is not a number") from None


def read(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from None
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            raise TableError(f"{path}: header is not report_hold.tcl's")
        for line, fields in enumerate(reader, 2):
            where = f"{path}:{line}"
            if len(fields) != len(COLUMNS):
                raise TableError(f"{where}: {len(fields)} fields, not {len(COLUMNS)}")
            row = dict(zip(COLUMNS, fields))
            chain = row["chain"].split(",") if row["chain"] else []
            if row["chain_kind"] not in KINDS or len(chain) != int(number(row["buffers"], where)):
                raise TableError(f"{where}: chain kind '{row['chain_kind']}' or chain '{row['chain']}' unreadable")
            row["chain"] = tuple(chain)
            if row["slack_ps"].startswith(">"):
                row["slack"] = None
            else:
                row["slack"] = number(row["slack_ps"], where)
                row["without"] = number(row["slack_without_ps"], where)
            if row["chain_kind"] == "free":
                if row["worst_slack_ps"] == "unconstrained":
                    row["worst"] = None
                else:
                    row["worst"] = number(row["worst_slack_ps"], where)
                    if row["same_clock"] not in ("0", "1"):
                        raise TableError(f"{where}: same_clock '{row['same_clock']}'")
                    row["arrivals"] = [number(value, where) for value in row["arrivals_ps"].split(",")]
                    if len(row["arrivals"]) != len(chain) + 1:
                        raise TableError(f"{where}: {len(row['arrivals'])} arrivals for {len(chain)} buffers")
            if row["endpoint"] in rows:
                raise TableError(f"{where}: endpoint {row['endpoint']} listed twice")
            rows[row["endpoint"]] = row
    if not rows:
        raise TableError(f"{path}: no endpoints")
    return rows


def read_all(folder):
    tables = {run: read(f"{folder}/hold_{run}.tsv") for run in RUNS}
    reference = tables[RUNS[0]]
    for run, table in tables.items():
        for endpoint in reference.keys() ^ table.keys():
            where = RUNS[0] if endpoint in reference else run
            raise TableError(f"endpoint {endpoint} is in hold_{where}.tsv only, of {RUNS[0]} and {run}")
        for endpoint, row in table.items():
            first = reference[endpoint]
            if (row["class"], row["chain_kind"], row["chain"]) != (first["class"], first["chain_kind"], first["chain"]):
                raise TableError(f"endpoint {endpoint}: class or chain differs between {RUNS[0]} and {run}")
    return tables


def class_table(tables):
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


# CHAINS
def chains_of(tables):
    """Endpoints by chain, and each buffer's class (or mixed) and the chain kinds it lies on."""
    chains = collections.defaultdict(list)
    classes = collections.defaultdict(set)
    kinds = collections.defaultdict(set)
    for endpoint, row in tables[RUNS[0]].items():
        chains[row["chain"]].append(endpoint)
        for buffer in row["chain"]:
            classes[buffer].add(row["class"])
            kinds[buffer].add(row["chain_kind"])
    buffer_class = {buffer: names.pop() if len(names) == 1 else "mixed" for buffer, names in classes.items()}
    return chains, buffer_class, kinds


def fit(tables, run, chain, endpoints, margin):
    """How many buffers the chain can lose from its driver's end at one corner and mode, or None with no hold check."""
    rows = [tables[run][endpoint] for endpoint in endpoints if tables[run][endpoint]["worst"] is not None]
    if not rows:
        return None
    best = 0
    for count in range(1, len(chain) + 1):
        if any(row["worst"] - (row["arrivals"][count] - row["arrivals"][0]) < margin for row in rows):
            break
        best = count
    return best


def makers(runs):
    corners = {mode: [corner for corner in CORNERS if f"{corner}_{mode}" in runs] for mode in MODES}
    if corners["func"] == corners["shift"]:
        return ",".join(corners["func"]).upper() + " both modes"
    return "; ".join(",".join(corners[mode]).upper() + f" {mode}" for mode in MODES if corners[mode])


def need(tables, margin):
    """Each buffer's verdict: 'removable', or why it stays (a rule, or the corners and modes short of the margin)."""
    chains, buffer_class, kinds = chains_of(tables)
    verdict = {}
    for buffer, on in kinds.items():
        if on != {"free"}:
            verdict[buffer] = "rule: " + next(kind for kind in KINDS if kind in on and kind != "free")
    for chain, endpoints in chains.items():
        if any(buffer in verdict for buffer in chain):
            continue
        rows = [tables[run][endpoint] for run in RUNS for endpoint in endpoints]
        if all(row["worst"] is None for row in rows):
            verdict.update((buffer, "rule: unconstrained") for buffer in chain)
            continue
        if any(row["worst"] is not None and row["same_clock"] == "0" for row in rows):
            verdict.update((buffer, "rule: clocks") for buffer in chain)
            continue
        fits = {run: fit(tables, run, chain, endpoints, margin) for run in RUNS}
        fits = {run: count for run, count in fits.items() if count is not None}
        best = min(fits.values())
        limit = makers([run for run, count in fits.items() if count == best])
        for position, buffer in enumerate(chain):
            verdict[buffer] = "removable" if position < best else "margin: " + limit
    return verdict, buffer_class


def need_table(tables, margin, stages):
    verdict, buffer_class = need(tables, margin)
    removable = sum(1 for text in verdict.values() if text == "removable")
    print(f"hold buffers {len(verdict)}, not needed at {margin} ps: {removable}, needed: {len(verdict) - removable}")
    print()
    print(f"{'class':22} {'buffers':>7} {'needed':>7} {'not':>7}  needed for")
    for name in sorted(set(buffer_class.values())):
        mine = [text for buffer, text in verdict.items() if buffer_class[buffer] == name]
        reasons = collections.Counter(text for text in mine if text != "removable")
        kept = sum(reasons.values())
        print(f"{name:22} {len(mine):7} {kept:7} {len(mine) - kept:7}  "
              + "; ".join(f"{key} {count}" for key, count in sorted(reasons.items(), key=lambda item: -item[1])))
    if stages is None:
        return
    print()
    names = sorted(set(stages.values()))
    print(f"{'class':22} " + " ".join(f"{stage + ' (not needed)':>26}" for stage in names))
    for name in sorted(set(buffer_class.values())) + ["total"]:
        cells = []
        for stage in names:
            mine = [text for buffer, text in verdict.items()
                    if stages[buffer] == stage and name in ("total", buffer_class[buffer])]
            cells.append(f"{len(mine)} ({sum(1 for text in mine if text == 'removable')})")
        print(f"{name:22} " + " ".join(f"{cell:>26}" for cell in cells))


def read_stages(path, buffers):
    stages = {}
    try:
        with open(path) as handle:
            for line, text in enumerate(handle, 1):
                fields = text.rstrip("\n").split("\t")
                if len(fields) != 2:
                    raise TableError(f"{path}:{line}: not a buffer and a stage")
                stages[fields[0]] = fields[1]
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}") from None
    if stages.keys() != buffers:
        raise TableError(f"{path}: {len(stages.keys() ^ buffers)} buffers differ from the tables'")
    return stages


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", help="folder with hold_CORNER_MODE.tsv for ff, tt, ss and func, shift")
    parser.add_argument("--margin", type=float, help="hold slack in ps that every endpoint keeps without the buffers")
    parser.add_argument("--stages", help="buffer name and the flow stage that added it, a tab between, one a line")
    args = parser.parse_args()
    try:
        tables = read_all(args.folder)
        if args.margin is None:
            class_table(tables)
            return
        buffers = {buffer for row in tables[RUNS[0]].values() for buffer in row["chain"]}
        stages = read_stages(args.stages, buffers) if args.stages else None
        need_table(tables, args.margin, stages)
    except TableError as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
