#!/usr/bin/env python3
"""Threshold-voltage mix of the placed cells, read from a DEF: SLVT may hold at most 32% of the logic cells."""
import collections
import re
import sys

SLVT_LIMIT = 0.32
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def cell_masters(path):
    masters = []
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                found = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
                if found:
                    masters.append((found.group(1), found.group(2)))
    return masters


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: check_vt.py PLACED.def")
    counts = collections.Counter()
    spares = collections.Counter()
    for name, master in cell_masters(sys.argv[1]):
        found = re.search(r"_ASAP7_75t_(L|R|SL)$", master)
        if not found or PHYSICAL.match(master):
            continue
        counts[FLAVOURS[found.group(1)]] += 1
        if name.startswith("spare_cell_"):
            spares[FLAVOURS[found.group(1)]] += 1
    total = sum(counts.values())
    if not total:
        print("FAIL vt: no logic cells found")
        sys.exit(1)
    for flavour in ("LVT", "RVT", "SLVT"):
        print(f"CHECK {flavour:5} {counts[flavour]:7d} cells {100 * counts[flavour] / total:5.1f}%")
    # Spare cells are logic cells like the others and count in the mix.
    print(f"CHECK spare cells {sum(spares.values())} of the {total} ("
          + ", ".join(f"{flavour} {spares[flavour]}" for flavour in ("LVT", "RVT", "SLVT")) + ")")
    share = counts["SLVT"] / total
    if share > SLVT_LIMIT:
        print(f"FAIL vt: SLVT holds {100 * share:.1f}% of {total} cells, above {100 * SLVT_LIMIT:.0f}%")
        sys.exit(1)
    print(f"PASS vt: SLVT {100 * share:.1f}% of {total} cells")


if __name__ == "__main__":
    main()
