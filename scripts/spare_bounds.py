import gzip
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import liberty  # noqa: E402


def fail(message):
    sys.exit(f"spare_bounds: {message}")


# KIT FILES
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM = os.path.join(FLOW_HOME, "platforms", "asap7")
LIB_DIR = os.path.join(PLATFORM, "lib", "NLDM")
SET_RC = os.path.join(PLATFORM, "setRC.tcl")

VT_SUFFIX = {"LVT": "L", "RVT": "R", "SLVT": "SL"}
FAMILY_DATE = {"SIMPLE": "211120", "AO": "211120", "OA": "211120", "INVBUF": "220122", "SEQ": "220123"}
FAMILY = {
    "NAND2": "SIMPLE", "NOR2": "SIMPLE", "OR2": "SIMPLE", "AND2": "SIMPLE", "TIEHI": "SIMPLE", "TIELO": "SIMPLE",
    "INV": "INVBUF", "BUF": "INVBUF", "HB": "INVBUF",
    "AO22": "AO", "AOI22": "AO", "AO322": "AO",
    "OAI21": "OA", "OAI22": "OA",
    "SDFH": "SEQ",
}


def library_path(family, vt, corner):
    stem = f"asap7sc7p5t_{family}_{vt}_{corner}_nldm_{FAMILY_DATE[family]}.lib"
    for path in (os.path.join(LIB_DIR, stem), os.path.join(LIB_DIR, stem + ".gz")):
        if os.path.exists(path):
            return path
    fail(f"no Liberty file {stem}[.gz] in {LIB_DIR}")


# LIBERTY
# The kit's files run to tens of megabytes, so a cell's group is cut out of the text by brace matching and
# parsed together with the library header, which holds the table templates.
TEXTS = {}


def library_text(path):
    if path not in TEXTS:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            TEXTS[path] = handle.read()
    return TEXTS[path]


class Cell:
    def __init__(self, name, path):
        text = library_text(path)
        start = text.find(f"cell ({name})")
        if start < 0:
            fail(f"cell {name} is not in {path}")
        header = text[:text.find("cell (")]
        depth = 0
        for brace in re.finditer(r"[{}]", text[start:]):
            depth += 1 if brace.group() == "{" else -1
            if depth == 0:
                break
        else:
            fail(f"cell {name} in {path} has no closing brace")
        # The INVBUF files write a cell's area without its semicolon.
        block = re.sub(r"^(\s*area\s*:\s*[\d.]+)\s*$", r"\1;", text[start:start + brace.end()], flags=re.M)
        top = liberty.parse(header + block + "\n}\n")
        library = top.find("library")[0]
        group = library.find("cell")[0]
        self.name = name
        self.path = path
        self.group = group
        self.area = float(group.attributes["area"][0])
        self.templates = {template.args[0]: template for kind in ("lu_table_template", "power_lut_template")
                          for template in library.find(kind)}
        self.pins = {pin.args[0]: pin for pin in liberty.pins_of(group)}

    def pin(self, name):
        if name not in self.pins:
            fail(f"{self.name} has no pin {name} in {self.path}")
        return self.pins[name]

    def capacitance(self, pin):
        return float(self.pin(pin).attributes["capacitance"][0])

    def inputs(self):
        return [name for name, pin in self.pins.items()
                if pin.attributes.get("direction") == ["input"] and "clock" not in pin.attributes]

    def table(self, pin, related, kind):
        for timing in self.pin(pin).find("timing"):
            if timing.attributes.get("related_pin") != [related]:
                continue
            if timing.attributes.get("timing_type", ["combinational"])[0] not in ("combinational", "rising_edge"):
                continue
            for group in timing.groups:
                if group.kind == kind:
                    return liberty.Table(group, self.templates)
        fail(f"{self.name}: no {kind} table from {related} to {pin} in {self.path}")

    def arc(self, pin, related, slew, load):
        """Worst delay and output slew over both edges of one arc."""
        delay = max(self.table(pin, related, kind).value(input_net_transition=slew,
                                                        total_output_net_capacitance=load)
                    for kind in ("cell_rise", "cell_fall"))
        out_slew = max(self.table(pin, related, kind).value(input_net_transition=slew,
                                                           total_output_net_capacitance=load)
                       for kind in ("rise_transition", "fall_transition"))
        return delay, out_slew

    def worst(self, slew, load, output="Y"):
        return max(self.arc(output, related, slew, load) for related in self.inputs())

    def leakage(self):
        # The kit gives one leakage_power group without a when condition, the mean over the input states.
        for group in self.group.find("leakage_power"):
            if "when" not in group.attributes and group.attributes.get("related_pg_pin") == ["VDD"]:
                return float(group.attributes["value"][0]) * 1e-12
        fail(f"{self.name}: no unconditional VDD leakage_power in {self.path}")

    def clock_energy(self, pin, slew):
        """Internal energy of one clock cycle (a rise and a fall), mean over the when states, summed over
        the supplies as the project's power analysis does, fJ."""
        by_supply = {}
        for power in self.pin(pin).find("internal_power"):
            edges = {group.kind: liberty.Table(group, self.templates) for group in power.groups}
            if set(edges) != {"rise_power", "fall_power"}:
                fail(f"{self.name}/{pin}: internal_power without rise and fall tables in {self.path}")
            supply = power.attributes.get("related_pg_pin", [""])[0]
            by_supply.setdefault(supply, []).append(sum(edge.at(slew) for edge in edges.values()))
        if not by_supply:
            fail(f"{self.name}/{pin}: no internal_power in {self.path}")
        return sum(sum(cycles) / len(cycles) for cycles in by_supply.values())


