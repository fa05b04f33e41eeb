#!/usr/bin/env python3
"""Power of the routed block by unit and kind, SRAM access rates, clock gates, clock tree and hold buffers,
from a sign-off run's instance powers, workload activity and netlist."""

import argparse
import collections
import gzip
import json
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402

# The specification's estimate that sign-off adds to each macro's power (plan, section "Power and layers")
SRAM_ESTIMATE_MW = {"fakeram_256x64": 1.5, "fakeram7_64x28": 0.4}

# Clock pin slew at which the Liberty clock energies are read
CLOCK_SLEW_PS = 20.0

TOLERANCE_MW = 0.01

UNITS = [
    ("u_input", "input stage"),
    ("u_view0.u_edge", "view 0 edge setup"),
    ("u_view0.u_plane", "view 0 plane unit"),
    ("u_view0.u_cache", "view 0 rate cache"),
    ("u_view0.u_fill", "view 0 fill port"),
    ("u_view0.u_walker", "view 0 region walker"),
    ("u_view0.u_output", "view 0 output stage"),
    ("u_view1.u_edge", "view 1 edge setup"),
    ("u_view1.u_plane", "view 1 plane unit"),
    ("u_view1.u_cache", "view 1 rate cache"),
    ("u_view1.u_fill", "view 1 fill port"),
    ("u_view1.u_walker", "view 1 region walker"),
    ("u_view1.u_output", "view 1 output stage"),
    ("u_regs", "register side"),
    ("u_gpu_reset", "reset synchronizers"),
    ("u_gpu_gate_reset", "reset synchronizers"),
    ("u_cfg_reset", "reset synchronizers"),
]
GLUE = "top-level glue"
SPARE = "spare cells"
TRUNK = "clock trunk, shared"
UNIT_ORDER = [name for _, name in UNITS if name != "reset synchronizers"] + ["reset synchronizers", GLUE, SPARE, TRUNK]
UNIT_ORDER = list(dict.fromkeys(UNIT_ORDER))

KINDS = ["SRAM", "clock buffers", "clock gates", "register clock", "register data", "logic", "hold buffers",
         "port buffers"]

# Flags whose share of cycles at 1 shows a unit holding work; a one-hot group is summed
BUSY_FLAGS = {
    "input stage": [["u_input.port_valid"]],
    "edge setup": [[f"u_edge.phase[{bit}]" for bit in range(6)]],
    "rate cache": [["u_cache.seg_valid"], ["u_cache.t_valid"], ["u_cache.c_valid"], ["u_cache.d_valid"]],
    "fill port": [["u_cache.fill_req_valid"]],
    "output stage": [["u_output.head_valid"], ["u_output.skid_valid"], ["u_output.desc_valid"]],
}


def fail(message):
    sys.exit(f"power_analysis: {message}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


# SIGN-OFF RUN FILES

def read_figures(folder):
    with open(os.path.join(folder, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    needed = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
              "leakage_power_mw"]
    for key in needed:
        if key not in figures:
            fail(f"report.json has no figure {key}")
    return figures


def read_instances(path):
    powers = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0] != "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w":
        fail(f"{path}: unexpected header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: unparsed line {line!r}")
        try:
            internal, switching, leakage, total = (float(value) for value in fields[2:])
        except ValueError:
            fail(f"{path}:{number}: unparsed line {line!r}")
        if abs(internal + switching + leakage - total) > 1e-12 + 1e-6 * abs(total):
            fail(f"{path}:{number}: parts do not add up to the total")
        if fields[0] in powers:
            fail(f"{path}:{number}: instance {fields[0]} twice")
        powers[fields[0]] = (fields[1], internal, switching, leakage)
    return powers


def read_groups(path):
    groups = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        fields = line.split()
        if fields and fields[0] == "GROUP" and len(fields) == 3 and fields[1] in ("clock", "sequential"):
            if fields[1] == "clock" or fields[2] not in groups:
                groups[fields[2]] = fields[1]
        elif fields and fields[0] == "CLOCK" and len(fields) == 4:
            continue
        elif line.startswith("[WARNING") or line == "SCRIPT FINISHED":
            continue
        else:
            fail(f"{path}:{number}: unparsed line {line!r}")
    return groups


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_TRAILER = [
    "foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] "
    "sta::set_power_input_port_activity] {",
    "    foreach object $objects {",
    "        set name [string map {\\\\ {} / .} [get_full_name $object]]",
    "        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }",
    "    }",
    "}",
]


def read_activity(path):
    activity = {}
    lines = read_text(path).splitlines()
    trailer = len(lines) - len(ACTIVITY_TRAILER)
    if lines[trailer:] != ACTIVITY_TRAILER:
        fail(f"{path}: the closing block is not the expected one")
    for number, line in enumerate(lines[:trailer], 1):
        found = ACTIVITY_LINE.match(line)
        if not found:
            fail(f"{path}:{number}: unparsed line {line!r}")
        name = re.sub(r"\\(.)", r"\1", found.group(1))
        activity[name] = (float(found.group(2)), float(found.group(3)))
    return activity


def read_library_list(path):
    found = re.search(r'set ::so::libs \[list ((?:"[^"]+" ?)+)\]', read_text(path))
    if not found:
        fail(f"{path}: no library list")
    return re.findall(r'"([^"]+)"', found.group(1))


# NETLIST

DECLARATION = re.compile(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)$")
INSTANCE = re.compile(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|[^()]*?)\s*\)\s*(?:,|$)", re.S)


