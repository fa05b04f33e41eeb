#!/usr/bin/env python3
"""Mark cells of a DEF on a layout picture: a ring around each, drawn into a copy of the PNG."""
import argparse
import math
import re
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"mark_picture: {path} is not a PNG")
    pos = 8
    idat = b""
    while pos < len(data):
        length, kind = struct.unpack(">I4s", data[pos:pos + 8])
        body = data[pos + 8:pos + 8 + length]
        if kind == b"IHDR":
            width, height, depth, color, _, _, interlace = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            idat += body
        pos += 12 + length
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"mark_picture: {path} is not an 8-bit RGB or RGBA picture without interlace")
    channels = 3 if color == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        kind = raw[y * (stride + 1)]
        line = bytearray(raw[y * (stride + 1) + 1:(y + 1) * (stride + 1)])
        if kind == 1:
            for i in range(channels, stride):
                line[i] = (line[i] + line[i - channels]) & 255
        elif kind == 2:
            for i in range(stride):
                line[i] = (line[i] + previous[i]) & 255
        elif kind == 3:
            for i in range(stride):
                left = line[i - channels] if i >= channels else 0
                line[i] = (line[i] + ((left + previous[i]) >> 1)) & 255
        elif kind == 4:
            for i in range(stride):
                a = line[i - channels] if i >= channels else 0
                b = previous[i]
                c = previous[i - channels] if i >= channels else 0
                p = a + b - c
                pa, pb, pc = abs(p - a), abs(p - b), abs(p - c)
                line[i] = (line[i] + (a if pa <= pb and pa <= pc else b if pb <= pc else c)) & 255
        elif kind != 0:
            sys.exit(f"mark_picture: unknown filter {kind} in {path}")
        rows.append(line)
        previous = line
    return width, height, channels, rows


def write_png(path, width, height, channels, rows):
    raw = b"".join(b"\x00" + bytes(line) for line in rows)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2 if channels == 3 else 6, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def def_cells(path, pattern):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    die = [int(v) for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for name, x, y in re.findall(r"^\s*- (\S+) \S+ .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", components, re.M):
        if re.search(pattern, name):
            cells.append((int(x) / units, int(y) / units))
    return [v / units for v in die], cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("picture")
    parser.add_argument("def_file")
    parser.add_argument("--cells", required=True, help="regular expression of the instance names to mark")
    parser.add_argument("--resolution", type=float, default=0.1, help="um per pixel of the picture")
    parser.add_argument("--radius", type=int, default=12, help="ring radius in pixels")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    width, height, channels, rows = read_png(args.picture)
    die, cells = def_cells(args.def_file, args.cells)
    if not cells:
        sys.exit("mark_picture: no cell matches")
    # The picture centres the die, so the margin is what the die leaves of the picture.
    margin_x = (width - (die[2] - die[0]) / args.resolution) / 2
    margin_y = (height - (die[3] - die[1]) / args.resolution) / 2
    radius = args.radius
    colour = (255, 40, 40, 255)[:channels]
    for x, y in cells:
        cx = margin_x + (x - die[0]) / args.resolution
        cy = height - margin_y - (y - die[1]) / args.resolution
        for angle in range(0, 360, 2):
            for r in (radius, radius + 1, radius + 2):

                px = int(round(cx + r * math.cos(math.radians(angle))))
                py = int(round(cy + r * math.sin(math.radians(angle))))
                if 0 <= px < width and 0 <= py < height:
                    rows[py][px * channels:(px + 1) * channels] = bytes(colour)
    write_png(args.out, width, height, channels, rows)
    print(f"mark_picture: {len(cells)} cells marked on {args.out}")


main()
