#!/usr/bin/env python3
import argparse
import itertools
import os
import re
import shutil
import subprocess
import sys

import lef
import liberty

try:
    import klayout.db as db
except ImportError:
    db = None

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
MIN_COVERAGE = 0.95
METALS = [f"M{number}" for number in range(1, 10)]
SUPPLY_LAYERS = {"M9"}
DBU = 1000
GRID = 0.0005

# PIN SIDES
PIN_SIDES = [
    (re.compile(r"prim_"), "left", {"M4", "M6"}),
    (re.compile(r"desc0_"), "notch floor", {"M5", "M7"}),
    (re.compile(r"desc1_"), "notch wall", {"M4", "M6"}),
    (re.compile(r"(fill0_|fill1_|reg_|scan_)|(gpu_clk|cfg_clk|gpu_rst_n|cfg_rst_n)$"), "bottom", {"M5", "M7"}),
]

SDC_COMMANDS = {
    "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency", "set_clock_transition",
    "set_clock_groups", "set_propagated_clock", "set_timing_derate", "set_driving_cell", "set_input_transition",
    "set_load", "set_input_delay", "set_output_delay", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_case_analysis", "set_disable_timing", "set_max_transition", "set_max_fanout",
    "set_max_capacitance", "group_path", "source", "set", "if", "foreach",
}

# Hand-off constraints hold plain SDC alone: no Tcl of their own and nothing sourced.
HANDOFF_COMMANDS = SDC_COMMANDS - {"source", "set", "if", "foreach"} | {"current_design"}

# Each hand-off command evaluated with object queries standing for their names, one line for what the check needs.
READ_DELAYS = r"""
proc emit {args} { puts [join $args \t] }
proc objects {kind names} { return [lmap name $names { list $kind $name }] }
foreach {command kind} {get_ports port get_pins pin get_cells cell get_clocks clock} {
  proc $command {args} "return \[objects $kind \[lindex \$args end\]\]"
}
proc flatten {items} {
  set found {}
  foreach item $items {
    if {[llength $item] == 2 && [lindex $item 0] in {port pin cell clock}} { lappend found $item } else {
      lappend found {*}[flatten $item]
    }
  }
  return $found
}
proc port_delay {direction args} {
  set side both
  set clock -
  set reference -
  for {set index 0} {$index < [llength $args] - 1} {incr index} {
    set word [lindex $args $index]
    switch -- $word {
      -min { set side min }
      -max { set side max }
      -clock { incr index; set clock [lindex [flatten [lindex $args $index]] 0 1] }
      -reference_pin { incr index; set reference [lindex [flatten [lindex $args $index]] 0 1] }
    }
  }
  foreach item [flatten [lindex $args end]] {
    lassign $item kind name
    if {$kind ne "port"} { emit BADTARGET $direction $kind $name; continue }
    emit DELAY $direction $side $clock $reference $name
  }
}
proc set_input_delay {args} { port_delay input {*}$args }
proc set_output_delay {args} { port_delay output {*}$args }
proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  foreach item [flatten [lindex $args end]] { emit CLOCK $name [lindex $item 1] }
}
proc set_propagated_clock {args} { foreach item [flatten $args] { emit PROPAGATED [lindex $item 1] } }
proc set_case_analysis {value objects} { foreach item [flatten $objects] { emit CASE $value [lindex $item 1] } }
proc set_max_delay {args} {
  set from [lsearch $args -from]
  if {$from >= 0} {
    foreach item [flatten [lindex $args $from+1]] { if {[lindex $item 0] eq "port"} { emit BOUNDED [lindex $item 1] } }
  }
}
foreach command {current_design set_clock_uncertainty set_timing_derate set_driving_cell set_load set_false_path
                 set_input_transition set_clock_latency set_clock_transition set_clock_groups set_min_delay
                 set_multicycle_path set_disable_timing set_max_transition set_max_fanout set_max_capacitance
                 group_path create_generated_clock} {
  proc $command {args} {}
}
source [lindex $argv 0]
"""

