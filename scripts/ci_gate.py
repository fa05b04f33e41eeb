#!/usr/bin/env python3
"""Hold the flow's reported figures to their bounds, unless signoff/pending lists the item."""

import argparse
import re
import sys


def pending_keys(path):
    keys = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            key, _, reason = line.partition(" ")
            keys[key] = reason.strip()
    return keys


# Lines of the placement report ("worst slack max -1.2") and of the stage
# summaries ("setup SS  WNS  8.0 ps", "detailed route: 0 violations").
PATTERNS = [
    ("max", r"^worst slack max (-?[0-9.]+)\s*$"),
    ("min", r"^worst slack min (-?[0-9.]+)\s*$"),
    ("max", r"^setup SS\s+WNS\s+(-?[0-9.]+) ps"),
    ("min", r"^hold FF\s+WNS\s+(-?[0-9.]+) ps"),
    ("drc", r"^detailed route: ([0-9]+) violations\s*$"),
    ("eco_drc", r"^routed ECO: ([0-9]+) violations\s*$"),
    ("unrouted", r"^unrouted nets: ([0-9]+)\s*$"),
    ("unsupplied", r"^unconnected supply pins: ([0-9]+)\s*$"),
    ("overflow", r"^global route: ([0-9]+) gcell edges over the adjusted capacity\s*$"),
    ("eco_overflow", r"^ECO global route: ([0-9]+) gcell edges over the adjusted capacity\s*$"),
]
# Counts that must be zero.
COUNTS = ("drc", "eco_drc", "unrouted", "unsupplied", "overflow", "eco_overflow")


def read_figures(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            for kind, pattern in PATTERNS:
                match = re.match(pattern, line)
                if match:
                    figures[kind] = float(match[1])
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="the stage's timing report")
    parser.add_argument("--stage", required=True, help="name of the stage, which prefixes the pending keys")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--hold", action="store_true", help="also hold the hold slack to 0")
    parser.add_argument("--drc", action="store_true", help="also hold the router's violations to 0")
    args = parser.parse_args()

    try:
        figures = read_figures(args.report)
        listed = pending_keys(args.pending)
    except OSError as error:
        print(f"FAIL {args.stage}: cannot read {error.filename}")
        return 1
    checks = [("max", f"{args.stage}_setup_slack")]
    if args.hold:
        checks.append(("min", f"{args.stage}_hold_slack"))
    if args.drc:
        checks.append(("drc", f"{args.stage}_router_violations"))
        checks.append(("eco_drc", f"{args.stage}_eco_router_violations"))
        checks.append(("unrouted", f"{args.stage}_unrouted_nets"))
        checks.append(("unsupplied", f"{args.stage}_unconnected_supply_pins"))
        checks.append(("overflow", f"{args.stage}_global_route_overflow"))
        checks.append(("eco_overflow", f"{args.stage}_eco_global_route_overflow"))

    failed = 0
    for kind, key in checks:
        if kind not in figures:
            print(f"FAIL {key}: no line for '{kind}' in {args.report}")
            failed += 1
        elif (figures[kind] == 0 if kind in COUNTS else figures[kind] >= 0):
            print(f"PASS {key} {figures[kind]:g}")
        elif key in listed:
            print(f"OPEN {key} {figures[kind]:g}, pending: {listed[key]}")
        else:
            print(f"FAIL {key} {figures[kind]:g}, and signoff/pending does not list it")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
