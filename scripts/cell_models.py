#!/usr/bin/env python3
"""Write Verilog simulation models of the standard cells that a netlist uses, from the kit's Liberty."""
import argparse
import gzip
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z_][\w]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
TOKEN = re.compile(r"\s*([A-Za-z_]\w*|[01]|[!*&+|^()])")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths, wanted):
    """Pins, flops, latches and state tables of the wanted cells, by a line scan of each Liberty file."""
    cells = {}
    for path in paths:
        depth = 0
        cell = None
        group = None
        with open_text(path) as text:
            for line in text:
                found = GROUP.match(line)
                if found:
                    kind, args = found.group(1), found.group(2).strip().strip('"')
                    if depth == 1 and kind == "cell":
                        cell = {"pins": {}, "state": []} if args in wanted and args not in cells else None
                        if cell is not None:
                            cells[args] = cell
                    elif cell is not None and depth == 2:
                        if kind == "pin":
                            group = {"name": args}
                            cell["pins"][args] = group
                        elif kind in ("ff", "latch", "statetable"):
                            group = {"kind": kind, "vars": [name.strip().strip('"') for name in args.split(",")]}
                            cell["state"].append(group)
                        else:
                            group = None
                elif cell is not None and depth == 3 and group is not None:
                    if group.get("kind") == "statetable" and ("table" in group or re.match(r"^\s*table\s*:", line)):
                        # A state table's rows run over continued lines up to the closing quote.
                        if "rows" not in group:
                            group["table"] = ""
                            group["rows"] = None
                        group["table"] += line.split(":", 1)[1] if not group["table"] else line
                        if '"' in group["table"] and group["table"].count('"') >= 2:
                            body = group["table"].split('"')[1].replace("\\", " ")
                            group["rows"] = [row.split(":") for row in body.split(",") if row.strip()]
                            group["table"] = "read"
                    else:
                        attribute = ATTRIBUTE.match(line)
                        if attribute:
                            group.setdefault(attribute.group(1), attribute.group(2).strip())
                depth += line.count("{") - line.count("}")
                if depth <= 1:
                    cell = None
                if depth <= 2:
                    group = None
    return cells


def verilog_expression(function):
    """Liberty Boolean syntax to Verilog: ! inverts, * & and juxtaposition are AND, + and | are OR."""
    tokens = []
    position = 0
    function = function.strip()
    while position < len(function):
        found = TOKEN.match(function, position)
        if not found:
            raise ValueError(f"cannot read function {function!r}")
        tokens.append(found.group(1))
        position = found.end()
    output = []
    for index, token in enumerate(tokens):
        previous = tokens[index - 1] if index else None
        operand_end = previous is not None and (previous == ")" or re.match(r"\w", previous))
        if operand_end and (token in ("(", "!") or re.match(r"\w", token)):
            output.append("&")
        output.append({"!": "~", "*": "&", "+": "|", "0": "1'b0", "1": "1'b1"}.get(token, token))
    return " ".join(output)