def read_netlist(path, bus_widths):
    text = read_text(path)
    header = re.match(r"\s*module\s+(\w+)\s*\(([^;]*)\);", text)
    if not header:
        fail(f"{path}: no module header")
    body = text[header.end():]
    end = body.rfind("endmodule")
    if end < 0 or body[end:].strip() != "endmodule":
        fail(f"{path}: no endmodule at the end")
    ports = {}
    instances = {}
    for statement in body[:end].split(";"):
        statement = " ".join(statement.split()) if not statement.lstrip().startswith(("input", "output", "wire")) \
            else statement.strip()
        if not statement:
            continue
        found = DECLARATION.match(statement)
        if found:
            kind, high, low, name = found.groups()
            if kind in ("input", "output"):
                bits = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                for bit in bits:
                    ports[bit] = kind
            elif kind == "inout":
                fail(f"{path}: inout port {name}")
            continue
        found = INSTANCE.match(statement)
        if not found:
            fail(f"{path}: unparsed statement {statement[:120]!r}")
        cell, name, text_pins = found.groups()
        name = name[1:] if name.startswith("\\") else name
        pins = {}
        consumed = 0
        for connection in CONNECTION.finditer(text_pins):
            if text_pins[consumed:connection.start()].strip(" ,"):
                fail(f"{path}: unparsed connection in {name}: {text_pins[consumed:connection.start()]!r}")
            consumed = connection.end()
            pin, net = connection.groups()
            if net.startswith("{"):
                nets = [bit.strip() for bit in net[1:-1].split(",")]
                width = bus_widths.get((cell, pin))
                if width != len(nets):
                    fail(f"{path}: {name}.{pin} has {len(nets)} bits, the Liberty bus {width}")
                for index, bit in enumerate(nets):
                    pins[f"{pin}[{width - 1 - index}]"] = bit.lstrip("\\")
            elif net:
                pins[pin] = net.lstrip("\\")
        if text_pins[consumed:].strip(" ,"):
            fail(f"{path}: unparsed connection in {name}: {text_pins[consumed:]!r}")
        if name in instances:
            fail(f"{path}: instance {name} twice")
        instances[name] = (cell, pins)
    return ports, instances


# LIBERTY

CELL_START = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', re.M)
PIN_START = re.compile(r'\b(pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{')


def cell_blocks(text):
    starts = [(found.start(), found.group(1)) for found in CELL_START.finditer(text)]
    for index, (start, name) in enumerate(starts):
        stop = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        block = text[start:stop]
        depth = 0
        for position, character in enumerate(block):
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
                if depth == 0:
                    block = block[:position + 1]
                    break
        yield name, block


class CellData:
    def __init__(self, name, block, voltage):
        self.name = name
        self.directions = {}
        self.widths = {}
        self.capacitance = {}
        self.clock_energy = None
        self.output_energy = None
        self.voltage = voltage
        for found in PIN_START.finditer(block):
            rest = block[found.end():found.end() + 4000]
            direction = re.search(r"\bdirection\s*:\s*(\w+)", rest)
            if not direction:
                fail(f"Liberty cell {name} pin {found.group(2)} has no direction")
            self.directions[found.group(2)] = direction.group(1)
            capacitance = re.search(r"^\s*capacitance\s*:\s*([\d.eE+-]+)", rest, re.M)
            if capacitance:
                self.capacitance[found.group(2)] = float(capacitance.group(1))
            if found.group(1) == "bus":
                bus_type = re.search(r"bus_type\s*:\s*\"?(\w+)", rest).group(1)
                self.widths[found.group(2)] = bus_type
        self.block = block

    def read_energies(self, clock_pin, output_pin=None):
        """Internal energy per clock cycle on the clock pin, and per output cycle, averaged over the when states."""
        group = liberty.parse(self.block).groups[0]
        pins = {pin.args[0]: pin for pin in group.groups if pin.kind == "pin"}
        self.clock_energy = cycle_energy(pins[clock_pin], None)
        if output_pin:
            self.output_energy = cycle_energy(pins[output_pin], clock_pin)


def cycle_energy(pin, related):
    by_supply = collections.defaultdict(list)
    for power in pin.find("internal_power"):
        if related and power.attributes.get("related_pin", [""])[0] != related:
            continue
        supply = power.attributes.get("related_pg_pin", [""])[0]
        energy = 0.0
        for table in power.groups:
            if table.kind in ("rise_power", "fall_power"):
                values = liberty.Table(table, {})
                energy += values.at(CLOCK_SLEW_PS, values.indices[1][0] if len(values.indices) > 1 else None)
        by_supply[supply].append(energy)
    if not by_supply:
        fail(f"no internal power on pin {pin.args[0]}")
    return sum(statistics.mean(energies) for energies in by_supply.values())


def read_liberty(paths, needed):
    cells = {}
    bus_types = {}
    for path in paths:
        text = read_text(path)
        voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text)
        if not voltage:
            fail(f"{path}: no nominal voltage")
        for found in re.finditer(r"type\s*\(\s*(\w+)\s*\)\s*\{([^}]*)\}", text):
            width = re.search(r"bit_width\s*:\s*(\d+)", found.group(2))
            if width:
                bus_types[found.group(1)] = int(width.group(1))
        for name, block in cell_blocks(text):
            if name in needed and name not in cells:
                cells[name] = CellData(name, block, float(voltage.group(1)))
    missing = sorted(needed - set(cells))
    if missing:
        fail(f"no Liberty cell for {', '.join(missing[:5])}")
    widths = {}
    for cell in cells.values():
        for pin, bus_type in cell.widths.items():
            if bus_type not in bus_types:
                fail(f"Liberty bus type {bus_type} of {cell.name} not found")
            widths[(cell.name, pin)] = bus_types[bus_type]
    return cells, widths


# CONNECTIVITY

