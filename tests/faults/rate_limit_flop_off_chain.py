#!/usr/bin/env python3
"""Deliberate test bug: takes one new limit flop of the rate limit ECO off its scan chain in a routed DEF."""
import re
import sys

FLOP = "u_view0.u_walker.limit\\[1\\]$_DFFE_PP_"


def main():
    path = sys.argv[1]
    text = open(path).read()
    nets_start = text.index("\nNETS ")
    head, nets = text[:nets_start], text[nets_start:]
    statements = nets.split(";")

    # The net that the flop's scan input is on, and the net on its output
    scan_in = [i for i, s in enumerate(statements) if f"( {FLOP} SI )" in s]
    output = [i for i, s in enumerate(statements) if f"( {FLOP} QN )" in s]
    if len(scan_in) != 1 or len(output) != 1:
        sys.exit(f"rate_limit_flop_off_chain: {FLOP} has no single SI and QN net")
    # The next scan stage moves from the flop's output to the flop's own scan input net
    stage = re.search(r"\( (\S+) (SI) \)", statements[output[0]])
    if not stage:
        sys.exit(f"rate_limit_flop_off_chain: no scan stage after {FLOP}")
    pin = f"( {stage[1]} {stage[2]} )"
    statements[output[0]] = statements[output[0]].replace(pin, "", 1)
    statements[scan_in[0]] = statements[scan_in[0]].replace(f"( {FLOP} SI )", f"( {FLOP} SI ) {pin}", 1)
    open(path, "w").write(head + ";".join(statements))
    print(f"rate_limit_flop_off_chain: {stage[1]}/{stage[2]} now follows the stage before {FLOP}")


main()
