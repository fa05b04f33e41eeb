#!/usr/bin/env python3
"""Deliberate test bug: cuts one scan chain of a routed netlist between two flops, leaving the later one's scan input open."""
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^\s*(SDF\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/dft_route/netlist.v")
    args = parser.parse_args()

    text = open(args.netlist).read()
    flops = []
    for match in SCAN_FLOP.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        flops.append((match, match.group(2).strip(), pins))
    drivers = {pins["QN"]: name for _, name, pins in flops if "QN" in pins}

    # First flop whose scan input comes straight from another flop
    for match, name, pins in flops:
        source = drivers.get(pins.get("SI"))
        if source and source != name:
            break
    else:
        sys.exit(f"no flop takes its scan input straight from another flop in {args.netlist}")

    body = re.sub(r"\.SI\(\s*" + re.escape(pins["SI"]) + r"\s*\)", ".SI()", match.group(0), count=1)
    with open(args.netlist, "w") as out:
        out.write(text[:match.start()] + body + text[match.end():])
    print(f"scan chain cut between {source} and {name} (net {pins['SI']})")


if __name__ == "__main__":
    main()