class Design:
    def __init__(self, ports, instances, cells):
        self.ports = ports
        self.instances = instances
        self.cells = cells
        self.driver = {}
        self.sinks = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.sinks[port].append(("", port))
        for name, (cell, pins) in instances.items():
            data = cells[cell]
            for pin, net in pins.items():
                base = pin.split("[")[0]
                direction = data.directions.get(base)
                if direction is None:
                    fail(f"{name}: pin {pin} is not in the Liberty cell {cell}")
                if direction == "output":
                    if net in self.driver:
                        fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.sinks[net].append((name, pin))
                else:
                    fail(f"{name}: pin {pin} is {direction}")

    def outputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.cells[cell].directions[pin.split("[")[0]] == "output"]

    def inputs(self, name):
        cell, pins = self.instances[name]
        return [net for pin, net in pins.items() if self.cells[cell].directions[pin.split("[")[0]] == "input"]


def is_sequential(cell):
    return cell.startswith(("SDF", "DFF", "DLL", "DHL"))


def is_gate(cell):
    return cell.startswith("ICG")


def is_sram(cell):
    return cell.startswith("fakeram")


def named_unit(name):
    for prefix, unit in UNITS:
        if name == prefix or name.startswith(prefix + "."):
            return unit
    if "." in name:
        fail(f"instance {name} has a hierarchical name outside the known units")
    if name.startswith(("scan_lockup_", "scan_mux_")):
        return GLUE
    # The input queues' skid registers are spare_* too, so the whole prefix is matched.
    if name.startswith("spare_cell_"):
        return SPARE
    return None


def trace_clock(design, groups):
    """Clock network from the clock ports: each buffer's and gate's sinks, down to the clock pins."""
    children = {}
    loads = {}
    parent = {}
    roots = []
    pending = [(port, None) for port in ("gpu_clk", "cfg_clk")]
    while pending:
        net, owner = pending.pop()
        for sink, pin in design.sinks.get(net, []):
            if not sink:
                fail(f"clock net {net} reaches a port")
            cell = design.instances[sink][0]
            if groups.get(sink) == "clock":
                if sink in parent:
                    fail(f"clock cell {sink} reached twice")
                parent[sink] = owner
                children.setdefault(owner, []).append(sink)
                if owner is None:
                    roots.append(sink)
                outputs = design.outputs(sink)
                if len(outputs) != 1:
                    fail(f"clock cell {sink} has {len(outputs)} outputs")
                pending.append((outputs[0], sink))
            elif is_sequential(cell) or is_sram(cell):
                loads.setdefault(owner, []).append((sink, pin))
            else:
                fail(f"clock net {net} reaches {sink}/{pin} ({cell}), which is not in the clock group")
    unreached = [name for name, group in groups.items() if group == "clock" and name not in parent]
    if unreached:
        fail(f"clock cells not reached from the clock ports: {unreached[:5]}")
    return parent, children, loads


def clock_pin(cell):
    return "clk" if is_sram(cell) else "CLK"


def forward_units(design, anchors, start_nets):
    """Share of each net's fanout that ends in each unit, followed through unanchored cells."""
    shares = {}

    def sink_share(name):
        if not name:
            return {"port": 1.0}
        if name in anchors:
            return {anchors[name]: 1.0}
        return None

    for start in start_nets:
        if start in shares:
            continue
        stack = [(start, False)]
        on_path = set()
        while stack:
            net, done = stack.pop()
            if done:
                total = collections.Counter()
                for sink, _ in design.sinks.get(net, []):
                    share = sink_share(sink)
                    if share is None:
                        share = collections.Counter()
                        for output in design.outputs(sink):
                            share.update(shares[output])
                    size = sum(share.values())
                    for unit, value in share.items():
                        total[unit] += value / size if size else 0.0
                shares[net] = total
                on_path.discard(net)
                continue
            if net in shares:
                continue
            if net in on_path:
                fail(f"combinational loop through net {net}")
            on_path.add(net)
            stack.append((net, True))
            for sink, _ in design.sinks.get(net, []):
                if sink and sink not in anchors:
                    for output in design.outputs(sink):
                        if output not in shares:
                            stack.append((output, False))
    return shares


def backward_unit(design, anchors, name, seen=None):
    seen = set() if seen is None else seen
    counts = collections.Counter()
    for net in design.inputs(name):
        source, _ = design.driver.get(net, (None, None))
        if source is None or source == "" or source in seen:
            continue
        seen.add(source)
        if source in anchors:
            counts[anchors[source]] += 1
        else:
            counts.update(backward_unit(design, anchors, source, seen))
    return counts


def pick(counts):
    ranked = sorted(counts.items(), key=lambda item: (-item[1], UNIT_ORDER.index(item[0])))
    return ranked[0][0]


# REPORT HELPERS

