#!/usr/bin/env python3
"""Check the north-edge pins of a DEF: clear of the M7 straps, and apart.

Reads the PINS and SPECIALNETS sections of a DEF. A pin counts as a north
pin when its placement lies within a micron of the die's top edge. Every
M7 special wire that runs vertically is a strap; a pin fails when the gap
between its shape and the strap's edge is under the clearance. The check
fails when the DEF has no north pin, no M7 strap, or a line of those
sections that it cannot read.
"""

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s")
PLACED = re.compile(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
DIEAREA = re.compile(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
VIA = re.compile(r"\+\s+SHAPE\s+STRIPE\s+\(\s*-?\d+\s+-?\d+\s*\)\s+[A-Za-z_]\S*\s*;?$")
UNITS = re.compile(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)")
STRIPE = re.compile(
    r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(path):
    units = None
    die = None
    pins = {}
    straps = []
    section = None
    pin_text = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if units is None and UNITS.match(text):
                units = int(UNITS.match(text).group(1))
            if die is None and DIEAREA.match(text):
                die = [int(value) for value in DIEAREA.match(text).groups()]
            if text.startswith("PINS "):
                section = "pins"
                continue
            if text.startswith("SPECIALNETS "):
                section = "special"
                continue
            if text.startswith("END PINS") or text.startswith("END SPECIALNETS"):
                section = None
                continue
            if section == "pins":
                pin_text.append(text)
            elif section == "special" and " M7 " in f" {text} ":
                match = STRIPE.search(text)
                if match is None:
                    if VIA.search(text):
                        continue
                    if "STRIPE" in text:
                        raise SystemExit(f"check_north_pins: unread M7 stripe line: {text}")
                    continue
                width, x0, y0, x1, y1 = match.groups()
                x1 = x0 if x1 == "*" else x1
                if int(x1) != int(x0):
                    continue
                straps.append((int(x0), int(width)))
    if units is None or die is None:
        raise SystemExit("check_north_pins: the DEF has no UNITS or DIEAREA line")
    for record in " ".join(pin_text).split(" ;"):
        record = record.strip()
        if not record.startswith("-"):
            continue
        name = PIN_START.match(record).group(1)
        placed = PLACED.search(record)
        layer = LAYER.search(record)
        if placed is None or layer is None:
            raise SystemExit(f"check_north_pins: pin {name} has no placement or shape")
        pins[name] = (int(placed.group(1)), int(placed.group(2)), layer.group(1),
                      int(layer.group(2)), int(layer.group(4)))
    return units, die, pins, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clearance", type=float, default=0.3,
                        help="least gap in um between a north pin and a strap's edge")
    parser.add_argument("--pitch", type=float, default=0.0,
                        help="least distance in um between neighbouring north pins")
    parser.add_argument("--except", dest="excepted", action="append", default=[],
                        help="a pin that the check leaves out (repeatable)")
    args = parser.parse_args()
    units, die, pins, straps = read_def(args.def_path)
    top = die[3]
    for name in args.excepted:
        if name not in pins:
            raise SystemExit(f"check_north_pins: excepted pin {name} is not in the DEF")
    north = {name: pin for name, pin in pins.items()
             if top - pin[1] <= units and name not in args.excepted}
    if not north:
        raise SystemExit("check_north_pins: no north pin found")
    if not straps:
        raise SystemExit("check_north_pins: no M7 strap found")
    clearance = args.clearance * units
    failures = []
    for name, (x, y, layer, left, right) in sorted(north.items()):
        pin_west = x + left
        pin_east = x + right
        for centre, width in straps:
            gap = max(centre - width / 2 - pin_east, pin_west - (centre + width / 2))
            if gap < clearance:
                failures.append((name, x / units, centre / units, gap / units))
                break
    print(f"north pins {len(north)}, M7 straps {len(straps)}, "
          f"pins within {args.clearance} um of a strap {len(failures)}")
    for name, x, centre, gap in failures[:20]:
        print(f"  {name} at x {x:.3f} um, strap at {centre:.3f} um, gap {gap:.3f} um")
    close = []
    if args.pitch > 0:
        order = sorted((pin[0], name) for name, pin in north.items())
        for (x_a, name_a), (x_b, name_b) in zip(order, order[1:]):
            if x_b - x_a < args.pitch * units - 0.5:
                close.append((name_a, name_b, (x_b - x_a) / units))
        print(f"neighbouring north pins under {args.pitch} um apart {len(close)}")
        for name_a, name_b, distance in close[:20]:
            print(f"  {name_a} and {name_b}, {distance:.3f} um")
    return 1 if failures or close else 0


if __name__ == "__main__":
    sys.exit(main())
