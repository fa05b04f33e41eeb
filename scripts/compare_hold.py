#!/usr/bin/env python3
"""Hold slack that a later estimate takes away from an earlier one, per endpoint, from two HOLD_ALL tables."""

import argparse
import sys


def read(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 2:
                sys.exit(f"{path}:{number}: not an endpoint and a slack")
            table[fields[0]] = float(fields[1])
    if not table:
        sys.exit(f"{path}: no endpoints")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("earlier", help="endpoint and hold slack in ps, from the earlier stage")
    parser.add_argument("later", help="the same from the later stage or sign-off")
    parser.add_argument("--within", type=float, default=15.0, help="endpoints under this slack at the later stage")
    args = parser.parse_args()
    earlier = read(args.earlier)
    later = read(args.later)
    losses = sorted(earlier[pin] - later[pin] for pin in earlier if pin in later and later[pin] < args.within)
    if not losses:
        sys.exit("no endpoint in both tables within the bound")

    def share(fraction):
        return losses[min(len(losses) - 1, int(fraction * len(losses)))]

    print(f"endpoints {len(losses)}, loss in ps: median {share(0.5):.2f}, 90% {share(0.9):.2f}, "
          f"99% {share(0.99):.2f}, 99.9% {share(0.999):.2f}, largest {losses[-1]:.2f}")


if __name__ == "__main__":
    main()
