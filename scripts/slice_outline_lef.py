#!/usr/bin/env python3
"""Provisional abstract of ldec_slice, from its outline and its RTL ports."""

import argparse
import re

PIN_LAYER = "M5"
PIN_PITCH = 0.096
PIN_WIDTH = 0.024
PIN_DEPTH = 0.384
M5_OFFSET = 0.012
STRAP_WIDTH = 0.288
STRAP_SPACING = 0.096
STRAP_PITCH = 5.4
STRAP_OFFSET = 0.513
ORDER = ["bs_", "mv_", "ref_", "cfg_", "rst_n", "sts_", "scan_", "test_mode", "hyp_", "lat_"]


def ports(path):
    text = open(path).read()
    header = re.search(r"module\s+ldec_slice\b\s*(?:#\s*\(.*?\)\s*)?\((.*?)\);", text, re.S).group(1)
    header = re.sub(r"//.*", "", header)
    found = []
    direction, width = None, 1
    for item in header.split(","):
        match = re.match(
            r"\s*(?:(input|output)\s+)?(?:(?:logic|wire)\s+)?(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*$", item)
        if not match:
            raise SystemExit(f"unparsed port: {item.strip()}")
        if match.group(1):
            direction = match.group(1)
            width = int(match.group(2)) - int(match.group(3)) + 1 if match.group(2) else 1
        elif match.group(2):
            width = int(match.group(2)) - int(match.group(3)) + 1
        name = match.group(4)
        bits = [name] if width == 1 and not match.group(2) else [f"{name}[{bit}]" for bit in range(width)]
        found += [(bit, direction) for bit in bits]
    return found


def rank(name):
    for index, prefix in enumerate(ORDER):
        if name.startswith(prefix):
            return index
    return len(ORDER)


def rect(layer, x0, y0, x1, y1):
    return f"      LAYER {layer} ;\n        RECT {x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--width", type=float, required=True)
    parser.add_argument("--height", type=float, required=True)
    parser.add_argument("--margin", type=float, default=2.16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    pins = sorted(ports(args.rtl), key=lambda pin: rank(pin[0]))
    clock = [pin for pin in pins if pin[0] == "clk"]
    pins = [pin for pin in pins if pin[0] != "clk"]
    pins[len(pins) // 2:len(pins) // 2] = clock
    span = len(pins) * PIN_PITCH
    if span > args.width - 2 * args.margin:
        raise SystemExit(f"{len(pins)} pins need {span:.1f} um of edge")
    first = M5_OFFSET + PIN_PITCH * round((args.width - span) / 2 / PIN_PITCH)

    lines = ["VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO ldec_slice", "  CLASS BLOCK ;", "  ORIGIN 0 0 ;", "  FOREIGN ldec_slice 0 0 ;",
             f"  SIZE {args.width:.3f} BY {args.height:.3f} ;", "  SYMMETRY X Y ;"]
    for index, (name, direction) in enumerate(pins):
        x = first + index * PIN_PITCH
        lines += [f"  PIN {name}", f"    DIRECTION {direction.upper()} ;",
                  f"    USE {'CLOCK' if name == 'clk' else 'SIGNAL'} ;", "    PORT",
                  rect(PIN_LAYER, x - PIN_WIDTH / 2, 0, x + PIN_WIDTH / 2, PIN_DEPTH).rstrip("\n"),
                  "    END", f"  END {name}"]

    # supply straps across the core as the slice's grid draws them, VSS first
    second = STRAP_OFFSET + STRAP_WIDTH + STRAP_SPACING
    for net, use, start in (("VSS", "GROUND", STRAP_OFFSET), ("VDD", "POWER", second)):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT"]
        y = args.margin + start
        while y + STRAP_WIDTH < args.height - args.margin:
            lines.append(rect("M6", args.margin, y, args.width - args.margin, y + STRAP_WIDTH).rstrip("\n"))
            y += STRAP_PITCH
        lines += ["    END", f"  END {net}"]

    # the slice routes to M6; the pin band stays open on M5
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M6"):
        lines.append(rect(layer, 0, 0, args.width, args.height).rstrip("\n"))
    lines.append(rect(PIN_LAYER, 0, PIN_DEPTH + 0.1, args.width, args.height).rstrip("\n"))
    lines += ["  END", "END ldec_slice", "", "END LIBRARY", ""]
    open(args.out, "w").write("\n".join(lines))


if __name__ == "__main__":
    main()