CELLS = {}


def cell(kind, vt, corner):
    base = re.match(r"[A-Z]+[0-9]*", kind).group()
    if base.startswith(("TIEHI", "TIELO")):
        base = base[:5]
    family = FAMILY.get(base) or FAMILY.get(re.match(r"[A-Z]+", kind).group())
    if family is None:
        fail(f"no library family known for {kind}")
    key = (kind, vt, corner)
    if key not in CELLS:
        CELLS[key] = Cell(f"{kind}_ASAP7_75t_{VT_SUFFIX[vt]}", library_path(family, vt, corner))
    return CELLS[key]


# WIRE
def layer_rc(path):
    if not os.path.exists(path):
        fail(f"no wire parasitics file {path}")
    layers = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", line)
            if found:
                layers[found.group(1)] = (float(found.group(2)), float(found.group(3)))
    for layer in ("M3", "M4"):
        if layer not in layers:
            fail(f"{path} gives no resistance and capacitance for {layer}")
    return layers


LAYERS = layer_rc(SET_RC)
# A fix's detour runs on M3 and M4 in equal shares. Units are those of the Liberty files: kohm and fF per um.
WIRE_R = (LAYERS["M3"][0] + LAYERS["M4"][0]) / 2
WIRE_C_DRAWN = (LAYERS["M3"][1] + LAYERS["M4"][1]) / 2


def driven(driver, length, pin_load, slew, wire_c, output="Y"):
    """Delay and slew at the far end of a wire of the given length that a cell drives into a pin load."""
    wire = wire_c * length
    delay, out_slew = driver.worst(slew, wire + pin_load, output)
    elmore = WIRE_R * length * (wire / 2 + pin_load)
    return delay + elmore, math.hypot(out_slew, math.log(9) * elmore)


def solve(function, low, high, target, steps=60):
    """The x in [low, high] where an increasing function reaches target."""
    if function(low) > target:
        return low
    if function(high) < target:
        return high
    for _ in range(steps):
        middle = (low + high) / 2
        if function(middle) < target:
            low = middle
        else:
            high = middle
    return (low + high) / 2


print(f"Kit: {PLATFORM}")
print(f"M3/M4 wire from setRC.tcl: {WIRE_R * 1000:.1f} ohm/um, {WIRE_C_DRAWN:.4f} fF/um")
print()

# CALIBRATION
# Release 1.3's first ECO layout: a NOR2xp33 (RVT) beside the limit register drove 48 um to an AO322 input
# at merge_rate at 0.42 ns of slew at SS. The flow's per-layer capacitance is scaled until the Liberty slew
# meets that figure; the scale stands for coupling in a dense region and the route's own jogs and vias.
CAL_LENGTH = 48.0
CAL_SLEW = 420.0
CAL_INPUT_SLEW = 40.0
cal_driver = cell("NOR2xp33", "RVT", "SS")
cal_load = cell("AO322x2", "SLVT", "SS").capacitance("A3")
scale = solve(lambda k: driven(cal_driver, CAL_LENGTH, cal_load, CAL_INPUT_SLEW, k * WIRE_C_DRAWN)[1],
              0.1, 10.0, CAL_SLEW)
