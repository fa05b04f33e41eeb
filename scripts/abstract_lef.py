#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db

import lef

DBU = 1000


def region_of(points):
    return db.Region(db.Polygon([db.Point(round(x * DBU), round(y * DBU)) for x, y in points]))


def microns(value):
    return f"{value / DBU:.3f}".rstrip("0").rstrip(".")


def outline(def_path, size):
    die, blockages = lef.def_outline(def_path)
    if die[:2] != (0.0, 0.0) or abs(die[2] - size[0]) > 1e-6 or abs(die[3] - size[1]) > 1e-6:
        raise ValueError(f"the DEF's die {die} is not the abstract's SIZE {size}")
    corner = [box for box in blockages if box[2:] == die[2:]]
    if len(corner) != 1:
        raise ValueError(f"expected one hard placement blockage at the die's upper right corner, found {len(corner)}")
    x0, y0, x1, y1 = die
    notch = corner[0]
    body = region_of([(x0, y0), (x1, y0), (x1, y1), (x0, y1)]) - region_of(
        [(notch[0], notch[1]), (x1, notch[1]), (x1, y1), (notch[0], y1)])
    return body, notch


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("raw", help="abstract from the layout tool")
    parser.add_argument("tech", help="technology LEF of the kit")
    parser.add_argument("routed_def", help="routed DEF, for the die and the notch")
    parser.add_argument("output")
    parser.add_argument("--clock", action="append", default=[], help="a clock pin, given USE CLOCK")
    args = parser.parse_args()

    macro = lef.read(args.raw)
    rules = lef.layer_rules(args.tech)
    body, notch = outline(args.routed_def, macro.size)

    # METAL LAYERS IN USE
    shapes_by_layer = {}
    for pin in macro.pins.values():
        for layer, points in pin.shapes:
            shapes_by_layer.setdefault(layer, []).append(points)
    used = set()
    for layer, points in macro.obstructions + [shape for pin in macro.pins.values() for shape in pin.shapes]:
        x0, y0, x1, y1 = lef.box(points)
        inside_notch = x0 >= notch[0] and y0 >= notch[1] and x1 <= notch[2] and y1 <= notch[3]
        if rules.get(layer, {}).get("type") == "ROUTING" and not inside_notch:
            used.add(layer)
    layers = [name for name in rules if name in used]

    # OBSTRUCTIONS
    # Margin: width plus two spacings, a free track beside the pin, which meets the kit's 0.072 um next to wide shapes.
    blocks = []
    for layer in layers:
        margin = round((rules[layer]["width"] + 2 * rules[layer]["spacing"]) * DBU)
        openings = db.Region()
        for points in shapes_by_layer.get(layer, []):
            openings.insert(region_of(points).sized(margin, margin, 2))
        blocked = (body - openings.merged()).merged()
        pieces = blocked.decompose_convex_to_region(db.Polygon.PO_horizontal)
        rectangles = []
        for polygon in pieces.each():
            if not polygon.is_box():
                raise ValueError(f"{layer}: obstruction piece {polygon} is not a rectangle")
            box = polygon.bbox()
            rectangles.append((box.bottom, box.left, box.top, box.right))
        blocks.append((layer, sorted(rectangles)))

    # CLOCK PINS
    lines = list(macro.lines)
    for name in args.clock:
        pin = macro.pins.get(name)
        if pin is None or pin.use_line is None:
            raise ValueError(f"clock pin {name} is missing or has no USE statement")
        lines[pin.use_line] = lines[pin.use_line].replace(f"USE {pin.use}", "USE CLOCK")

    # ORIGIN AND SYMMETRY
    # The block is placed unturned or mirrored as a whole, and its coordinates start at the lower-left corner.
    if "SIZE" not in macro.statements:
        raise ValueError(f"{args.raw} has no SIZE")
    header = {"ORIGIN": "  ORIGIN 0 0 ;", "SYMMETRY": "  SYMMETRY X Y ;"}
    for keyword, text in header.items():
        if keyword in macro.statements:
            lines[macro.statements[keyword][0]] = text
    size_line = macro.statements["SIZE"][0]
    added = [text for keyword, text in header.items() if keyword not in macro.statements]
    lines[size_line + 1:size_line + 1] = added

    # WRITE
    if not isinstance(macro.obstruction_lines, tuple):
        raise ValueError(f"{args.raw} has no OBS block to replace")
    start, end = (line + len(added) for line in macro.obstruction_lines)
    text = ["  OBS"]
    for layer, rectangles in blocks:
        text.append(f"    LAYER {layer} ;")
        for bottom, left, top, right in rectangles:
            text.append(f"      RECT {microns(left)} {microns(bottom)} {microns(right)} {microns(top)} ;")
    text.append("  END")
    lines = lines[:start] + text + lines[end + 1:]
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    counts = ", ".join(f"{layer} {len(rectangles)}" for layer, rectangles in blocks)
    print(f"abstract: {len(macro.pins)} pins, obstruction rectangles {counts}; "
          f"notch from ({notch[0]}, {notch[1]}) left open, clock pins {', '.join(args.clock) or 'none'}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        sys.exit(1)
