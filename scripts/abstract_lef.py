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

    # WRITE
    if not isinstance(macro.obstruction_lines, tuple):
        raise ValueError(f"{args.raw} has no OBS block to replace")
    start, end = macro.obstruction_lines
    text = ["  OBS"]
    for layer, rectangles in blocks:
        text.append(f"    LAYER {layer} ;")
        for bottom, left, top, right in rectangles:
            text.append(f"      RECT {microns(left)} {microns(bottom)} {microns(right)} {microns(top)} ;")
    text.append("  END")
    lines = macro.lines[:start] + text + macro.lines[end + 1:]
    with open(args.output, "w") as output:
        output.write("\n".join(lines))
    counts = ", ".join(f"{layer} {len(rectangles)}" for layer, rectangles in blocks)
    print(f"abstract: {len(macro.pins)} pins, obstruction rectangles {counts}; "
          f"notch from ({notch[0]}, {notch[1]}) left open")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL abstract: {error}")
        sys.exit(1)