cal_check = driven(cal_driver, CAL_LENGTH, cal_load, CAL_INPUT_SLEW, scale * WIRE_C_DRAWN)[1]
if abs(cal_check - CAL_SLEW) > 1.0:
    fail(f"the wire calibration does not reach {CAL_SLEW} ps (reached {cal_check:.1f} ps)")
WIRE_C = scale * WIRE_C_DRAWN
drawn_slew = driven(cal_driver, CAL_LENGTH, cal_load, CAL_INPUT_SLEW, WIRE_C_DRAWN)[1]
print("CALIBRATION")
print(f"NOR2xp33_R at SS, {CAL_LENGTH:.0f} um into AO322x2_SL/A3 ({cal_load:.2f} fF), input slew {CAL_INPUT_SLEW:.0f} ps")
print(f"  slew with setRC's capacitance: {drawn_slew:.0f} ps; measured {CAL_SLEW:.0f} ps")
print(f"  capacitance scale {scale:.2f}, so {WIRE_C:.3f} fF/um and {WIRE_C * CAL_LENGTH:.1f} fF for the 48 um")
print()

# VT
# Candidate gates at SS at a typical load: 10 um of calibrated wire and two NAND2x1 inputs, 40 ps in.
GATES = ["NAND2x1", "NOR2x1", "INVx2", "BUFx4", "AOI22x1", "OAI21x1", "AO22x1"]
TYPICAL_SLEW = 40.0
typical_pins = 2 * cell("NAND2x1", "LVT", "SS").capacitance("A")
TYPICAL_LOAD = 10 * WIRE_C + typical_pins
print("VT")
print(f"Gates at SS, input slew {TYPICAL_SLEW:.0f} ps, load {TYPICAL_LOAD:.2f} fF (10 um and two NAND2x1 inputs);"
      " worst arc and edge; leakage is the kit's state mean")
print(f"{'gate':10} {'vt':5} {'delay ps':>9} {'slew ps':>8} {'leak TT nW':>11} {'leak SS nW':>11}")
vt_delay = {}
for gate in GATES:
    for vt in VT_SUFFIX:
        delay, out_slew = cell(gate, vt, "SS").worst(TYPICAL_SLEW, TYPICAL_LOAD)
        vt_delay[gate, vt] = delay
        print(f"{gate:10} {vt:5} {delay:9.1f} {out_slew:8.1f} {cell(gate, vt, 'TT').leakage() * 1e9:11.2f}"
              f" {cell(gate, vt, 'SS').leakage() * 1e9:11.2f}")
print()

# WALKER LOOP
# A fix that puts one spare gate and its wire in series on the loop, which has +18.0 ps at SS in the flow's
# extraction. The fix is timed on estimated wire before the metal is routed, so it keeps 5 ps, the 99.9%
# loss from global routing to routed extraction of run R22. The driver ahead of the spare is NAND2xp33 (RVT),
# the commonest logic cell of the routed netlist and the size of the loop's own gates.
LOOP_SLACK = 18.0
LOOP_MARGIN = 5.0
UPSTREAM = ("NAND2xp33", "RVT")
LOGIC = ["NAND2x1", "NOR2x1", "INVx2", "AOI22x1", "OAI21x1", "AO22x1"]


def added_delay(gate, vt, distance):
    """Delay that a spare gate adds to a path whose net detours distance um to the spare and back."""
    upstream = cell(*UPSTREAM, "SS")
    spare = cell(gate, vt, "SS")
    sink = cell("NAND2x1", "LVT", "SS").capacitance("A")
    spare_pin = max(spare.capacitance(pin) for pin in spare.inputs())
    before = upstream.worst(TYPICAL_SLEW, sink)[0]
    to_spare, spare_slew = driven(upstream, distance, spare_pin + sink, TYPICAL_SLEW, WIRE_C)
    back, _ = driven(spare, distance, sink, spare_slew, WIRE_C)
    return to_spare + back - before