def write_module(name, cell, out):
    pins = cell["pins"]
    inputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "input")
    outputs = sorted(pin for pin, group in pins.items() if group.get("direction") == "output")
    out.write(f"module {name} ({', '.join(outputs + inputs)});\n")
    for pin in outputs:
        out.write(f"  output {pin};\n")
    for pin in inputs:
        out.write(f"  input {pin};\n")

    # Outputs of flops and latches update in the NBA region, so that zero-delay clock gates ahead of a
    # flop cannot race the data it samples.
    for state in cell["state"]:
        if state["kind"] == "statetable":
            # The group names its inputs, then its internal state.
            true_var = state["vars"][1]
            out.write(f"  reg {true_var};\n")
        else:
            true_var, false_var = state["vars"][0], state["vars"][1]
            out.write(f"  reg {true_var};\n  wire {false_var} = ~{true_var};\n")
        if state["kind"] == "ff":
            clock = verilog_expression(state["clocked_on"])
            data = verilog_expression(state["next_state"])
            clear = state.get("clear")
            preset = state.get("preset")
            events = ["posedge clock_event"]
            out.write(f"  wire clock_event = {clock};\n")
            if clear:
                out.write(f"  wire clear_event = {verilog_expression(clear)};\n")
                events.append("posedge clear_event")
            if preset:
                out.write(f"  wire preset_event = {verilog_expression(preset)};\n")
                events.append("posedge preset_event")
            out.write(f"  always @({' or '.join(events)})\n")
            branches = []
            if clear:
                branches.append(f"if (clear_event) {true_var} <= 1'b0;")
            if preset:
                branches.append(f"if (preset_event) {true_var} <= 1'b1;")
            branches.append(f"{true_var} <= {data};")
            out.write("    " + "\n    else ".join(branches) + "\n")
        elif state["kind"] == "latch":
            enable = verilog_expression(state["enable"])
            data = verilog_expression(state["data_in"])
            out.write(f"  always @*\n    if ({enable}) {true_var} <= {data};\n")
        elif state["kind"] == "statetable" and state.get("rows"):
            # Rows of "inputs : current state : next state" in L, H and '-'; N keeps the state, which
            # makes the table a latch. Every input combination is looked up, the first matching row
            # deciding, and the model writes the next state as a sum of products, so that an unknown
            # input makes the state unknown rather than keeping the old value.
            inputs_of = state["vars"][0].split()
            rows = []
            for row in state["rows"]:
                if len(row) != 3:
                    raise ValueError(f"{name}: cannot read state table row {':'.join(row)!r}")
                values, current, following = row[0].split(), row[1].strip(), row[2].strip()
                if len(values) != len(inputs_of) or current != "-" or following not in ("L", "H", "N"):
                    raise ValueError(f"{name}: no model is written for state table row {':'.join(row)!r}")
                rows.append((values, following))
            hold_terms, high_terms = [], []
            for combination in range(2 ** len(inputs_of)):
                levels = ["H" if combination >> (len(inputs_of) - 1 - index) & 1 else "L"
                          for index in range(len(inputs_of))]
                decided = next((following for values, following in rows
                                if all(value in ("-", level) for value, level in zip(values, levels))), None)
                if decided is None:
                    raise ValueError(f"{name}: the state table has no row for {' '.join(levels)}")
                term = " & ".join(f"{'~' if level == 'L' else ''}{pin}" for pin, level in zip(inputs_of, levels))
                {"N": hold_terms, "H": high_terms}.get(decided, []).append(f"({term})")
            hold = " | ".join(hold_terms) or "1'b0"
            high = " | ".join(high_terms) or "1'b0"
            out.write(f"  always @*\n    if (!({hold})) {true_var} <= {high};\n")
        else:
            raise ValueError(f"{name}: no model is written for a {state['kind']}")
    for pin in outputs:
        function = pins[pin].get("function") or pins[pin].get("state_function")
        if not function:
            raise ValueError(f"{name}: output {pin} has no function")
        out.write(f"  assign {pin} = {verilog_expression(function)};\n")
    out.write("endmodule\n\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--have", action="append", default=[], help="a file whose modules are not written")
    parser.add_argument("--out", required=True)
    parser.add_argument("liberty", nargs="+")
    args = parser.parse_args()

    netlist = open(args.netlist).read()
    defined = set(MODULE.findall(netlist))
    for path in args.have:
        defined |= set(MODULE.findall(open(path).read()))
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}
    used = {master for master, _ in INSTANCE.findall(netlist)} - keywords - defined
    cells = read_cells(args.liberty, used)

    missing = []
    with open(args.out, "w") as out:
        for name in sorted(used):
            if name in cells:
                write_module(name, cells[name], out)
                continue

            # Physical cells (taps, fillers) have no Liberty view and must be connected to nothing.
            pinless = re.search(rf"^\s*{re.escape(name)}\s+\S+\s*\(\s*\)\s*;", netlist, re.M)
            connected = re.search(rf"^\s*{re.escape(name)}\s+\S+\s*\(\s*\.", netlist, re.M)
            if pinless and not connected:
                out.write(f"module {name} ();\nendmodule\n\n")
            else:
                missing.append(name)
    if missing:
        sys.exit(f"no model for {', '.join(missing)}")
    print(f"{len(used)} cell models written to {args.out}")


if __name__ == "__main__":
    main()
