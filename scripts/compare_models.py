#!/usr/bin/env python3
import argparse
import re
import sys
import textwrap

import liberty

GROUPS = [
    ("prim", lambda name: name.startswith("prim_")),
    ("desc0", lambda name: name.startswith("desc0_")),
    ("desc1", lambda name: name.startswith("desc1_")),
    ("fill0", lambda name: name.startswith("fill0_")),
    ("fill1", lambda name: name.startswith("fill1_")),
    ("reg", lambda name: name.startswith("reg_")),
    ("scan", lambda name: name.startswith(("scan_in", "scan_out"))),
    ("gpu_rst_n", lambda name: name == "gpu_rst_n"),
    ("cfg_rst_n", lambda name: name == "cfg_rst_n"),
    ("scan_en", lambda name: name == "scan_en"),
]
KINDS = ("setup", "hold", "late", "early")
LABELS = {"setup": "setup", "hold": "hold", "late": "max clock-to-output", "early": "min clock-to-output"}
CONDITIONS = ("bare", "derates", "load", "slews", "slewed")

# The model keeps the constraints' derates in its setup and hold arcs and leaves them out of its
# clock-to-output arcs, so each kind is set against the flat figures of the matching condition.
JUDGED = {"setup": "derates", "hold": "derates", "late": "bare", "early": "bare"}

# One unit of the model's last printed place (0.01 ps) covers its rounding and the single-precision sums of
# both timers; the derivation is in the generated document.
BOUND = 0.01

ROW = re.compile(r"^(bare|derates|load|slews|slewed)\t(setup|hold|late|early)\t(\S+)\t(rise|fall)\t(\S+)\t(-?\d+\.\d+)\t(.+)$")
HELD = re.compile(r"^held\t(set_timing_derate|set_driving_cell|set_load)\t(\d+)\t(.*)$")
SLEW = re.compile(r"^slew\t-\t(\S+)\t(rise|fall)\t(max|min)\t(\d+\.\d+)\t-$")
THROUGH = re.compile(r"^(bare|derates|load|slews|slewed)\tthrough\t(\S+)\t(rise|fall)\t-\t0\t(\S+)$")


def group_of(port):
    for name, member in GROUPS:
        if member(port):
            return name
    raise ValueError(f"port {port} belongs to no group")


# MODEL
def read_model(path):
    library, cells = liberty.read(path)
    if "magpie_tsu" not in cells:
        raise ValueError(f"{path}: no cell magpie_tsu")
    cell = cells["magpie_tsu"]
    group = next(group for group in library.find("cell") if group.args[0] == "magpie_tsu")
    capacitance = {pin.args[0]: float(pin.attributes["capacitance"][0]) for pin in liberty.pins_of(group)
                   if "capacitance" in pin.attributes}
    clocks = {arc.pin for arc in cell.arcs if arc.kind.endswith("clock_tree_path")}
    arcs = {}
    for arc in cell.arcs:
        if arc.pin in clocks:
            continue
        if arc.kind in ("setup_rising", "hold_rising"):
            kind = arc.kind.split("_")[0]
            for name, table in arc.tables.items():
                edge = name.split("_")[0]
                if [index[0] for index in table.indices] != [0.0, 0.0]:
                    raise ValueError(f"{path}: {arc.pin} {kind} table does not start at an ideal edge")
                arcs[(kind, arc.pin, edge, arc.related)] = table
        elif arc.kind == "rising_edge":
            kind = "early" if arc.early else "late"
            for name in ("cell_rise", "cell_fall"):
                table = arc.tables[name]
                load = table.indices[table.variables.index("total_output_net_capacitance")][0]
                if abs(load - capacitance[arc.pin]) > 5e-5:
                    raise ValueError(f"{path}: {arc.pin} delay table starts at {load} fF, not at the pin's own "
                                     f"{capacitance[arc.pin]} fF")
                arcs[(kind, arc.pin, name.split("_")[1], arc.related)] = table
        else:
            raise ValueError(f"{path}: {arc.pin} has a {arc.kind} arc, which is not compared")
    return arcs, capacitance, sorted(cell.pins)


def model_value(kind, table, capacitance, pin, extra_load=0.0, clock_slew=0.0, data_slew=0.0):
    if kind in ("setup", "hold"):
        return table.value(related_pin_transition=clock_slew, constrained_pin_transition=data_slew)
    return table.value(input_net_transition=clock_slew, total_output_net_capacitance=capacitance[pin] + extra_load)


