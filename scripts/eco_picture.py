#!/usr/bin/env python3
"""Picture of an ECO's cells in the placed layout.

Reads the DEF's components and the cell sizes of the LEF, and draws the area around every cell
that the change list (changes.rpt of the ECO stage) names: cells of the layout in grey, fill in
dark grey, SRAMs in blue, added cells in red, and the places of removed cells outlined in yellow. Cells
named with --highlight, added or not, are drawn in cyan, such as a clock leaf and its parent.
The PNG is written with zlib alone, so the script needs no imaging package.
"""
import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (16, 16, 16)
CELL = (110, 110, 110)
FILL = (45, 45, 45)
MACRO = (40, 90, 170)
ADDED = (230, 40, 40)
REMOVED = (240, 210, 40)
HIGHLIGHT = (40, 220, 230)


def read_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_components(def_path):
    units = 1000.0
    components = []
    inside = False
    text = ""
    for line in open(def_path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            text += line
            if ";" in line:
                match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", text,
                                  re.S)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name.replace("\\", ""), master, int(x) / units, int(y) / units, orient))
                text = ""
    if not components:
        sys.exit(f"eco_picture.py: no placed components in {def_path}")
    return components


def read_changes(path):
    added, removed = set(), []
    pattern = re.compile(r"^(added|removed)\s+(\S+)\s+(\S+)\s+at\s+\(([-\d.]+),\s*([-\d.]+)\)")
    for line in open(path):
        match = pattern.match(line)
        if not match:
            continue
        kind, name, master, x, y = match.groups()
        if kind == "added":
            added.add(name.replace("\\", ""))
        else:
            removed.append((master, float(x), float(y)))
    if not added and not removed:
        sys.exit(f"eco_picture.py: {path} names no added or removed cell")
    return added, removed


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--changes", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--margin", type=float, default=15.0, help="um around the changed cells")
    parser.add_argument("--width", type=int, default=1800, help="picture width in pixels")
    parser.add_argument("--area", type=float, nargs=4, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area to draw in um, in place of the one around every change")
    parser.add_argument("--highlight", nargs="+", default=[], help="cells to draw in cyan")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    components = read_components(args.def_path)
    added, removed = read_changes(args.changes)

    marked = [(x, y, sizes.get(master, (1.0, 1.0))) for name, master, x, y, _ in components if name in added]
    marked += [(x, y, sizes.get(master, (1.0, 1.0))) for master, x, y in removed]
    if len(marked) != len(added) + len(removed):
        sys.exit("eco_picture.py: an added cell of the change list is not in the DEF")
    x0 = min(x for x, _, _ in marked) - args.margin
    y0 = min(y for _, y, _ in marked) - args.margin
    x1 = max(x + size[0] for x, _, size in marked) + args.margin
    y1 = max(y + size[1] for _, y, size in marked) + args.margin
    if args.area:
        x0, y0, x1, y1 = args.area
    scale = args.width / (x1 - x0)
    width, height = args.width, max(1, int(round((y1 - y0) * scale)))
    pixels = bytearray(BACKGROUND * (width * height))

    def box(x, y, w, h, colour, outline=False, least=0):
        left = int((x - x0) * scale)
        right = max(left + least, int((x + w - x0) * scale))
        top = int((y1 - y - h) * scale)
        bottom = max(top + least, int((y1 - y) * scale))
        for row in range(max(0, top), min(height, bottom)):
            for column in range(max(0, left), min(width, right)):
                if outline and top + 1 < row < bottom - 2 and left + 1 < column < right - 2:
                    continue
                at = (row * width + column) * 3
                pixels[at:at + 3] = bytes(colour)

    for name, master, x, y, orient in components:
        w, h = sizes.get(master, (0.0, 0.0))
        if x + w < x0 or x > x1 or y + h < y0 or y > y1 or name in added:
            continue
        colour = MACRO if master.startswith("RM_") else FILL if "fill" in master else CELL
        box(x, y, w, h, colour)
        if colour == CELL and w * scale > 4:
            box(x, y, w, h, FILL, outline=True)
    for master, x, y in removed:
        w, h = sizes.get(master, (1.0, 1.0))
        box(x, y, w, h, REMOVED, outline=True, least=6)
    for x, y, size in marked[:len(added)]:
        box(x, y, size[0], size[1], ADDED, least=5)

    highlighted = [(x, y, sizes.get(master, (1.0, 1.0))) for name, master, x, y, _ in components
                   if name in args.highlight]
    if len(highlighted) != len(args.highlight):
        sys.exit("eco_picture.py: a cell named with --highlight is not in the DEF")
    for x, y, size in highlighted:
        box(x, y, size[0], size[1], HIGHLIGHT, least=6)

    write_png(args.out, width, height, pixels)
    print(f"eco_picture.py: {len(added)} added and {len(removed)} removed cells of the change, drawn in "
          f"{x0:.1f} {y0:.1f} {x1:.1f} {y1:.1f} um, {width} x {height} pixels, {args.out}")


if __name__ == "__main__":
    main()
