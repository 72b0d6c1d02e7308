#!/usr/bin/env python3
"""Copy of a slice timing view for the top's clock tree."""

import argparse
import re
import sys


def clock_pin_block(text, pin):
    start = text.find(f'pin("{pin}") {{')
    if start < 0:
        sys.exit(f"slice_clock_view: no pin {pin} in the view")
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return start, index + 1
    sys.exit(f"slice_clock_view: pin {pin} is not closed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lib", required=True)
    parser.add_argument("--pin", default="clk")
    parser.add_argument("--capacitance", type=float, required=True,
                        help="clock pin load in the view's unit, for a view without a tree")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = open(args.lib).read()
    start, end = clock_pin_block(text, args.pin)
    block = text[start:end]
    tables = re.findall(r"timing_type : max_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\(\"([^\"]+)\"\)", block)
    if not tables:
        sys.exit(f"slice_clock_view: pin {args.pin} has no clock tree arcs")
    latencies = [value for table in tables for value in table.split(",")]

    # A view written before the slice's tree has no latency and gives its
    # clock pin the load of every flop. The tree's root buffer is all that
    # the top will drive, so that load is replaced, and the copy says so.
    if max(float(value) for value in latencies) == 0.0:
        value = f"{args.capacitance:.6f}"
        block = re.sub(r"(\b(?:rise_|fall_)?capacitance : )[0-9.eE+-]+;", rf"\g<1>{value};", block)
        block = re.sub(r"(\b(?:rise|fall)_capacitance_range \()[^)]*\)", rf"\g<1>{value}, {value})", block)
        print(f"slice_clock_view: {args.lib} predates the slice's tree, clock pin load set to {value}")
    else:
        print(f"slice_clock_view: {args.lib} has its tree, {max(map(float, latencies))} inside, copied as is")

    with open(args.out, "w") as out:
        out.write(text[:start] + block + text[end:])


if __name__ == "__main__":
    main()
