#!/usr/bin/env python3
"""Picture of a level's outline and macros with the cells that an ECO round swapped."""

import argparse
import re
import sys

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
SIZE = re.compile(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)")


def macro_sizes(lefs):
    sizes = {}
    for path in lefs:
        master = None
        for line in open(path):
            if line.startswith("MACRO "):
                master = line.split()[1]
            match = SIZE.match(line)
            if master and match:
                sizes[master] = (float(match.group(1)), float(match.group(2)))
                master = None
    return sizes


def read_def(path):
    units, die, cells = None, None, {}
    statement = ""
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = (numbers[0], numbers[1], numbers[2], numbers[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            statement += " " + line.strip()
            if statement.rstrip().endswith(";"):
                match = COMPONENT.match(statement.strip())
                if match:
                    name, master, x, y, orient = match.groups()
                    cells[name] = (master, int(x), int(y), orient)
                statement = ""
    if units is None or die is None or not cells:
        raise SystemExit(f"FAIL eco_swaps_picture: {path} has no units, die area or placed component")
    return units, die, cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--edits", required=True, help="the round's edits, lines 'swap NAME OLD NEW'")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files of the macros")
    parser.add_argument("--out", required=True, help="PPM file")
    parser.add_argument("--width", type=int, default=600)
    args = parser.parse_args()

    units, die, cells = read_def(args.def_path)
    sizes = macro_sizes(args.lef)
    swaps = {}
    for line in open(args.edits):
        words = line.split()
        if words and words[0] == "swap":
            swaps[words[1]] = words[3]
    if not swaps:
        raise SystemExit(f"FAIL eco_swaps_picture: {args.edits} lists no swap")
    missing = [name for name in swaps if name not in cells]
    if missing:
        raise SystemExit(f"FAIL eco_swaps_picture: {len(missing)} swapped cells are not in the DEF, first {missing[0]}")

    x0, y0, x1, y1 = die
    scale = args.width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = [[(255, 255, 255)] * args.width for _ in range(height)]

    def box(left, bottom, right, top, colour, fill):
        columns = range(max(0, int((left - x0) * scale)), min(args.width, int((right - x0) * scale) + 1))
        rows = range(max(0, int((bottom - y0) * scale)), min(height, int((top - y0) * scale) + 1))
        for row in rows:
            for column in columns:
                edge = row in (rows[0], rows[-1]) or column in (columns[0], columns[-1])
                if fill or edge:
                    pixels[height - 1 - row][column] = colour

    box(x0, y0, x1, y1, (0, 0, 0), False)
    for name, (master, x, y, orient) in cells.items():
        if master in sizes:
            width, depth = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, depth = depth, width
            box(x, y, x + width * units, y + depth * units, (150, 150, 150), True)
    dot = 2 / scale
    for name, master in swaps.items():
        _, x, y, _ = cells[name]
        colour = (220, 0, 0) if master.endswith("_SL") else (240, 150, 0)
        box(x - dot, y - dot, x + dot, y + dot, colour, True)

    with open(args.out, "wb") as out:
        out.write(f"P6 {args.width} {height} 255\n".encode())
        out.write(bytes(value for row in pixels for pixel in row for value in pixel))
    print(f"eco_swaps_picture: {len(swaps)} swaps on {args.width} x {height} pixels, {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
