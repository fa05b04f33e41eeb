#!/usr/bin/env python3
"""Deliberate test bug: a copy of a placed DEF whose logic cells are all SLVT."""
import argparse
import re
import sys

FLAVOUR = re.compile(r"^(\s*-\s+\S+\s+\S+?_ASAP7_75t_)(L|R)(\b)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    swapped = 0
    in_components = False
    lines = []
    with open(args.def_file) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif in_components:
                line, count = FLAVOUR.subn(r"\g<1>SL\g<3>", line)
                swapped += count
            lines.append(line)
    if not swapped:
        sys.exit(f"no LVT or RVT cell found in {args.def_file}")
    with open(args.out, "w") as out:
        out.writelines(lines)
    print(f"vt fault: {swapped} cells made SLVT in {args.out}")


if __name__ == "__main__":
    main()
