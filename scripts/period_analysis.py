#!/usr/bin/env python3
"""Setup groups of a routed layout at a given period, from scripts/report_period.tcl's endpoint table and worst
paths: endpoints by start and end unit (count, count failing, worst slack), and for the worst path of each group
its cell and wire delay, the share of each threshold voltage among its cells, its hold buffers, the launch and
capture clock latency with the number of clock gates above each end, and the distance between its ends.

Prints reStructuredText tables. Stops on a line of a path report that it cannot read."""
import argparse
import re
import sys

VT = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}
LINE = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$")
TIME_ONLY = re.compile(r"^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+(\S.*)$")


def fail(message):
    print(f"FAIL period analysis: {message}")
    sys.exit(1)


def read_ends(path):
    ends = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "start_unit", "end_unit", "start", "end"]:
            fail(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                fail(f"{path}:{number}: {len(fields)} fields")
            ends.append((float(fields[0]), fields[1], fields[2], fields[3], fields[4]))
    return ends


def instance(pin):
    return pin.rsplit("/", 1)[0] if "/" in pin else ""


def read_paths(path):
    """Each group's worst path as a dict of its figures."""
    groups = {}
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        if not line.startswith("GROUP "):
            if line.strip():
                fail(f"{path}:{index + 1}: outside a group: {line!r}")
            index += 1
            continue
        key = line[len("GROUP "):]
        block = []
        index += 1
        while index < len(lines) and lines[index] != "END GROUP":
            block.append(lines[index])
            index += 1
        if index == len(lines):
            fail(f"{path}: group {key} has no end")
        index += 1
        groups[key] = parse_group(key, block)
    return groups


def parse_group(key, block):
    figures = {}
    start_at = end_at = None
    points = []   # (section, delay, time, pin, cell)
    section = "launch"
    start_name = end_name = None
    for line in block:
        if line.startswith("SLACK "):
            figures["slack"] = float(line.split()[1])
        elif line.startswith("START_AT "):
            start_at = [float(x) for x in line.split()[1:3]]
        elif line.startswith("END_AT "):
            end_at = [float(x) for x in line.split()[1:3]]
        elif line.startswith("Startpoint: "):
            start_name = line.split()[1]
        elif line.startswith("Endpoint: "):
            end_name = line.split()[1]
        elif "data arrival time" in line:
            section = "capture"
        elif "data required time" in line or "slack" in line:
            section = "done"
        elif "clock reconvergence pessimism" in line:
            figures["crpr"] = float(TIME_ONLY.match(line).group(1))
        elif section != "done":
            match = LINE.match(line)
            if match:
                points.append((section, float(match.group(1)), float(match.group(2)), match.group(4), match.group(5)))
            elif "input external delay" in line:
                points.append((section, float(TIME_ONLY.match(line).group(1)), float(TIME_ONLY.match(line).group(2)),
                               "(input external delay)", ""))
            elif re.match(r"^\s*(-?[\d.]+\s+){1,2}(clock|library|output external)", line) or not line.strip() \
                    or line.startswith(("Path ", " Delay", "---", "          (", "            (")):
                continue
            else:
                fail(f"group {key}: cannot read {line!r}")
    if start_name is None or end_name is None or start_at is None or end_at is None or "slack" not in figures:
        fail(f"group {key}: incomplete path report")
    launch = [p for p in points if p[0] == "launch"]
    capture = [p for p in points if p[0] == "capture"]
    # The data path begins at the start register's clock pin, or at the input delay of a port.
    start_index = None
    for number, point in enumerate(launch):
        if point[3] == "(input external delay)" or (instance(point[3]) == start_name and point[3].endswith("/CLK")):
            start_index = number
            break
    if start_index is None:
        fail(f"group {key}: no start of the data path")
    clock_part = launch[:start_index]
    data = launch[start_index + 1:]
    if launch[start_index][3] == "(input external delay)":
        # The reference register's clock pin, the last point of the launch clock, gives the launch latency.
        launch_latency = clock_part[-1][2] if clock_part else 0.0
        data_start = launch[start_index][2]
    else:
        launch_latency = launch[start_index][2]
        data_start = launch[start_index][2]
    cell_delay = wire_delay = 0.0
    cells = {}
    holds = set()
    for _, delay, _, pin, cell in data:
        name = pin.rsplit("/", 1)[-1] if "/" in pin else pin
        if "/" not in pin:
            wire_delay += delay            # a port's own wire
            continue
        if name in OUTPUT_PINS or cell.startswith("fakeram") and not name.startswith(("addr", "wd", "ce", "we")):
            cell_delay += delay
        else:
            wire_delay += delay
        inst = instance(pin)
        if inst not in (start_name, end_name):
            cells[inst] = cell
            if inst.startswith("hold"):
                holds.add(inst)
    arrival = data[-1][2] if data else data_start
    if abs(arrival - data_start - cell_delay - wire_delay) > 0.5 + 0.05 * len(data):
        fail(f"group {key}: delays do not add up")
    vt = {"LVT": 0, "RVT": 0, "SLVT": 0, "other": 0}
    for cell in cells.values():
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
        vt[VT[match.group(1)] if match else "other"] += 1
    if not capture:
        fail(f"group {key}: no capture clock")
    edge = capture[0][2] - capture[0][1] if capture else 0.0
    # The capture path's first line is the clock port; its edge time is the period.
    capture_latency = capture[-1][2]
    figures.update({
        "start": start_name, "end": end_name,
        "cell_ps": cell_delay, "wire_ps": wire_delay, "cells": len(cells), "vt": vt, "holds": len(holds),
        "launch_ps": launch_latency, "capture_ps": capture_latency,
        "launch_gates": sum(1 for p in clock_part if p[3].endswith("/GCLK")),
        "capture_gates": sum(1 for p in capture if p[3].endswith("/GCLK")),
        "distance_um": abs(start_at[0] - end_at[0]) + abs(start_at[1] - end_at[1]),
        "edge": edge,
        "crpr_ps": figures.get("crpr", 0.0),
    })
    return figures


def table(header, rows):
    widths = [max(len(str(x)) for x in column) for column in zip(header, *rows)]
    rule = " ".join("=" * w for w in widths)
    out = [rule, " ".join(str(h).ljust(w) for h, w in zip(header, widths)), rule]
    out += [" ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    out.append(rule)
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("ends")
    parser.add_argument("paths")
    parser.add_argument("--period", type=float, required=True, help="the clock period in ps, for the capture latency")
    args = parser.parse_args()
    ends = read_ends(args.ends)
    paths = read_paths(args.paths)
    groups = {}
    for slack, start, end, _, _ in ends:
        key = f"{start} -> {end}"
        count, failing, worst = groups.get(key, (0, 0, None))
        groups[key] = (count + 1, failing + (slack < 0), slack if worst is None else min(worst, slack))
    if set(groups) != set(paths):
        fail(f"groups without a worst path: {sorted(set(groups) ^ set(paths))}")
    order = sorted(groups, key=lambda k: groups[k][2])
    if not order:
        print(f"No endpoint within the report's limit ({len(ends)} endpoints read).")
        return
    rows = [(k.split(" -> ")[0], k.split(" -> ")[1], groups[k][0], groups[k][1], f"{groups[k][2]:+.1f}") for k in order]
    print(table(["start unit", "end unit", "endpoints", "failing", "worst ps"], rows))
    print()
    rows = []
    for k in order:
        p = paths[k]
        if abs(p["slack"] - groups[k][2]) > 0.15:
            fail(f"group {k}: worst path slack {p['slack']} against {groups[k][2]}")
        total = max(1, sum(p["vt"].values()))
        rows.append((k, f"{p['slack']:+.1f}", f"{p['cell_ps']:.1f}", f"{p['wire_ps']:.1f}", p["cells"],
                     "/".join(f"{100 * p['vt'][v] / total:.0f}" for v in ("SLVT", "LVT", "RVT")), p["holds"],
                     f"{p['launch_ps']:.1f} ({p['launch_gates']})",
                     f"{p['capture_ps'] - args.period:.1f} ({p['capture_gates']})", f"{p['crpr_ps']:.1f}",
                     f"{p['launch_ps'] - (p['capture_ps'] - args.period) - p['crpr_ps']:.1f}", f"{p['distance_um']:.1f}"))
    print(table(["group", "slack ps", "cell ps", "wire ps", "cells", "SLVT/LVT/RVT %", "hold bufs",
                 "launch ps (gates)", "capture ps (gates)", "CRPR ps", "skew lost ps", "distance um"], rows))
    print()
    for k in order:
        p = paths[k]
        print(f"- {k}: {p['start']} to {p['end']}")


if __name__ == "__main__":
    main()