def driven_value(kind, key, table, capacitance, slews):
    """The model read at the slews that the constraints' driving cells give its pins."""
    _, pin, edge, clock = key
    clock_side = "max" if kind in ("hold", "late") else "min"
    clock_slew = slews[(clock, "rise", clock_side)]
    data_slew = slews[(pin, edge, "max" if kind == "setup" else "min")] if kind in ("setup", "hold") else 0.0
    return model_value(kind, table, capacitance, pin, clock_slew=clock_slew, data_slew=data_slew)


# FLAT TIMING
def read_flat(path, corner):
    figures = {condition: {} for condition in CONDITIONS}
    held = {}
    slews = {}
    through = []
    ended = False
    with open(path) as source:
        lines = source.read().splitlines()
    if not lines or lines[0] != "condition\tkind\tport\tedge\tclock\tps\twhere":
        raise ValueError(f"{path}: not a flat timing table")
    for number, line in enumerate(lines[1:], 2):
        if ended:
            raise ValueError(f"{path}:{number}: text after the end line")
        found = ROW.match(line)
        if found:
            condition, kind, port, edge, clock, value, where = found.groups()
            figures[condition][(kind, port, edge, clock)] = (float(value), where)
            continue
        found = HELD.match(line)
        if found:
            held[found.group(1)] = (int(found.group(2)), found.group(3))
            continue
        found = SLEW.match(line)
        if found:
            slews[found.groups()[:3]] = float(found.group(4))
            continue
        found = THROUGH.match(line)
        if found:
            through.append((found.group(2), found.group(4)))
            continue
        if line == f"end {corner}":
            ended = True
            continue
        raise ValueError(f"{path}:{number}: unreadable line {line!r}")
    if not ended:
        raise ValueError(f"{path}: no 'end {corner}' line, so the session did not finish")
    for condition in CONDITIONS:
        if not figures[condition]:
            raise ValueError(f"{path}: no figures for the condition {condition}")
        if set(figures[condition]) != set(figures["bare"]):
            raise ValueError(f"{path}: the condition {condition} times other arcs than the bare one")
    if not slews:
        raise ValueError(f"{path}: no port slews with the driving cells")
    return figures, held, slews, through


# COMPARISON
def excess(kind, difference):
    """How far a difference (flat minus model) goes past the side on which the model would be optimistic."""
    if kind in ("setup", "hold"):
        return abs(difference)
    return difference if kind == "late" else -difference