print(f"Walker loop: +{LOOP_SLACK} ps at SS less {LOOP_MARGIN} ps margin leaves {LOOP_SLACK - LOOP_MARGIN:.1f} ps;"
      f" one spare in series behind {UPSTREAM[0]}_R at no detour adds:")
fastest = min((added_delay(gate, vt, 0.0), gate, vt) for gate in LOGIC for vt in VT_SUFFIX)
for vt in VT_SUFFIX:
    print(f"  {vt:5} " + ", ".join(f"{gate} {added_delay(gate, vt, 0.0):.1f}" for gate in LOGIC) + " ps")
print(f"  fastest {fastest[1]} {fastest[2]} at {fastest[0]:.1f} ps:"
      f" {'fits' if fastest[0] <= LOOP_SLACK - LOOP_MARGIN else 'no class fits'}")
print()

# Spare flops against the design's own SDFHx1 (LVT): clock to QN at FF sets the hold of a spare's scan hop.
print("SDFHx1 clock to QN, load 1.5 fF, clock slew 20 ps")
for vt in VT_SUFFIX:
    times = [cell("SDFHx1", vt, corner).arc("QN", "CLK", 20.0, 1.5)[0] for corner in ("FF", "SS")]
    print(f"  {vt:5} FF {times[0]:.1f} ps, SS {times[1]:.1f} ps")
print()

# SPACING
# Setup: the fix's net leaves its site, runs distance um on M3/M4 to the spare and the same back, behind the
# commonest driver. It keeps 10 ps at SS in the flow's extraction: the 5 ps of the loop case and 5 ps for the
# spare's own placement in the group, which the estimate does not know. The slack is that of the control
# units' gpu_clk data pins (input stage, register side, fill ports, output stages; 7,482 pins) on release
# 1.3's routed layout at SS in the flow's extraction; the 25% point is the one the spacing takes.
CONTROL_SLACK = {"1%": 71.7, "5%": 93.3, "10%": 113.0, "25%": 145.8, "50%": 245.4}
CHOSEN_POINT = "25%"
SETUP_MARGIN = 10.0
SLEW_LIMIT = 320.0
SLEW_TARGET = 250.0  # 70 ps under the limit, the R27 overshoot was 100 ps


def setup_reach(vt, slack):
    return min(solve(lambda d: added_delay(gate, vt, d), 0.0, 400.0, slack - SETUP_MARGIN) for gate in LOGIC)


def slew_reach(vt):
    sink = cell("NAND2x1", "LVT", "SS").capacitance("A")
    return min(solve(lambda d: driven(cell(gate, vt, "SS"), d, 2 * sink, TYPICAL_SLEW * 2, WIRE_C)[1],
                     0.0, 1000.0, SLEW_TARGET) for gate in LOGIC)


print("SPACING")
print(f"Setup reach (um, one way, Manhattan) of the slowest spare gate behind {UPSTREAM[0]}_R,"
      f" margin {SETUP_MARGIN:.0f} ps, by slack of the control units' pins:")
print(f"{'vt':5} " + " ".join(f"{point + ' ' + str(slack):>12}" for point, slack in CONTROL_SLACK.items()))
reach = {}
for vt in VT_SUFFIX:
    reach[vt] = {point: setup_reach(vt, slack) for point, slack in CONTROL_SLACK.items()}
    print(f"{vt:5} " + " ".join(f"{reach[vt][point]:12.1f}" for point in CONTROL_SLACK))
print(f"Slew reach: the weakest spare gate into two NAND2x1 inputs at {SLEW_TARGET:.0f} ps (limit"
      f" {SLEW_LIMIT:.0f} ps), input slew {2 * TYPICAL_SLEW:.0f} ps:")
weakest = {}
for vt in VT_SUFFIX:
    weakest[vt] = slew_reach(vt)
    print(f"  {vt:5} {weakest[vt]:.1f} um")
print()

# COUNT AND COST
GROUP = [("SDFHx1", 2), ("NAND2x1", 2), ("NOR2x1", 3), ("INVx2", 3), ("BUFx4", 1),
         ("OAI21x1", 1), ("AO22x1", 1), ("TIEHIx1", 1), ("TIELOx1", 1)]
