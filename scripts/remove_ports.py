#!/usr/bin/env python3
"""Copy a flat Verilog netlist with some output ports of its top module made internal wires.

The routed netlist drives scan_out from the ends of the scan chains, while the RTL ties it low, so the
equivalence proof with scan held off compares the design without those ports. The port's net stays as
a wire, so that the chain ends keep their loads. The script fails when the module, a port or its
declaration is not found, or when a port is declared more than once.
"""
import argparse
import re
import sys


def remove_ports(text, top, ports):
    header = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\)\s*;", text, re.S)
    if not header:
        raise ValueError(f"module {top} not found")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise ValueError(f"port {port} is not in the port list of {top}")
    kept = [name for name in names if name not in ports]
    body_start = header.end()
    end = re.search(r"\bendmodule\b", text[body_start:])
    if not end:
        raise ValueError(f"module {top} has no endmodule")
    body_end = body_start + end.start()
    body = text[body_start:body_end]
    for port in ports:
        pattern = re.compile(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        found = pattern.findall(body)
        if len(found) != 1:
            raise ValueError(f"port {port}: {len(found)} output declarations, expected 1")
        body = pattern.sub(lambda match: f"{match.group(1)}wire{match.group(2)}{port};", body)
    new_header = f"module {top} (" + ",\n    ".join(kept) + ");"
    return text[:header.start()] + new_header + body + text[body_end:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True, help="an output port to make internal")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    with open(args.netlist) as source:
        text = source.read()
    try:
        text = remove_ports(text, args.top, args.port)
    except ValueError as error:
        print(f"FAIL remove_ports: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w") as out:
        out.write(text)
    print(f"removed {len(args.port)} port(s) from {args.top}: {' '.join(args.port)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
