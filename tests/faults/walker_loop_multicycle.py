#!/usr/bin/env python3
"""Deliberate test bug: a copy of the functional constraints that gives one walker accumulator bit two cycles."""
import argparse
import os
import sys

REGISTER = "u_view0.u_walker.acc[27]$_DFFE_PP_"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", default="constraints/magpie_tsu_func.sdc")
    parser.add_argument("--def", dest="layout", default="build/flow/place.def")
    parser.add_argument("--out", default="build/faults/walker_loop.sdc")
    args = parser.parse_args()

    # The register must be in the placed design that the check reads
    escaped = REGISTER.replace("[", "\\[").replace("]", "\\]")
    with open(args.layout) as layout:
        if not any(f"- {escaped} " in line for line in layout):
            sys.exit(f"{REGISTER} is not in {args.layout}")

    pin = f"{REGISTER}/D"
    text = open(args.sdc).read()
    os.makedirs(os.path.dirname(args.out), exist_ok=True)
    with open(args.out, "w") as out:
        out.write(text.rstrip("\n") + "\n\n")
        out.write("# WALKER ACCUMULATOR\n")
        out.write(f"set_multicycle_path 2 -setup -to [get_pins {{{pin}}}]\n")
        out.write(f"set_multicycle_path 1 -hold -to [get_pins {{{pin}}}]\n")
    print(f"{args.out}: {args.sdc} with a two-cycle path to {pin}")


if __name__ == "__main__":
    main()