WIDTH, HEIGHT = 243.9, 187.6
ROW_HEIGHT = 0.27
HALO = 5.0
MACROS = [(16.72, 42.0)] * 8 + [(14.63, 6.0)] * 4
PLACED_CELLS = 98000
FREQUENCY = 1.25e9
VDD_TT = 0.7
CLOCK_SLEW = 20.0  # as the project's power analysis takes a register's clock pin
CLOCK_ACTIVITY = 1.0  # every cycle: a bound, the spares' branches are gated in the workload too
LEAF_WIRE = 5.0  # um of clock wire from the leaf net to each spare flop
IDLE_BOUND = 0.1e-3

l_area = WIDTH * HEIGHT * (1 - 0.4 * 0.45)
# Every macro loses its halo all round; halos at the die edge and shared between mirrored banks are counted
# whole, which understates the row area by a few percent.
blocked = sum((width + 2 * HALO) * (height + 2 * HALO) for width, height in MACROS)
row_area = l_area - blocked
print("COUNT AND COST")
print(f"L {l_area:.0f} um2, macros with halos {blocked:.0f} um2, rows {row_area:.0f} um2")


with open(SET_RC) as handle:
    clock_rc = re.search(r"set_wire_rc\s+-clock\s+-resistance\s+\S+\s+-capacitance\s+(\S+)", handle.read())
if not clock_rc:
    fail(f"{SET_RC} gives no clock wire capacitance")
WIRE_CLOCK_C = float(clock_rc.group(1))


def group_figures(vt):
    area = leak_tt = leak_ss = clock = 0.0
    flops = 0
    for kind, count in GROUP:
        tt = cell(kind, vt, "TT")
        area += count * tt.area
        leak_tt += count * tt.leakage()
        leak_ss += count * cell(kind, vt, "SS").leakage()
        if kind.startswith("SDF"):
            flops += count
            energy = tt.clock_energy("CLK", CLOCK_SLEW) * 1e-15
            pin = tt.capacitance("CLK") + LEAF_WIRE * WIRE_CLOCK_C
            clock += count * (energy + pin * 1e-15 * VDD_TT ** 2) * FREQUENCY * CLOCK_ACTIVITY
    return area, leak_tt, leak_ss, clock, flops


cells_per_group = sum(count for _, count in GROUP)
print(f"Group of {cells_per_group} cells; square grid whose pitch equals the Manhattan reach, D = pitch / sqrt(2)")
print(f"{'vt':5} {'reach um':>9} {'pitch um':>9} {'D um':>6} {'groups':>7} {'cells':>6} {'area um2':>9}"
      f" {'leak TT uW':>11} {'leak SS uW':>11} {'clock uW':>9} {'row um':>7}")
for vt in VT_SUFFIX:
    pitch = min(reach[vt][CHOSEN_POINT], weakest[vt])
    groups = math.ceil(row_area / pitch ** 2)
    area, leak_tt, leak_ss, clock, flops = group_figures(vt)
    print(f"{vt:5} {pitch:9.1f} {pitch:9.1f} {pitch / math.sqrt(2):6.1f} {groups:7d} {groups * cells_per_group:6d}"
          f" {groups * area:9.1f} {groups * leak_tt * 1e6:11.2f} {groups * leak_ss * 1e6:11.2f}"
          f" {groups * clock * 1e6:9.1f} {area / ROW_HEIGHT:7.1f}")
print()
CHOSEN_VT = "LVT"
pitch = min(reach[CHOSEN_VT][CHOSEN_POINT], weakest[CHOSEN_VT])
groups = math.ceil(row_area / pitch ** 2)
area, leak_tt, leak_ss, clock, flops = group_figures(CHOSEN_VT)
idle = groups * leak_tt
energy = cell("SDFHx1", CHOSEN_VT, "TT").clock_energy("CLK", CLOCK_SLEW)
print(f"Chosen: {CHOSEN_VT}, slack point {CHOSEN_POINT}, pitch {pitch:.1f} um, D {pitch / math.sqrt(2):.1f} um,"
      f" {groups} groups, {groups * cells_per_group} cells ({groups * cells_per_group / PLACED_CELLS:.1%} of"
      f" {PLACED_CELLS:,} placed), {groups * area:.1f} um2, {area / ROW_HEIGHT:.1f} um of one row a group")
