#!/usr/bin/env python3
"""Idle power of all but the SRAM macros against its bound, from the report of scripts/idle_power.tcl."""
import argparse
import re
import sys

KEY = "idle_logic_power_mw"
FIGURES = ("power_mw", "macro_power_mw", "logic_power_mw")
KINDS = ("clock_buffers", "clock_gates", "registers", "sram_macros", "spare_cells", "other")
NUMBER = r"[0-9]+(?:\.[0-9]+)?"


def read_report(path):
    figures = {}
    kinds = {}
    with open(path) as report:
        for line in report:
            if not line.startswith("IDLE "):
                continue
            fields = line.split()
            if fields[1] in FIGURES and len(fields) == 3 and re.fullmatch(NUMBER, fields[2]):
                figures[fields[1]] = float(fields[2])
            elif fields[1] == "kind" and len(fields) == 5 and re.fullmatch(NUMBER, fields[4]):
                kinds[fields[2]] = float(fields[4])
            elif fields[1] in ("annotated_pins", "clock_rate_pins"):
                continue
            else:
                raise ValueError(f"unparsed line: {line.strip()}")
    missing = [name for name in FIGURES if name not in figures] + [name for name in KINDS if name not in kinds]
    if missing:
        raise ValueError("missing " + ", ".join(missing))
    return figures, kinds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--max-logic-mw", type=float, required=True)
    args = parser.parse_args()

    try:
        figures, kinds = read_report(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {KEY}: {error}")
        return 1

    # The kinds must add up to the total, or the report was cut or mixed.
    if abs(sum(kinds.values()) - figures["power_mw"]) > 0.01 or \
            abs(figures["power_mw"] - figures["macro_power_mw"] - figures["logic_power_mw"]) > 0.01:
        print(f"FAIL {KEY}: the kinds or the macro share do not add up to power_mw {figures['power_mw']:.3f}")
        return 1

    logic = figures["logic_power_mw"]
    verdict = "PASS" if logic <= args.max_logic_mw else "FAIL"
    print(f"{verdict} {KEY}: {logic:.3f} mW against at most {args.max_logic_mw:.3f} mW "
          f"(total {figures['power_mw']:.3f} mW, SRAM macros {figures['macro_power_mw']:.3f} mW)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
