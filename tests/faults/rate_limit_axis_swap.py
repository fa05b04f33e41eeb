#!/usr/bin/env python3
"""Deliberate test bug: the RTL patch of the rate limit ECO caps the walker's y axis by the x limit."""
import sys

PATH = "eco/rate_limit/rtl.patch"
RIGHT = "+                         (rate[1:0] < limit[1:0]) ? rate[1:0] : limit[1:0]};"
WRONG = "+                         (rate[1:0] < limit[3:2]) ? rate[1:0] : limit[3:2]};"

text = open(PATH).read()
if text.count(RIGHT) != 1:
    sys.exit(f"rate_limit_axis_swap: the y axis cap is not found once in {PATH}")
open(PATH, "w").write(text.replace(RIGHT, WRONG))
print(f"rate_limit_axis_swap: {PATH} caps y by the x limit")