print(f"  a checkerboard of the same pitch reaches as far, Manhattan, with {math.ceil(row_area / (2 * pitch ** 2))}"
      " groups before the groups that the layout adds where macros and the notch leave row ends out of reach")
print(f"  idle cost {idle * 1e3:.4f} mW (leakage at TT, spare clocks stopped), bound {IDLE_BOUND * 1e3:.1f} mW:"
      f" {'PASS' if idle <= IDLE_BOUND else 'FAIL'}")
print(f"  workload cost at most {(idle + groups * clock) * 1e3:.3f} mW: {groups * flops} clock pins, SDFHx1 clock"
      f" energy {energy:.3f} fJ at TT and {CLOCK_SLEW:.0f} ps plus pin and {LEAF_WIRE:.0f} um of leaf wire,"
      f" every cycle at {FREQUENCY / 1e9:.2f} GHz")
print(f"  leakage at SS {groups * leak_ss * 1e3:.4f} mW")

# The provisional grid of about 70 groups, read the other way: the slack that a fix at its far point needs.
PROVISIONAL_GROUPS = 70
provisional_pitch = math.sqrt(row_area / PROVISIONAL_GROUPS)
needed = max(added_delay(gate, CHOSEN_VT, provisional_pitch) for gate in LOGIC) + SETUP_MARGIN
print(f"  {PROVISIONAL_GROUPS} groups: pitch {provisional_pitch:.1f} um; a fix at the far point needs"
      f" {needed:.1f} ps of slack at SS (control pins: " +
      ", ".join(f"{point} at {slack}" for point, slack in CONTROL_SLACK.items()) + ")")
print()

# MIX
# Release 1.3's rate limit ECO by kind (run R27), and the spare cells that make each kind in metal alone.
ECO_KINDS = [
    ("SDFHx1", 34, {"SDFHx1": 1}),
    ("INV", 21, {"INVx2": 1}),
    ("NOR2", 19, {"NOR2x1": 1}),
    ("OR2", 19, {"NOR2x1": 1, "INVx2": 1}),
    ("OR3", 1, {"NOR2x1": 1, "INVx2": 1, "NAND2x1": 1}),
    ("NAND2", 8, {"NAND2x1": 1}),
    ("NAND3", 2, {"NAND2x1": 2, "INVx2": 1}),
    ("NAND4", 1, {"NAND2x1": 2, "NOR2x1": 1, "INVx2": 1}),
    ("AND2", 4, {"NAND2x1": 1, "INVx2": 1}),
    ("OAI22", 16, {"OAI21x1": 1, "NOR2x1": 1, "INVx2": 1}),
    ("OAI32", 10, {"OAI21x1": 1, "NOR2x1": 2, "INVx2": 2}),
    ("AO22", 8, {"AO22x1": 1}),
    ("AO322", 4, {"NAND2x1": 6, "INVx2": 2}),
    ("BUF", 2, {"BUFx4": 1}),
]
if sum(count for _, count, _ in ECO_KINDS) != 149:
    fail("the rate limit ECO's kinds do not add up to its 149 cells")
demand = {}
for _, count, parts in ECO_KINDS:
    for kind, each in parts.items():
        demand[kind] = demand.get(kind, 0) + count * each
supply = dict(GROUP)
print("MIX")
print(f"Rate limit ECO (149 cells: 34 flops, 115 gates) made from spares: {sum(demand.values())} spare cells")
print(f"{'spare':9} {'needed':>7} {'per flop':>9} {'in group':>9} {'groups':>7}")
for kind, count in sorted(demand.items(), key=lambda item: -item[1] / supply[item[0]]):
    print(f"{kind:9} {count:7d} {count / demand['SDFHx1']:9.2f} {supply[kind]:9d}"
          f" {math.ceil(count / supply[kind]):7d}")

# 2:1 select: the kit has no mux cell, so AO22 with an inverter on the select stands in.
muxes = []
for family in ("SIMPLE", "AO", "OA", "INVBUF", "SEQ"):
    text = library_text(library_path(family, "LVT", "SS"))
    muxes += re.findall(r"cell \((\w*MUX\w*|\w*MX\w*)\)", text, re.I)
print(f"Mux cells in the LVT SS files: {', '.join(muxes) if muxes else 'none'}")