SPLIT_COMMANDS = r"""
set text [read [open [lindex $argv 0]]]
set command ""
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} continue
  set trimmed [string trim $command]
  set command ""
  if {$trimmed eq "" || [string index $trimmed 0] eq "#"} continue
  regexp {^\S+} $trimmed first
  puts $first
}
if {[string trim $command] ne ""} { puts "INCOMPLETE" }
"""


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, message):
        print(f"CHECK {message}")

    def fail(self, message):
        print(f"FAIL {message}")
        self.failures += 1


def present(report, path):
    if not os.path.isfile(path):
        report.fail(f"{os.path.basename(path)} was not written")
        return False
    if os.path.getsize(path) == 0:
        report.fail(f"{os.path.basename(path)} is empty")
        return False
    return True


def region_of(points):
    return db.Region(db.Polygon([db.Point(round(x * DBU), round(y * DBU)) for x, y in points]))


def box_region(x0, y0, x1, y1):
    return region_of([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])


def um2(area):
    return area / (DBU * DBU)


# NETLIST, SPEF, SDC AND GDS
def netlist_ports(path):
    with open(path) as source:
        text = source.read()
    modules = re.findall(r"^\s*module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if len(modules) != 1 or modules[0][0] != "magpie_tsu":
        raise ValueError(f"expected the one module magpie_tsu, found {[name for name, _ in modules]}")
    if text.count("endmodule") != 1:
        raise ValueError("no single endmodule")
    header = {name.strip() for name in modules[0][1].split(",") if name.strip()}
    ports = {}
    declared = set()
    declarations = re.findall(r"^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", text, re.M)
    for direction, msb, lsb, names in declarations:
        for name in (name.strip() for name in names.split(",")):
            declared.add(name)
            if msb:
                low, high = sorted((int(msb), int(lsb)))
                for bit in range(low, high + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    if header != declared:
        raise ValueError(f"header and declarations differ: {sorted(header ^ declared)[:5]}")
    instances = len(re.findall(r"^[ \t]*(?!module\b|input\b|output\b|inout\b|wire\b|assign\b)[A-Za-z_]\w*[ \t]+"
                               r"(?:\\\S+|[A-Za-z_]\w*)[ \t]*\(", text, re.M))
    return ports, instances


def spef_summary(path):
    names = {}
    ports = set()
    nets = ends = 0
    section = None
    with open(path) as source:
        first = source.readline()
        if not first.startswith("*SPEF"):
            raise ValueError("no *SPEF header")
        design = None
        for line in source:
            if line.startswith("*DESIGN "):
                design = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif line.startswith("*END"):
                ends += 1
            elif section == "map" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                name = line.split()[0]
                ports.add(names.get(name, name))
    if design != "magpie_tsu":
        raise ValueError(f"design {design!r}")
    if not nets or nets != ends:
        raise ValueError(f"{nets} *D_NET against {ends} *END")
    return ports, nets


def handoff_delays(path, ports):
    """Every port's delays in a hand-off SDC, with the clock and reference pin of each, and the ports that need none."""
    tclsh = shutil.which("tclsh")
    if not tclsh:
        raise ValueError("no tclsh to read it with")
    result = subprocess.run([tclsh, "/dev/stdin", path], input=READ_DELAYS, capture_output=True, text=True, timeout=300)
    if result.returncode:
        raise ValueError(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "tclsh failed")
    delays = {}
    clocks = {}
    propagated = set()
    exempt = {}
    for line in result.stdout.splitlines():
        words = line.split("\t")
        kind = words[0]
        if kind == "DELAY":
            _, direction, side, clock, reference, port = words[:6]
            sides = ("min", "max") if side == "both" else (side,)
            for one in sides:
                delays.setdefault(port, {})[one] = (direction, clock, reference)
        elif kind == "CLOCK":
            clocks[words[1]] = words[2]
            exempt[words[2]] = f"the source of clock {words[1]}"
        elif kind == "PROPAGATED":
            propagated.add(words[1])
        elif kind == "CASE":
            exempt[words[2]] = f"held at {words[1]} by case analysis"
        elif kind == "BOUNDED":
            exempt.setdefault(words[1], "bounded by set_max_delay from the port")
        elif kind == "BADTARGET":
            raise ValueError(f"a port delay is set on {words[2]} {words[3]}")
        else:
            raise ValueError(f"unread line: {line[:80]}")
    return delays, clocks, propagated, exempt


def check_sdc_session(report, name, session, corner, exempt, ports):
    """What the timer printed when it read a hand-off SDC alone at one corner."""
    label = os.path.basename(session)
    if not present(report, session):
        return
    with open(session) as source:
        text = source.read()
    read = re.search(r"^BEGIN READ (.*?)\n(.*?)^END READ$", text, re.S | re.M)
    if not read or not text.rstrip().endswith("DONE") or os.path.basename(read.group(1)) != name:
        report.fail(f"{label}: the timer did not read {name} to the end")
        return
    complaints = [line for line in read.group(2).splitlines() if line.strip()]
    if complaints:
        report.fail(f"{name} does not read alone at {corner}: {' | '.join(complaints[:3])}")
    unconstrained = re.search(r"^BEGIN UNCONSTRAINED\n(.*?)^END UNCONSTRAINED$", text, re.S | re.M)
    slacks = re.findall(r"^worst slack (max|min) (\S+)$", text, re.M)
    if not unconstrained or len(slacks) != 2:
        report.fail(f"{label} has no list of unconstrained ports or no worst slacks")
        return
    missing = []
    endpoints = []
    heading = ""
    for line in unconstrained.group(1).splitlines():
        if line.startswith("Warning"):
            heading = line
        elif line.strip():
            (missing if "missing set_input_delay" in heading else endpoints).append(line.strip())
    undelayed = [port for port in missing if port not in exempt]
    if undelayed:
        report.fail(f"{name} at {corner}: the timer finds {len(undelayed)} ports without an input delay: "
                    f"{', '.join(undelayed[:5])}")
    elif not complaints:
        port_ends = [port for port in endpoints if port in ports]
        report.check(f"{name} at {corner}: read alone by the timer with no error or warning; worst slack setup "
                     f"{slacks[0][1]} ps, hold {slacks[1][1]} ps; without an input delay: "
                     f"{', '.join(missing) or 'none'}; unconstrained endpoints {len(endpoints)}, "
                     f"{len(port_ends)} of them ports")


def sdc_commands(path, allowed=SDC_COMMANDS):
    tclsh = shutil.which("tclsh")
    if not tclsh:
        raise ValueError("no tclsh to read it with")
    result = subprocess.run([tclsh, "/dev/stdin", path], input=SPLIT_COMMANDS, capture_output=True, text=True,
                            timeout=60)
    if result.returncode:
        raise ValueError(result.stderr.strip().splitlines()[-1] if result.stderr.strip() else "tclsh failed")
    commands = result.stdout.split()
    if "INCOMPLETE" in commands:
        raise ValueError("ends inside a command")
    unknown = sorted(set(commands) - allowed)
    if unknown:
        raise ValueError(f"commands outside SDC: {unknown}")
    return commands


# LIBERTY CORNERS
def tree_tables(cell):
    tables = {}
    for arc in cell.arcs:
        if arc.kind == "max_clock_tree_path":
            for name, table in arc.tables.items():
                tables[(arc.pin, name)] = table
    return tables


def grid(table):
    if len(table.indices) == 2:
        return list(itertools.product(*table.indices))
    if len(table.indices) == 1:
        return [(point,) for point in table.indices[0]]
    return [()]


def compare_corners(report, slow, fast):
    slow_arcs = {arc.key: arc for arc in slow.arcs}
    fast_arcs = {arc.key: arc for arc in fast.arcs}
    shared = [key for key in slow_arcs if key in fast_arcs]
    alone = len(slow_arcs) + len(fast_arcs) - 2 * len(shared)
    slow_tree, fast_tree = tree_tables(slow), tree_tables(fast)
    points = {"delay": 0, "setup": 0, "hold": 0}
    higher = {"delay": 0, "setup": 0, "hold": 0}
    raw_higher = {"setup": 0, "hold": 0}
    tables = 0
    examples = []
    for key in shared:
        slow_arc, fast_arc = slow_arcs[key], fast_arcs[key]
        family = "setup" if re.match(r"(setup|recovery)_", slow_arc.kind) else \
            "hold" if re.match(r"(hold|removal)_", slow_arc.kind) else "delay"
        for name, slow_table in slow_arc.tables.items():
            if name not in fast_arc.tables:
                continue
            tables += 1
            fast_table = fast_arc.tables[name]
            insertion = None
            if family != "delay":
                edge = "cell_fall" if slow_arc.kind.endswith("_falling") else "cell_rise"
                insertion = (slow_tree.get((slow_arc.related, edge)), fast_tree.get((slow_arc.related, edge)))
                if None in insertion:
                    report.fail(f"no clock tree delay for {slow_arc.related} to compare {key[0]} {slow_arc.kind} with")
                    return
            for point in grid(slow_table):
                slow_value, fast_value = slow_table.at(*point), fast_table.at(*point)
                if family != "delay":
                    raw_higher[family] += fast_value >= slow_value
                    slow_clock, fast_clock = insertion[0].at(point[0]), insertion[1].at(point[0])
                    if family == "setup":
                        slow_value, fast_value = slow_value + slow_clock, fast_value + fast_clock
                    else:
                        slow_value, fast_value = slow_clock - slow_value, fast_clock - fast_value
                points[family] += 1
                if fast_value >= slow_value:
                    higher[family] += 1
                    if len(examples) < 3:
                        examples.append(f"{key[0]} {slow_arc.kind} {name} at {point}: "
                                        f"FF {fast_value:.2f} SS {slow_value:.2f}")
    report.check(f"corners: {len(shared)} arcs in both Liberty views ({alone} in one only), {tables} tables; "
                 f"FF not below SS at {higher['delay']} of {points['delay']} delay points, "
                 f"{higher['setup']} of {points['setup']} setup and {higher['hold']} of {points['hold']} hold points "
                 f"with the clock insertion added back")
    report.check(f"corners: read at the clock pin, {raw_higher['setup']} setup and {raw_higher['hold']} hold points "
                 f"are not lower at FF, as the insertion shrinks more than the data paths")
    if not tables or not points["delay"]:
        report.fail("corners: no table present in both Liberty views")
    if sum(higher.values()):
        report.fail(f"corners: {sum(higher.values())} points are not faster at FF, e.g. {'; '.join(examples)}")


# ABSTRACT
def touches(side, box, notch, size):
    x0, y0, x1, y1 = box
    width, height = size
    inside = x0 >= -GRID and y0 >= -GRID and x1 <= width + GRID and y1 <= height + GRID
    if side == "left":
        return inside and abs(x0) < GRID
    if side == "bottom":
        return inside and abs(y0) < GRID
    if side == "notch floor":
        return inside and abs(y1 - notch[1]) < GRID and x0 >= notch[0] - GRID
    if side == "notch wall":
        return inside and abs(x1 - notch[0]) < GRID and y0 >= notch[1] - GRID
    raise ValueError(side)


def notch_of(die):
    notch_x = round(0.6 * die[2] / SITE_WIDTH) * SITE_WIDTH
    notch_y = round(0.55 * die[3] / ROW_HEIGHT) * ROW_HEIGHT
    return tuple(round(value, 6) for value in (notch_x, notch_y, die[2], die[3]))


def check_abstract(report, macro, rules, die, blockages, ports):
    width, height = macro.size
    if (0.0, 0.0, width, height) == die:
        report.check(f"abstract SIZE {width} x {height} um is the DEF's die")
    else:
        report.fail(f"abstract SIZE {width} x {height} um is not the DEF's die {die}")
    notch = notch_of(die)
    if notch not in [tuple(round(value, 6) for value in box) for box in blockages]:
        report.fail(f"the DEF has no hard placement blockage over the notch {notch}")
    notch_region = box_region(*notch)
    body = box_region(*die) - notch_region
    l_area = um2(body.area())
    report.check(f"notch from ({notch[0]:.3f}, {notch[1]:.3f}), L area {l_area:.1f} um2")

    # NOTCH AND LAYERS
    pin_shapes = [(pin.name, layer, points) for pin in macro.pins.values() for layer, points in pin.shapes]
    intruders = []
    for owner, layer, points in pin_shapes + [("OBS", layer, points) for layer, points in macro.obstructions]:
        if not (region_of(points) & notch_region).is_empty():
            intruders.append(f"{owner} on {layer} at {lef.box(points)}")
    if intruders:
        report.fail(f"{len(intruders)} shapes lie in the notch, e.g. {'; '.join(intruders[:3])}")
    else:
        report.check(f"notch: none of {len(pin_shapes)} pin shapes and {len(macro.obstructions)} obstruction "
                     f"rectangles enters it")
    obstruction_layers = sorted({layer for layer, _ in macro.obstructions}, key=list(rules).index)
    strays = [layer for layer in obstruction_layers if rules.get(layer, {}).get("type") not in ("ROUTING", "CUT")]
    if strays:
        report.fail(f"obstructions on layers that are neither metal nor cut: {strays}")
    report.check(f"obstruction layers: {' '.join(obstruction_layers)}")

    # PIN ACCESS
    crowded = []
    for layer in sorted({layer for _, layer, _ in pin_shapes}):
        spacing = round(rules[layer]["spacing"] * DBU)
        blocked = db.Region()
        for shape_layer, points in macro.obstructions:
            if shape_layer == layer:
                blocked.insert(region_of(points))
        for name, shape_layer, points in pin_shapes:
            if shape_layer == layer and not (region_of(points).sized(spacing - 1) & blocked).is_empty():
                crowded.append(f"{name} on {layer}")
    if crowded:
        report.fail(f"{len(crowded)} pins lie within their layer's spacing of an obstruction, e.g. {crowded[:3]}")
    else:
        report.check("pin access: every pin stands clear of the obstructions by its layer's spacing")

    # COVER OF EACH METAL
    for layer in METALS:
        blocked = db.Region()
        own = db.Region()
        for shape_layer, points in macro.obstructions:
            if shape_layer == layer:
                blocked.insert(region_of(points))
        for _, shape_layer, points in pin_shapes:
            if shape_layer == layer:
                own.insert(region_of(points))
        blocked_share = um2((blocked.merged() & body).area()) / l_area
        covered_share = um2(((blocked + own).merged() & body).area()) / l_area
        line = f"{layer} obstruction covers {100 * blocked_share:.2f}% of the L"
        if own.count():
            line += f", {100 * covered_share:.2f}% with the block's own pins there"
        if covered_share >= MIN_COVERAGE:
            report.check(line)
        else:
            report.fail(f"{line}, below {100 * MIN_COVERAGE:.0f}%")

    # PINS AGAINST THE NETLIST
    supplies = {name: pin for name, pin in macro.pins.items() if pin.use in ("POWER", "GROUND")}
    signals = {name: pin for name, pin in macro.pins.items() if name not in supplies}
    extra = sorted(set(signals) - set(ports))
    missing = sorted(set(ports) - set(signals))
    if extra or missing:
        report.fail(f"LEF pins not in the netlist {extra[:5]} ({len(extra)}), "
                    f"ports without a LEF pin {missing[:5]} ({len(missing)})")
    else:
        report.check(f"{len(signals)} signal pins in the LEF are exactly the netlist's ports")
    turned = [name for name, pin in signals.items() if name in ports and pin.direction.lower() != ports[name]]
    if turned:
        report.fail(f"{len(turned)} LEF pins disagree with the netlist's direction, e.g. {turned[:3]}")
    if sorted(pin.use for pin in supplies.values()) != ["GROUND", "POWER"]:
        report.fail(f"supply pins {sorted(supplies)} are not one power and one ground pin")

    # PIN SIDES AND LAYERS
    counts = {}
    wrong = []
    for name, pin in sorted(signals.items()):
        rule = next((rule for rule in PIN_SIDES if rule[0].match(name)), None)
        if rule is None:
            wrong.append(f"{name} has no side in the pin table")
            continue
        _, side, layers = rule
        if not pin.shapes:
            wrong.append(f"{name} has no shape")
        for layer, points in pin.shapes:
            if layer not in layers:
                wrong.append(f"{name} on {layer}, not {'/'.join(sorted(layers))}")
            if not touches(side, lef.box(points), notch, macro.size):
                wrong.append(f"{name} at {lef.box(points)} is off the {side} edge")
        counts.setdefault(side, [0, set()])
        counts[side][0] += 1
        counts[side][1].update(layer for layer, _ in pin.shapes)
    for name, pin in sorted(supplies.items()):
        for layer, points in pin.shapes:
            x0, y0, x1, y1 = lef.box(points)
            if layer not in SUPPLY_LAYERS or y1 - y0 <= x1 - x0:
                wrong.append(f"{name} shape on {layer} at {(x0, y0, x1, y1)} is not an upright strap on "
                             f"{'/'.join(sorted(SUPPLY_LAYERS))}")
        report.check(f"{name}: {len(pin.shapes)} straps on {' '.join(sorted({layer for layer, _ in pin.shapes}))}")
    for side, (count, layers) in counts.items():
        report.check(f"{side} edge: {count} pins on {' '.join(sorted(layers))}")
    if wrong:
        report.fail(f"{len(wrong)} pin shapes are off their edge or layer, e.g. {'; '.join(wrong[:3])}")
    return signals


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views", help="folder of the hand-off views")
    parser.add_argument("tech", help="technology LEF of the kit")
    parser.add_argument("func_sdc", help="the project's functional constraints")
    args = parser.parse_args()
    report = Report()

    def view(name):
        return os.path.join(args.views, name)

    if db is None:
        report.fail("the klayout Python module is missing")
    rules = lef.layer_rules(args.tech) if present(report, args.tech) else {}

    # ROUTED DEF
    die = None
    blockages = []
    if present(report, view("magpie_tsu.def")):
        try:
            die, blockages = lef.def_outline(view("magpie_tsu.def"))
            with open(view("magpie_tsu.def"), "rb") as source:
                source.seek(max(0, os.path.getsize(view("magpie_tsu.def")) - 200))
                if b"END DESIGN" not in source.read():
                    raise ValueError("no END DESIGN")
            report.check(f"magpie_tsu.def: die {die[2]} x {die[3]} um")
        except (OSError, ValueError) as error:
            report.fail(f"magpie_tsu.def does not parse: {error}")
            die = None

    # NETLIST
    ports = None
    if present(report, view("magpie_tsu.v")):
        try:
            ports, instances = netlist_ports(view("magpie_tsu.v"))
            report.check(f"magpie_tsu.v: {len(ports)} port bits, {instances} instances")
        except (OSError, ValueError) as error:
            report.fail(f"magpie_tsu.v does not parse: {error}")

    # PARASITICS
    if present(report, view("magpie_tsu.spef")):
        try:
            spef_ports, nets = spef_summary(view("magpie_tsu.spef"))
            report.check(f"magpie_tsu.spef: {nets} nets, {len(spef_ports)} ports")
            if ports is not None and spef_ports != set(ports):
                report.fail(f"magpie_tsu.spef ports differ from the netlist's: {sorted(spef_ports ^ set(ports))[:5]}")
        except (OSError, ValueError) as error:
            report.fail(f"magpie_tsu.spef does not parse: {error}")

    # GDS
    if present(report, view("magpie_tsu.gds")) and db is not None:
        try:
            layout = db.Layout()
            layout.read(view("magpie_tsu.gds"))
            tops = [cell.name for cell in layout.top_cells()]
            bbox = layout.top_cells()[0].dbbox() if tops else None
            if tops != ["magpie_tsu"]:
                report.fail(f"magpie_tsu.gds has top cells {tops}")
            elif die and (bbox.left < -GRID or bbox.bottom < -GRID or bbox.right > die[2] + GRID
                          or bbox.top > die[3] + GRID):
                report.fail(f"magpie_tsu.gds reaches beyond the die: {bbox}")
            else:
                report.check(f"magpie_tsu.gds: top cell magpie_tsu, {layout.cells()} cells, "
                             f"extent {bbox.width():.3f} x {bbox.height():.3f} um")
            if tops == ["magpie_tsu"] and die:
                notch = db.Region(db.DBox(*notch_of(die)).to_itype(layout.dbu))
                top = layout.top_cells()[0]
                entering = []
                for index in layout.layer_indexes():
                    inside = db.Region(top.begin_shapes_rec(index)) & notch
                    if not inside.is_empty():
                        entering.append(f"{layout.get_info(index)} ({inside.area() * layout.dbu ** 2:.1f} um2)")
                if entering:
                    report.fail(f"magpie_tsu.gds has shapes in the notch on {len(entering)} layers: {', '.join(entering[:5])}")
                else:
                    report.check(f"magpie_tsu.gds: no shape of its {len(layout.layer_indexes())} layers enters the notch")
        except (RuntimeError, IndexError) as error:
            report.fail(f"magpie_tsu.gds does not read: {error}")

    # CONSTRAINTS
    # The hand-off files are plain SDC, resolved on the layout: every port that switches has a minimum and a
    # maximum delay, each with its clock and the register clock pin it counts from, and every clock is
    # propagated. A parent's timing tool, with the hand-off netlist, SPEF and the kit's Liberty alone, must read
    # them with no error or warning.
    for mode in ("func", "shift"):
        name = f"magpie_tsu_{mode}.sdc"
        if not present(report, view(name)):
            continue
        try:
            commands = sdc_commands(view(name), HANDOFF_COMMANDS)
            delays, clocks, propagated, exempt = handoff_delays(view(name), ports)
        except (OSError, ValueError, subprocess.TimeoutExpired) as error:
            report.fail(f"{name} is not plain SDC: {error}")
            continue
        report.check(f"{name}: {len(commands)} commands, {sum(len(sides) for sides in delays.values())} port delays, "
                     f"clocks {', '.join(sorted(clocks))}")
        unpropagated = sorted(set(clocks) - propagated)
        if unpropagated:
            report.fail(f"{name}: clocks {unpropagated} are not propagated")
        if ports is None:
            report.fail(f"{name}: no netlist ports to check the delays against")
            continue
        missing = []
        for port, direction in sorted(ports.items()):
            if port in exempt:
                continue
            found = delays.get(port, {})
            for side in ("min", "max"):
                if side not in found:
                    missing.append(f"{port} has no {side} {direction} delay")
                elif found[side][0] != direction:
                    missing.append(f"{port} has an {found[side][0]} delay")
                elif "-" in found[side][1:]:
                    missing.append(f"{port} {side} delay lacks its clock or reference pin")
        if missing:
            report.fail(f"{name}: {len(missing)} port delays missing or incomplete: {'; '.join(missing[:4])}")
        else:
            held = ", ".join(f"{port} ({reason})" for port, reason in sorted(exempt.items()))
            report.check(f"{name}: {len(ports) - len(exempt)} ports with minimum and maximum delays, clock and "
                         f"reference pin; without delays: {held}")
        references = sorted({side[2] for sides in delays.values() for side in sides.values()})
        report.check(f"{name}: reference pins {', '.join(references)}")
        for corner in ("SS", "FF"):
            check_sdc_session(report, name, view(f"sdc_read_{mode}_{corner}.txt"), corner, exempt, ports)
    if present(report, view("magpie_tsu_views.sdc")) and os.path.isfile(args.func_sdc):
        with open(args.func_sdc) as source:
            expected = [line for line in source if not line.startswith("set_driving_cell")]
        with open(view("magpie_tsu_views.sdc")) as source:
            actual = source.readlines()
        if actual != expected or any("set_driving_cell" in line for line in actual):
            report.fail("magpie_tsu_views.sdc is not the functional constraints without set_driving_cell")
        else:
            report.check("magpie_tsu_views.sdc: the functional constraints without set_driving_cell")
    elif not os.path.isfile(args.func_sdc):
        report.fail(f"{args.func_sdc} was not found")

    # ABSTRACT
    signals = None
    if present(report, view("magpie_tsu_raw.lef")):
        try:
            raw = lef.read(view("magpie_tsu_raw.lef"))
            report.check(f"magpie_tsu_raw.lef: {len(raw.pins)} pins, {len(raw.obstructions)} obstruction shapes")
        except (OSError, ValueError) as error:
            report.fail(f"magpie_tsu_raw.lef does not parse: {error}")
    if present(report, view("magpie_tsu.lef")):
        try:
            macro = lef.read(view("magpie_tsu.lef"))
            size = os.path.getsize(view("magpie_tsu.lef"))
            report.check(f"magpie_tsu.lef: macro {macro.name}, {len(macro.pins)} pins, "
                         f"{len(macro.obstructions)} obstruction rectangles, {size} bytes")
            if macro.name != "magpie_tsu":
                report.fail(f"magpie_tsu.lef describes {macro.name}")
            origin = macro.statements.get("ORIGIN", (None, []))[1]
            symmetry = macro.statements.get("SYMMETRY", (None, []))[1]
            clocks = {name: pin.use for name, pin in macro.pins.items() if name in ("gpu_clk", "cfg_clk")}
            if [float(value) for value in origin] != [0.0, 0.0] or sorted(symmetry) != ["X", "Y"]:
                report.fail(f"magpie_tsu.lef: ORIGIN {origin or 'missing'}, SYMMETRY {symmetry or 'missing'}; "
                            f"expected ORIGIN 0 0 and SYMMETRY X Y")
            elif clocks != {"gpu_clk": "CLOCK", "cfg_clk": "CLOCK"}:
                report.fail(f"magpie_tsu.lef: clock pins are not all USE CLOCK: {clocks}")
            else:
                others = sorted(name for name, pin in macro.pins.items() if pin.use == "CLOCK" and name not in clocks)
                if others:
                    report.fail(f"magpie_tsu.lef: pins {others[:5]} are USE CLOCK and clock no register")
                else:
                    report.check("magpie_tsu.lef: ORIGIN 0 0, SYMMETRY X Y, gpu_clk and cfg_clk USE CLOCK")
            if die is None or ports is None or db is None or not rules:
                report.fail("magpie_tsu.lef: the abstract checks need the DEF, the netlist, the kit's LEF and klayout")
            else:
                signals = check_abstract(report, macro, rules, die, blockages, ports)
        except (OSError, ValueError) as error:
            report.fail(f"magpie_tsu.lef does not parse: {error}")

    # TIMING MODELS
    cells = {}
    for corner in ("SS", "FF"):
        name = f"magpie_tsu_{corner}.lib"
        if not present(report, view(name)):
            continue
        try:
            library, found = liberty.read(view(name))
        except (OSError, ValueError, KeyError, IndexError) as error:
            report.fail(f"{name} does not parse: {error}")
            continue
        if "magpie_tsu" not in found:
            report.fail(f"{name} has no cell magpie_tsu (cells {sorted(found)[:3]})")
            continue
        cell = found["magpie_tsu"]
        cells[corner] = cell
        library_name = library.args[0] if library.args else ""
        report.check(f"{name}: library {library_name}, cell magpie_tsu, {len(cell.pins)} pins, {len(cell.arcs)} arcs")
        if die is not None:
            x0, y0, x1, y1 = notch_of(die)
            footprint = die[2] * die[3] - (x1 - x0) * (y1 - y0)
            if abs(cell.area - footprint) > 0.01:
                report.fail(f"{name}: area {cell.area} um2, not the L's {footprint:.4f} um2")
            else:
                report.check(f"{name}: area {cell.area} um2, the L")
        if library_name != f"magpie_tsu_{corner}":
            report.fail(f"{name} holds library {library_name}, not magpie_tsu_{corner}")
        if signals is not None and set(cell.pins) != set(signals):
            report.fail(f"{name} pins differ from the LEF's: {sorted(set(cell.pins) ^ set(signals))[:5]}")
        elif signals is None:
            report.fail(f"{name}: no LEF pins to compare with")
    if len(cells) == 2:
        compare_corners(report, cells["SS"], cells["FF"])
    else:
        report.fail("corners: both Liberty views are needed to compare them")

    if report.failures:
        print(f"FAIL views: {report.failures} failures")
        sys.exit(1)
    print("PASS views")


if __name__ == "__main__":
    main()