def table(headers, rows, aligns=None):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max([len(header)] + [len(row[index]) for row in cells]) for index, header in enumerate(headers)]
    rule = " ".join("=" * width for width in widths)
    aligns = aligns or ["<"] + [">"] * (len(headers) - 1)
    lines = [rule, " ".join(f"{header:{align}{width}}" for header, align, width in zip(headers, aligns, widths)), rule]
    for row in cells:
        lines.append(" ".join(f"{value:{align}{width}}" for value, align, width in zip(row, aligns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def milli(watts):
    return f"{watts * 1e3:.3f}"


def write_tsv(folder, name, headers, rows):
    if folder:
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\t".join(headers) + "\n")
            for row in rows:
                handle.write("\t".join(str(value) for value in row) + "\n")


def section(title):
    print(title)
    print("-" * len(title))
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", help="sign-off run folder")
    parser.add_argument("--netlist", help="routed netlist (default: the run's layout/final.v)")
    parser.add_argument("--tables", help="folder for TSV tables")
    parser.add_argument("--period-ns", type=float,
                        help="gpu_clk period, for a run that checked power alone and so records no period")
    parser.add_argument("--max-logic-leakage-mw", type=float,
                        help="bound on the leakage of every instance but the SRAM macros")
    args = parser.parse_args()
    folder = args.signoff
    if args.tables:
        os.makedirs(args.tables, exist_ok=True)

    figures = read_figures(folder)
    powers = read_instances(os.path.join(folder, "power", "instances.tsv"))
    groups = read_groups(os.path.join(folder, "power", "clocks.log"))
    activity = read_activity(os.path.join(folder, "activity", "activity.tcl"))
    library_paths = read_library_list(os.path.join(folder, "power", "power.tcl"))
    netlist = args.netlist or os.path.join(folder, "layout", "final.v")
    used = set(re.findall(r"^ (\w+) \\?\S+ +\(", read_text(netlist), re.M))
    cells, widths = read_liberty(library_paths, used)
    ports, instances = read_netlist(netlist, widths)
    design = Design(ports, instances, cells)
    if "period_gpu_clk_ns" in figures:
        period = figures["period_gpu_clk_ns"] * 1e-9
    elif args.period_ns:
        period = args.period_ns * 1e-9
    else:
        fail("report.json has no figure period_gpu_clk_ns, and no --period-ns was given")
    clock_toggles = 2.0 / period

    def toggles(pin):
        if pin not in activity:
            fail(f"no activity for {pin}")
        return activity[pin][0]

    # INSTANCES OF THE POWER TABLE
    physical = [name for name in powers if name not in instances]
    for name in physical:
        if any(powers[name][1:]):
            fail(f"{name} draws power but is not in the netlist")
    for name in instances:
        if name not in powers:
            fail(f"{name} is not in the power table")
        if powers[name][0] != instances[name][0]:
            fail(f"{name} is {instances[name][0]} in the netlist and {powers[name][0]} in the power table")

    # CLOCK NETWORK
    parent, children, loads = trace_clock(design, groups)

    def registers_below(node, through_gates=True):
        found = []
        stack = [node]
        while stack:
            current = stack.pop()
            found.extend(loads.get(current, []))
            stack.extend(child for child in children.get(current, [])
                         if through_gates or not is_gate(instances[child][0]))
        return found

    anchors = {}
    for name, (cell, _) in instances.items():
        unit = named_unit(name)
        if unit:
            anchors[name] = unit
    for name, (cell, _) in instances.items():
        if (is_sequential(cell) or is_sram(cell)) and name not in anchors:
            fail(f"register {name} has no unit")

    clock_unit = {}
    mixed_gates = 0
    for name, group in groups.items():
        if group != "clock":
            continue
        below = collections.Counter(anchors[sink] for sink, _ in registers_below(name))
        if not below:
            fail(f"clock cell {name} clocks no register")
        # Spare flops hang on the leaves of the units around them, and do not move a leaf to the trunk.
        if len(below) > 1:
            below.pop(SPARE, None)
        if name in anchors:
            clock_unit[name] = anchors[name]
        elif is_gate(instances[name][0]):
            clock_unit[name] = pick(below)
            mixed_gates += len(below) > 1
        else:
            clock_unit[name] = next(iter(below)) if len(below) == 1 else TRUNK
    anchors.update({name: unit for name, unit in clock_unit.items() if unit != TRUNK})

    # UNITS OF THE REMAINING CELLS
    loose = [name for name in instances if name not in anchors and name not in clock_unit]
    shares = forward_units(design, anchors, [net for name in loose for net in design.outputs(name)])
    unit_of = dict(anchors)
    unit_of.update(clock_unit)
    by_backward = 0
    for name in loose:
        total = collections.Counter()
        for net in design.outputs(name):
            total.update(shares[net])
        total.pop("port", None)
        total = +total
        if total:
            unit_of[name] = pick(total)
            continue
        counts = backward_unit(design, anchors, name)
        by_backward += 1
        unit_of[name] = pick(counts) if counts else GLUE

    # REGISTER CLOCK ENERGY
    flop_cells = {instances[name][0] for name in instances if is_sequential(instances[name][0])}
    gate_cells = {instances[name][0] for name in instances if is_gate(instances[name][0])}
    for cell in flop_cells:
        cells[cell].read_energies("CLK")
    for cell in gate_cells:
        cells[cell].read_energies("CLK", "GCLK")
    sram_cells = {instances[name][0] for name in instances if is_sram(instances[name][0])}
    for cell in sram_cells:
        cells[cell].read_energies("clk")

    # Liberty energies are per toggle pair of the pin, in fJ (pJ for the fakeram models)
    def energy_unit(cell):
        return 1e-12 if is_sram(cell) else 1e-15

    def clock_part(name):
        cell = instances[name][0]
        rate = toggles(f"{name}.{clock_pin(cell)}")
        return cells[cell].clock_energy * energy_unit(cell) * rate / 2.0

    quiet = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if not is_sequential(cell) or cell.startswith("DLL"):
            continue
        moving = sum(toggles(f"{name}.{pin}") for pin in pins if pin != "CLK")
        rate = toggles(f"{name}.CLK")
        if moving == 0 and rate > 0:
            quiet[cell].append(powers[name][1] / clock_part(name))

    # BY UNIT AND KIND
    power_by = collections.defaultdict(lambda: collections.Counter())
    counts_by = collections.defaultdict(collections.Counter)
    kind_of = {}
    sram_estimate = 0.0
    for name, (cell, pins) in instances.items():
        _, internal, switching, leakage = powers[name]
        unit = unit_of[name]
        if is_sram(cell):
            kind = "SRAM"
            extra = SRAM_ESTIMATE_MW[cell] * 1e-3
            sram_estimate += extra
            power_by[unit][kind] += internal + switching + extra
        elif groups.get(name) == "clock":
            kind = "clock gates" if is_gate(cell) else "clock buffers"
            power_by[unit][kind] += internal + switching
        elif is_sequential(cell):
            kind = "register data"
            clock = min(internal, clock_part(name))
            power_by[unit]["register clock"] += clock
            power_by[unit]["register data"] += internal - clock + switching
        elif name.startswith("hold"):
            kind = "hold buffers"
            power_by[unit][kind] += internal + switching
        elif name.startswith("port_buffer"):
            kind = "port buffers"
            power_by[unit][kind] += internal + switching
        else:
            kind = "logic"
            power_by[unit][kind] += internal + switching
        power_by[unit]["leakage"] += leakage
        counts_by[unit][kind] += 1
        kind_of[name] = kind

    # CHECKS AGAINST THE REPORT
    grand = sum(sum(values.values()) for values in power_by.values())
    group_power = collections.Counter()
    for name, (cell, _) in instances.items():
        group = "macro" if is_sram(cell) else groups.get(name, "combinational")
        group_power[group] += sum(powers[name][1:])
    group_power["macro"] += sram_estimate
    leakage_total = sum(powers[name][3] for name in instances)
    checks = [
        ("total", grand, figures["power_mw"]),
        ("SRAM macros", group_power["macro"], figures["macro_power_mw"]),
        ("clock network", group_power["clock"], figures["clock_power_mw"]),
        ("registers", group_power["sequential"], figures["sequential_power_mw"]),
        ("other logic", group_power["combinational"], figures["combinational_power_mw"]),
        ("leakage", leakage_total, figures["leakage_power_mw"]),
    ]
    failed = [label for label, ours, theirs in checks if abs(ours * 1e3 - theirs) > TOLERANCE_MW]

    # SECTION 1
    section("Power by unit and kind")
    headers = ["unit"] + KINDS + ["leakage", "total", "cells"]
    rows = []
    column = collections.Counter()
    for unit in UNIT_ORDER:
        if unit not in power_by:
            continue
        values = power_by[unit]
        total = sum(values.values())
        column.update(values)
        rows.append([unit] + [milli(values[kind]) for kind in KINDS + ["leakage"]] + [milli(total),
                                                                                      f"{sum(counts_by[unit].values()):,}"])
    rows.append(["total"] + [milli(column[kind]) for kind in KINDS + ["leakage"]] + [milli(grand), f"{len(instances):,}"])
    print(table(headers, rows))
    write_tsv(args.tables, "power_by_unit.tsv", headers, rows)
    print()
    print(f"mW at TT in the workload. Leakage of every kind is in its own column; the other columns hold "
          f"internal and switching power. SRAM holds the kit's fakeram Liberty plus the specification's estimate "
          f"({sram_estimate * 1e3:.1f} mW). A net's switching power is the driver's, so the clock pin load of a "
          f"register is in the clock buffer or gate that drives it.")
    print()
    print(f"Register clock is the Liberty TT internal energy of the register's clock pin at {CLOCK_SLEW_PS:.0f} ps, "
          f"averaged over its when states, times the clock pin's toggle rate in the workload, at most the "
          f"register's internal power. Register data is the rest of its internal power and the switching power "
          f"of its output. Registers whose inputs and output never toggle draw nothing but clock pin power; "
          f"their internal power is " + ", ".join(
              f"{statistics.median(ratios):.3f} ({len(ratios):,} of {cell})" for cell, ratios in sorted(quiet.items()))
          + " times the Liberty figure (median).")
    print()
    print(f"Cells without a hierarchical name go to the unit that takes most of their fanout, followed through "
          f"further unnamed logic to registers, SRAMs and named cells ({by_backward:,} cells that drive only output "
          f"ports go to the unit of their drivers). A clock buffer goes to a unit when every register below it is "
          f"that unit's, else to the shared trunk; a clock gate goes to the unit of most of its registers "
          f"({mixed_gates} gates clock registers of more than one unit). Physical cells without power: "
          f"{len(physical):,}.")
    print()
    spares = [name for name in instances if name.startswith("spare_cell_")]
    if spares:
        masters = collections.Counter(instances[name][0] for name in spares)
        print(f"Spare cells: {len(spares):,} (" + ", ".join(f"{count:,} {cell}" for cell, count in sorted(masters.items()))
              + f"), {sum(sum(powers[name][1:]) for name in spares) * 1e6:.2f} uW, of which leakage "
              f"{sum(powers[name][3] for name in spares) * 1e6:.2f} uW. Cells that serve them, such as hold buffers "
              f"on their scan inputs, are in their row as well. A clock buffer or gate that also clocks other "
              f"registers goes by those registers.")
        print()
    print(table(["figure", "this table mW", "report mW", "difference mW"],
                [[label, f"{ours * 1e3:.3f}", f"{theirs:.3f}", f"{ours * 1e3 - theirs:+.4f}"]
                 for label, ours, theirs in checks]))
    print()
    if failed:
        fail(f"totals differ from the report by more than {TOLERANCE_MW} mW: {', '.join(failed)}")
    logic_leakage = sum(powers[name][3] for name in instances if not is_sram(instances[name][0]))
    bound = f", bound {args.max_logic_leakage_mw:.3f} mW" if args.max_logic_leakage_mw is not None else ""
    print(f"Leakage outside the SRAM macros: {logic_leakage * 1e3:.3f} mW{bound}.")
    print()
    if args.max_logic_leakage_mw is not None and logic_leakage * 1e3 > args.max_logic_leakage_mw:
        fail(f"leakage outside the SRAM macros {logic_leakage * 1e3:.3f} mW exceeds {args.max_logic_leakage_mw:.3f} mW")

    # SECTION 2
    section("SRAM access rate")
    rows = []
    for name in sorted(name for name in instances if is_sram(instances[name][0])):
        enable = activity.get(f"{name}.ce_in")
        write = activity.get(f"{name}.we_in")
        clock = toggles(f"{name}.clk")
        if enable is None or write is None:
            fail(f"no activity for the enables of {name}")
        _, internal, switching, leakage = powers[name]
        rows.append([name.replace(".u_macro", ""), instances[name][0], f"{enable[1]:.3f}",
                     f"{enable[0] / clock:.3f}", f"{write[1]:.4f}", f"{clock / clock_toggles:.3f}",
                     milli(internal + switching), milli(leakage)])
    headers = ["SRAM", "macro", "ce_in share", "ce_in toggles/cycle", "we_in share", "clock edges/cycle",
               "kit dynamic mW", "kit leakage mW"]
    print(table(headers, rows, ["<", "<"] + [">"] * 6))
    write_tsv(args.tables, "sram_access.tsv", headers, rows)
    print()

    # SECTION 3
    gates = sorted(name for name in instances if is_gate(instances[name][0]))
    gate_rows = []
    for name in gates:
        cell = instances[name][0]
        registers = [sink for sink, _ in registers_below(name, through_gates=False)
                     if not is_sram(instances[sink][0])]
        clock_rate = toggles(f"{name}.CLK")
        gated_rate = toggles(f"{name}.GCLK")
        share = gated_rate / clock_rate
        subtree = []
        stack = list(children.get(name, []))
        while stack:
            current = stack.pop()
            if not is_gate(instances[current][0]):
                subtree.append(current)
                stack.extend(children.get(current, []))
        _, internal, switching, leakage = powers[name]
        tree_power = sum(sum(powers[buffer][1:3]) for buffer in subtree)
        registers_gated = sum(clock_part(sink) for sink in registers)
        registers_free = sum(cells[instances[sink][0]].clock_energy * 1e-15 * clock_rate / 2.0 for sink in registers)
        pin_load = sum(cells[instances[sink][0]].capacitance.get("CLK", 0.0) for sink in registers)
        gate_rows.append({"name": name, "cell": cell, "registers": len(registers), "share": share,
                          "gate": internal + switching + leakage, "switching": switching, "tree": tree_power,
                          "registers_gated": registers_gated, "registers_free": registers_free,
                          "pin_load": pin_load, "unit": unit_of[name], "buffers": len(subtree)})
    voltage = cells[instances[gates[0]][0]].voltage
    ratios = [row["switching"] / (0.5 * voltage ** 2 * row["share"] * clock_toggles * row["pin_load"] * 1e-15)
              for row in gate_rows if row["share"] > 0 and row["pin_load"] > 0 and not row["buffers"]]
    wire_factor = statistics.median(ratios)
    for row in gate_rows:
        if row["share"] > 0:
            net_free = (row["switching"] + row["tree"]) / row["share"]
        else:
            net_free = 0.5 * voltage ** 2 * clock_toggles * row["pin_load"] * 1e-15 * wire_factor
        row["gated"] = row["gate"] + row["tree"] + row["registers_gated"]
        row["free"] = row["registers_free"] + net_free
        row["saving"] = row["free"] - row["gated"]

    section("Clock gates")
    print(f"{len(gates):,} gates: {sum(1 for name in gates if name.startswith('clockgate$'))} from synthesis and "
          f"{sum(1 for name in gates if not name.startswith('clockgate$'))} instantiated. Enable share is the "
          f"gated clock's toggle rate over the gate's clock toggle rate.")
    print()
    bins = [(1, 1), (2, 2), (3, 3), (4, 4), (5, 5), (6, 6), (7, 7), (8, 8), (9, 16), (17, 64), (65, 10 ** 6)]
    rows = []
    for low, high in bins:
        members = [row for row in gate_rows if low <= row["registers"] <= high]
        if not members:
            continue
        label = str(low) if low == high else (f"{low} to {high}" if high < 10 ** 6 else f"{low} or more")
        losing = [row for row in members if row["saving"] < 0]
        rows.append([label, len(members), f"{statistics.mean(row['share'] for row in members):.3f}",
                     sum(1 for row in members if row["share"] == 0),
                     milli(sum(row["gated"] for row in members)), milli(sum(row["free"] for row in members)),
                     milli(sum(row["saving"] for row in members)), len(losing),
                     milli(-sum(row["saving"] for row in losing))])
    headers = ["registers per gate", "gates", "mean enable share", "never open", "gated mW", "ungated mW",
               "saving mW", "gates at a loss", "loss mW"]
    print(table(headers, rows))
    write_tsv(args.tables, "clock_gate_groups.tsv", headers, rows)
    write_tsv(args.tables, "clock_gates.tsv",
              ["gate", "cell", "unit", "registers", "enable_share", "gated_mw", "ungated_mw", "saving_mw"],
              [[row["name"], row["cell"], row["unit"], row["registers"], f"{row['share']:.4f}",
                f"{row['gated'] * 1e3:.5f}", f"{row['free'] * 1e3:.5f}", f"{row['saving'] * 1e3:.5f}"]
               for row in gate_rows])
    print()
    share_bins = [(0.0, 0.0), (0.0, 0.1), (0.1, 0.25), (0.25, 0.5), (0.5, 0.75), (0.75, 0.9), (0.9, 1.0)]
    rows = []
    for low, high in share_bins:
        if high == 0.0:
            members = [row for row in gate_rows if row["share"] == 0]
            label = "0 (never open)"
        else:
            members = [row for row in gate_rows if low < row["share"] <= high + 1e-9]
            label = f"above {low:g} to {high:g}"
        rows.append([label, len(members), sum(row["registers"] for row in members),
                     milli(sum(row["saving"] for row in members))])
    print(table(["enable share", "gates", "registers", "saving mW"], rows))
    print()
    losing = [row for row in gate_rows if row["saving"] < 0]
    print(f"Registers per gate counts the registers that the gate clocks with no further gate between them. "
          f"Gated is the gate's own power (internal, switching of the gated net, leakage), the clock buffers "
          f"below it and those registers' clock pin power. Ungated is the same registers' Liberty clock pin power at "
          f"the full clock rate and the gated net's switching power scaled to the full rate (for a gate that never "
          f"opens, the Liberty clock pin load of its registers times {wire_factor:.2f}, the median ratio of net to "
          f"pin capacitance of the gates that open). The enable logic is not counted. {len(losing):,} gates cost "
          f"more than they save, {milli(-sum(row['saving'] for row in losing))} mW in all; all gates together "
          f"save {milli(sum(row['saving'] for row in gate_rows))} mW.")
    print()

    # Smallest worthwhile group
    gate_cell = collections.Counter(row["cell"] for row in gate_rows).most_common(1)[0][0]
    flop_cell = collections.Counter(instances[name][0] for name in instances
                                    if is_sequential(instances[name][0])).most_common(1)[0][0]
    gate_data = cells[gate_cell]
    flop_data = cells[flop_cell]
    sink_load = wire_factor * flop_data.capacitance["CLK"]
    gate_leak = statistics.median(powers[row["name"]][3] for row in gate_rows if row["cell"] == gate_cell)
    gate_fixed = gate_data.clock_energy + gate_data.capacitance["CLK"] * voltage ** 2 + gate_leak * period * 1e15
    per_register = flop_data.clock_energy + sink_load * voltage ** 2
    rows = []
    for share in (0.05, 0.1, 0.25, 0.5, 0.75, 0.9):
        opened = gate_data.output_energy * share
        size = (gate_fixed + opened) / ((1 - share) * per_register)
        rows.append([f"{share:.2f}", f"{gate_fixed + opened:.3f}", f"{(1 - share) * per_register:.3f}",
                     f"{size:.2f}", math.ceil(size)])
    print(f"Smallest worthwhile group. A gate pays when E_gate + a * E_out < n * (1 - a) * E_reg, so "
          f"n_min = (E_gate + a * E_out) / ((1 - a) * E_reg), with a the enable share and energies per clock cycle "
          f"at TT ({voltage:.2f} V): E_gate = {gate_data.clock_energy:.3f} fJ internal on the clock pin of "
          f"{gate_cell} + {gate_data.capacitance['CLK']:.3f} fF x V^2 of that pin on the leaf net + "
          f"{gate_leak * period * 1e15:.3f} fJ leakage = {gate_fixed:.3f} fJ; E_out = "
          f"{gate_data.output_energy:.3f} fJ internal of its gated clock output; E_reg = "
          f"{flop_data.clock_energy:.3f} fJ internal on the clock pin of {flop_cell} + {sink_load:.3f} fF "
          f"x V^2 for its pin and wire = {per_register:.3f} fJ.")
    print()
    print(table(["enable share a", "gate fJ", "saved per register fJ", "n_min", "smallest group"], rows))
    print()

    # SECTION 4
    section("Clock tree")
    buffers = [name for name, group in groups.items() if group == "clock" and not is_gate(instances[name][0])]
    rows = []
    tree_table = collections.defaultdict(lambda: [0, 0.0, 0, 0, 0, 0, 0.0, 0.0])
    for name in buffers:
        tree_root = name
        while parent[tree_root] is not None and not is_gate(instances[parent[tree_root]][0]):
            tree_root = parent[tree_root]
        above = parent[tree_root]
        tree = design.inputs(tree_root)[0] if above is None else "below gates"
        if name.startswith("sram_clock_buffer"):
            level = "SRAM clock buffer"
        elif name.startswith("clkbuf_leaf_"):
            level = "leaf"
        elif name.startswith("clkbuf_0_"):
            level = "root"
        else:
            level = "trunk"
        entry = tree_table[(tree, level)]
        power = sum(powers[name][1:])
        entry[0] += 1
        entry[1] += power
        gate_pins = [child for child in children.get(name, []) if is_gate(instances[child][0])]
        buffer_pins = [child for child in children.get(name, []) if not is_gate(instances[child][0])]
        register_pins = [sink for sink, _ in loads.get(name, []) if not is_sram(instances[sink][0])]
        sram_pins = [sink for sink, _ in loads.get(name, []) if is_sram(instances[sink][0])]
        entry[2] += len(buffer_pins)
        entry[3] += len(gate_pins)
        entry[4] += len(register_pins)
        entry[5] += len(sram_pins)
        load_gates = sum(cells[instances[child][0]].capacitance["CLK"] for child in gate_pins)
        load_registers = sum(cells[instances[sink][0]].capacitance["CLK"] for sink in register_pins)
        load_all = load_gates + load_registers + sum(
            cells[instances[child][0]].capacitance["A"] for child in buffer_pins) + sum(
            cells[instances[sink][0]].capacitance.get("clk", 0.0) for sink in sram_pins)
        if load_all:
            entry[6] += power * load_gates / load_all
            entry[7] += power * load_registers / load_all
    order = {"gpu_clk": 0, "cfg_clk": 1, "below gates": 2}
    levels = {"root": 0, "trunk": 1, "leaf": 2, "SRAM clock buffer": 3}
    for key in sorted(tree_table, key=lambda item: (order[item[0]], levels[item[1]])):
        entry = tree_table[key]
        rows.append([key[0], key[1], entry[0], milli(entry[1]), entry[2], entry[3], entry[4], entry[5],
                     milli(entry[6]), milli(entry[7])])
    rows.append(["total", "", sum(entry[0] for entry in tree_table.values()),
                 milli(sum(entry[1] for entry in tree_table.values()))] +
                [sum(entry[index] for entry in tree_table.values()) for index in range(2, 6)] +
                [milli(sum(entry[index] for entry in tree_table.values())) for index in (6, 7)])
    headers = ["tree", "level", "buffers", "mW", "buffer loads", "gate loads", "register loads", "SRAM loads",
               "mW for gates", "mW for registers"]
    print(table(headers, rows, ["<", "<"] + [">"] * 8))
    write_tsv(args.tables, "clock_tree.tsv", headers, rows)
    print()
    feeding = [name for name in gates if any(not is_gate(instances[child][0]) for child in children.get(name, []))]
    print(f"Levels follow the clock tree builder's names: the root buffer of each tree, its leaf buffers, and "
          f"the trunk between them. The trees below gates hang from {len(feeding)} gates "
          f"({sum(1 for name in feeding if not name.startswith('clockgate$'))} of them instantiated). The last two "
          f"columns "
          "share each buffer's power among its direct loads by their Liberty pin capacitance, so they hold the "
          "buffers' power that drives gates and registers directly; the rest drives buffers and SRAMs.")
    print()

    # SECTION 5
    section("Hold buffers")
    classes = collections.defaultdict(lambda: [0, 0.0])
    units_hold = collections.defaultdict(lambda: [0, 0.0])
    for name in instances:
        if not name.startswith("hold"):
            continue
        sinks = []
        stack = [name]
        while stack:
            current = stack.pop()
            for net in design.outputs(current):
                for sink, pin in design.sinks.get(net, []):
                    if sink.startswith("hold"):
                        stack.append(sink)
                    else:
                        sinks.append((sink, pin))
        source = name
        while True:
            net = design.inputs(source)[0]
            driver, _ = design.driver.get(net, (None, None))
            if driver and (driver.startswith(("hold", "port_buffer"))):
                source = driver
                continue
            break
        from_port = driver == ""
        kinds = set()
        for sink, pin in sinks:
            cell = instances[sink][0] if sink else ""
            if not sink:
                kinds.add("output ports")
            elif is_sram(cell):
                kinds.add("SRAM inputs")
            elif is_gate(cell):
                kinds.add("ahead of a gate")
            elif is_sequential(cell) and pin == "SI":
                kinds.add("scan between registers")
            elif from_port:
                kinds.add("input ports")
            else:
                kinds.add("functional data")
        label = kinds.pop() if len(kinds) == 1 else "mixed loads"
        power = sum(powers[name][1:])
        classes[label][0] += 1
        classes[label][1] += power
        units_hold[unit_of[name]][0] += 1
        units_hold[unit_of[name]][1] += power
    rows = [[label, entry[0], milli(entry[1])] for label, entry in sorted(classes.items(), key=lambda item: -item[1][0])]
    rows.append(["total", sum(entry[0] for entry in classes.values()), milli(sum(entry[1] for entry in classes.values()))])
    print(table(["class of the loads", "buffers", "mW"], rows))
    write_tsv(args.tables, "hold_classes.tsv", ["class", "buffers", "mw"], rows)
    print()
    rows = [[unit, units_hold[unit][0], milli(units_hold[unit][1])] for unit in UNIT_ORDER if unit in units_hold]
    print(table(["unit of the loads", "buffers", "mW"], rows))
    print()
    print("A buffer's class is that of the pins at the end of its chain of hold buffers: a scan input, an SRAM "
          "input, a gate's enable, or a register's data pin, which counts as an input port when the chain starts "
          "at a port (through port buffers).")
    print()

    # SECTION 6
    section("Busy share and a gate at each unit's root")
    rows = []
    for unit in UNIT_ORDER:
        if not unit.startswith("view") and unit != "input stage":
            continue
        values = power_by[unit]
        clock_power = values["clock buffers"] + values["clock gates"] + values["register clock"]
        short = unit.split(" ", 2)[2] if unit.startswith("view") else unit
        prefix = f"u_view{unit[5]}." if unit.startswith("view") else ""
        flags = []
        for group in BUSY_FLAGS.get(short, []):
            duty = 0.0
            for flag in group:
                matches = [name for name in instances
                           if name.startswith(prefix + flag + "$") and is_sequential(instances[name][0])]
                if len(matches) != 1:
                    fail(f"busy flag {prefix + flag} matches {len(matches)} registers")
                duty += 1.0 - activity[f"{matches[0]}.QN"][1]
            flags.append(duty)
        unit_gates = [row for row in gate_rows if row["unit"] == unit]
        widest = max(unit_gates, key=lambda row: row["share"]) if unit_gates else None
        busy = max(flags + ([widest["share"]] if widest else []))
        least = widest["share"] if widest else busy
        rows.append([unit, f"{max(flags):.3f}" if flags else "", f"{least:.3f}", milli(clock_power),
                     milli(clock_power * (1 - busy)), milli(clock_power * (1 - least))])
    headers = ["unit", "held share", "widest gate share", "clock mW", "saves at held share mW",
               "saves at gate share mW"]
    print(table(headers, rows))
    write_tsv(args.tables, "root_gates.tsv", headers, rows)
    print()
    total_sram_clock = 0.0
    for name in instances:
        cell = instances[name][0]
        if is_sram(cell):
            # Power of the clock edges that the macro takes now, and the share of them that its ce_in would keep:
            # on a clock already gated by ce_in, the edges per cycle equal the enable's share and nothing is saved.
            full = cells[cell].clock_energy * 1e-12 * toggles(f"{name}.clk") / 2.0
            edges = toggles(f"{name}.clk") / clock_toggles
            kept = min(1.0, activity[f"{name}.ce_in"][1] / edges) if edges > 0 else 1.0
            total_sram_clock += full * (1.0 - kept)
    print(f"Gating each SRAM clock with its ce_in would save {milli(total_sram_clock)} mW of the kit's fakeram "
          f"clock power against the clock edges that the macros take now "
          f"({cells[sorted(sram_cells)[0]].clock_energy / 2:.3f} pJ per clock edge, taken on every edge).")


if __name__ == "__main__":
    main()