def spread(values):
    if not values:
        return "n/a"
    return f"{min(values):+.1f} to {max(values):+.1f}"


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def paragraph(words):
    return textwrap.wrap(words, 100, break_on_hyphens=False) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib-ss", required=True)
    parser.add_argument("--lib-ff", required=True)
    parser.add_argument("--flat-ss", required=True)
    parser.add_argument("--flat-ff", required=True)
    parser.add_argument("--sta-ss")
    parser.add_argument("--sta-ff")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--commit", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if bool(args.sta_ss) != bool(args.sta_ff):
        raise ValueError("give the OpenSTA tables of both corners or of neither")

    corners = [("SS", "slow", args.lib_ss, args.flat_ss, args.sta_ss),
               ("FF", "fast", args.lib_ff, args.flat_ff, args.sta_ff)]
    judged_rows, info_rows, failures, held_forms, idle = [], [], [], {}, set()
    for corner, name, lib_path, flat_path, sta_path in corners:
        arcs, capacitance, pins = read_model(lib_path)
        flat, held, slews, through = read_flat(flat_path, name)
        cross = read_flat(sta_path, name)[0] if sta_path else None
        if cross and set(cross["bare"]) != set(flat["bare"]):
            failures.append(f"{corner}: OpenSTA times other arcs than the layout tool's timer")
        held_forms.update(held)
        if through:
            failures.append(f"{corner}: {len(through)} paths from an input to an output, which the model lacks")
        load = re.findall(r"-pin_load\s+([\d.]+)", held.get("set_load", (0, ""))[1])
        if len(set(load)) != 1:
            raise ValueError(f"{flat_path}: the constraints' output load is not one figure")
        extra_load = float(load[0])

        for kind in KINDS:
            condition = JUDGED[kind]
            model_keys = {key for key in arcs if key[0] == kind}
            flat_keys = set(key for key in flat[condition] if key[0] == kind)
            for key in sorted(model_keys - flat_keys):
                failures.append(f"{corner} {kind}: {key[1]} {key[2]} has no flat figure")
            for key in sorted(flat_keys - model_keys):
                failures.append(f"{corner} {kind}: {key[1]} {key[2]} is timed flat but has no arc in the model")
            by_group = {}
            for key in sorted(model_keys & flat_keys):
                by_group.setdefault(group_of(key[1]), []).append(key)
            worst_kind = None
            for group, _ in GROUPS:
                keys = by_group.get(group)
                if not keys:
                    continue
                differences = {}
                for key in keys:
                    model = model_value(kind, arcs[key], capacitance, key[1])
                    differences[key] = flat[condition][key][0] - model
                worst = max(keys, key=lambda key: abs(differences[key]))
                beyond = max(keys, key=lambda key: excess(kind, differences[key]))
                if worst_kind is None or excess(kind, differences[beyond]) > excess(kind, worst_kind[1]):
                    worst_kind = (beyond, differences[beyond])
                values = list(differences.values())
                judged_rows.append([group, corner, LABELS[kind], len(keys), f"{min(values):+.3f}",
                                    f"{max(values):+.3f}", f"``{worst[1]}`` {worst[2]}"])
                shares = {other: [flat[other][key][0] - flat["bare"][key][0] for key in keys]
                          for other in ("derates", "slews")}
                at_load = "n/a"
                if kind in ("late", "early"):
                    at_load = spread([flat["load"][key][0]
                                      - model_value(kind, arcs[key], capacitance, key[1], extra_load) for key in keys])
                slewed = "slewed" if condition == "derates" else "slews"
                driven = spread([flat[slewed][key][0] - driven_value(kind, key, arcs[key], capacitance, slews)
                                 for key in keys])
                row = [group, corner, LABELS[kind], spread(shares["derates"]), spread(shares["slews"]), driven,
                       at_load]
                if cross:
                    row.append(spread([cross[condition][key][0] - model_value(kind, arcs[key], capacitance, key[1])
                                       for key in keys if key in cross[condition]]))
                info_rows.append(row)
            if worst_kind is None:
                failures.append(f"{corner} {kind}: no arc compared")
                continue
            key, difference = worst_kind
            count = len(model_keys & flat_keys)
            side = "both ways" if kind in ("setup", "hold") else ("flat above the model" if kind == "late"
                                                                   else "flat below the model")
            print(f"CHECK {corner} {kind}: {count} arcs, worst {difference:+.4f} ps (flat - model) at {key[1]} "
                  f"{key[2]}, bound {BOUND} ps {side}")
            if excess(kind, difference) > BOUND:
                failures.append(f"{corner} {kind} at {key[1]} {key[2]}: flat - model {difference:+.4f} ps, "
                                f"beyond {BOUND} ps")
        related = {key[3] for key in arcs}
        idle |= {pin for pin in pins if pin not in related and not any(key[1] == pin for key in arcs)}

    # DOCUMENT
    sources = f"{args.lib_ss}, {args.lib_ff}, {args.flat_ss}, {args.flat_ff}"
    if args.sta_ss:
        sources += f", {args.sta_ss}, {args.sta_ff}"
    header = textwrap.wrap(f"Generated by scripts/compare_models.py from {sources}, the flat timing of "
                           f"flow/model_compare.tcl under {args.sdc}, layout commit {args.commit}.", 100,
                           break_on_hyphens=False)
    text = [".. " + header[0]] + ["   " + line for line in header[1:]] + [
        "",
        "Magpie-TSU models against flat timing",
        "=====================================",
        "",
    ]
    derates = ", ".join(f"``{form}``" for form in held_forms.get("set_timing_derate", (0, "none"))[1].split("; "))
    drivers = ", ".join(sorted(set(re.findall(r"-lib_cell\s+(\S+)", held_forms.get("set_driving_cell", (0, ""))[1]))))
    text += paragraph(
        "The hand-off Liberty models of Magpie-TSU are set here against flat timing of the routed block: the "
        "hand-off netlist and SPEF with the kit's Liberty and the SRAM Liberty at each corner, under the hand-off "
        "functional constraints. Every arc of every data port is compared at the corner of its table, with an "
        "ideal edge at the data and clock pins and, for outputs, no load outside the block. Figures are in ps.")
    text += paragraph(
        "The model writer keeps the constraints' derates in the setup and hold arcs and leaves them out of the "
        "clock-to-output arcs, so setup and hold are set against flat timing with the derates and "
        "clock-to-output against flat timing without them. Neither counts the clock uncertainty. The flat "
        "setup is the data path from the port less the clock insertion to the capturing register plus the "
        "library setup time, the largest over the port's endpoints. Hold is the insertion less the data path "
        "plus the library hold time, also the largest. Clock-to-output is the latest, or the earliest, arrival "
        "at the port from the clock pin's edge.")
    text += ["The bound", "---------", ""]
    text += paragraph(
        f"The check allows {BOUND} ps, one unit of the model's last printed place. Each table entry is read "
        "at an index point, so no interpolation enters. The writer rounds each figure to 0.01 ps, which moves "
        "it by up to 0.005 ps, and the flat session writes its figures to 0.0001 ps, which adds at most "
        "0.00005 ps. Both timers keep times to single precision or better. The largest arrival in the flat "
        "session is about 2.4 ns, a register port's 2,250 ps budget on top of the clock insertion, where one "
        "step of a single-precision figure is under 0.00025 ps, so each addition may lose 0.00012 ps. The "
        "data and clock paths of a port arc add at most about 40 delays, 0.0048 ps in all. The sum, 0.005 + "
        "0.0048 + 0.00005 = 0.00985 ps, is rounded up to the printed place.")
    text += paragraph(
        "Setup and hold must agree within the bound both ways. A clock-to-output arc fails only on the side "
        "where the model is optimistic: the flat maximum more than the bound above the model, or the flat "
        "minimum more than the bound below it. The writer's clock-to-output is pessimistic by up to about a "
        "picosecond on some arcs, for a reason that is not known, and that margin is shown but not judged.")
    text += ["Models against flat timing", "--------------------------", ""]
    text += paragraph("The columns give the lowest and highest difference, flat less model, and the arc with the "
                      "largest difference in either direction.")
    text += table(["group", "corner", "arc", "arcs", "lowest", "highest", "largest at"], judged_rows)
    text += ["Derates, drivers, load and another timer", "----------------------------------------", ""]
    columns = ["group", "corner", "arc", "derates", "driving cells", "at their slews", "at 4 fF"]
    words = (
        "These columns are for information and are not judged. Each gives the range over the group's arcs. "
        f"The derates column is how much the constraints' derates ({derates}) move the flat figure; the "
        "setup and hold arcs carry that share already, and the clock-to-output arcs leave it to the parent's "
        f"own derates. The driving cells column is how much the slews of the constraints' driving cells "
        f"({drivers}, on the data and the clock ports) move the flat figure, with each port given its cell's "
        "slew as an input transition, so that the cells' own delays stay out. The models' tables give that "
        "effect for the slews of the parent's own drivers, and the at their slews column sets the flat "
        "figure at those slews (with the derates, for setup and hold) against the model read there, between "
        f"index points. The at 4 fF column sets the flat clock-to-output at the constraints' load of "
        f"{extra_load:g} fF against the model read at its pin's own load plus that much, also between index "
        "points.")
    if args.sta_ss:
        columns.append("OpenSTA")
        words += (" The OpenSTA column sets flat timing in OpenSTA, under the same conditions, against the model "
                  "written by the layout tool's timer, which shows how far another timer reads the same "
                  "layout differently.")
    text += paragraph(words)
    text += table(columns, info_rows)
    text += ["Ports without arcs", "------------------", ""]
    others = sorted(idle - {"scan_en"}, key=natural)
    words = "Neither model has an arc from an input to an output, and flat timing finds no such path."
    if "scan_en" in idle:
        words = "``scan_en`` is held at 0 in functional use and has no arc in the models or in flat timing. " + words
    if others:
        words += (f" The models have no arc for {len(others)} further ports, which drive nothing: "
                  + ", ".join(f"``{pin}``" for pin in others) + ".")
    text += paragraph(words)
    with open(args.output, "w") as output:
        output.write("\n".join(text).rstrip("\n") + "\n")

    if failures:
        for failure in failures:
            print(f"CHECK failed: {failure}")
        count = f"{len(failures)} faults" if len(failures) > 1 else "1 fault"
        print(f"FAIL models: {count}, the first: {failures[0]}")
        return 1
    print("PASS models")
    return 0


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]



if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError, KeyError) as error:
        print(f"FAIL models: {error}")
        sys.exit(1)
