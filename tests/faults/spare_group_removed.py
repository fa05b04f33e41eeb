#!/usr/bin/env python3
"""Deliberate test bug: a copy of a placed or routed DEF without one group of spare cells."""
import argparse
import os
import re
import sys

GROUP = "spare_cell_05_"
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def sections(lines):
    """Index of each section's first and END line."""
    found = {}
    for number, line in enumerate(lines):
        head = re.match(r"^(COMPONENTS|NETS)\s+\d+\s*;", line)
        if head:
            found[head.group(1)] = [number, None]
        tail = re.match(r"^END (COMPONENTS|NETS)\b", line)
        if tail and tail.group(1) in found:
            found[tail.group(1)][1] = number
    for name in ("COMPONENTS", "NETS"):
        if name not in found or found[name][1] is None:
            sys.exit(f"no complete {name} section")
    return found


def statements(lines, first, last):
    """Statements of a section, each a list of lines from its '-' to its ';'."""
    current = []
    for line in lines[first + 1:last]:
        if not current and not line.strip().startswith("-"):
            sys.exit(f"unparsed line: {line.rstrip()}")
        current.append(line)
        if line.rstrip().endswith(";"):
            yield current
            current = []
    if current:
        sys.exit("a statement runs into the end of its section")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("layout", nargs="?", default="build/flow/place.def")
    parser.add_argument("--out", default="build/faults/spare_group_removed.def")
    args = parser.parse_args()

    lines = open(args.layout).read().splitlines(keepends=True)
    found = sections(lines)

    # Components of the group
    components = []
    removed = 0
    first, last = found["COMPONENTS"]
    for statement in statements(lines, first, last):
        if statement[0].split()[1].startswith(GROUP):
            removed += 1
        else:
            components.extend(statement)
    if not removed:
        sys.exit(f"no component {GROUP}* in {args.layout}")

    # Their pins on every net; a net left with no pin goes too
    nets = []
    dropped_nets = 0
    dropped_pins = 0
    first, last = found["NETS"]
    for statement in statements(lines, first, last):
        text = "".join(statement)
        pins = [match for match in PIN.finditer(text) if match.group(1) != "PIN" and match.group(1).startswith(GROUP)]
        if not pins:
            nets.extend(statement)
            continue
        dropped_pins += len(pins)
        kept = PIN.sub(lambda match: "" if match.group(1).startswith(GROUP) else match.group(0), text)
        if not [match for match in PIN.finditer(kept.split("+")[0])]:
            dropped_nets += 1
            continue
        nets.append(kept)

    head_components = re.sub(r"\d+", str(sum(1 for line in components if line.strip().startswith("-"))),
                             lines[found["COMPONENTS"][0]], count=1)
    net_count = sum(1 for statement in nets if re.match(r"^\s*- ", statement))
    head_nets = re.sub(r"\d+", str(net_count), lines[found["NETS"][0]], count=1)
    order = sorted([("COMPONENTS", head_components, components), ("NETS", head_nets, nets)],
                   key=lambda item: found[item[0]][0])
    output = []
    position = 0
    for name, head, body in order:
        first, last = found[name]
        output.extend(lines[position:first])
        output.append(head)
        output.extend(body)
        position = last
    output.extend(lines[position:])

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as out:
        out.writelines(output)
    print(f"{args.out}: {args.layout} without {removed} components {GROUP}*, {dropped_pins} of their pins on nets"
          f" and {dropped_nets} nets left with no pin")


if __name__ == "__main__":
    main()
