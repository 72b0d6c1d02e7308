#!/usr/bin/env python3
"""Share of SLVT cells among the standard cells of a level's netlist."""

import argparse
import re
import sys
from pathlib import Path

LIMIT_PCT = 28.0

# Fill, decap and tap cells carry no logic, so they are not counted.
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_(R|L|SL))\s+\S+\s*\(", re.M)


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--level", required=True)
    args = parser.parse_args()

    name = f"slvt_share_{args.level}_pct"
    if not args.netlist.is_file():
        print(f"FAIL {name}: {args.netlist} is missing")
        return 1
    text = args.netlist.read_text()
    if not re.search(r"^module\s", text, re.M):
        print(f"FAIL {name}: {args.netlist} holds no module")
        return 1

    counts = {"R": 0, "L": 0, "SL": 0}
    for master, vt in CELL.findall(text):
        if not PHYSICAL.match(master):
            counts[vt] += 1
    cells = sum(counts.values())
    if cells == 0:
        print(f"FAIL {name}: no standard cell in {args.netlist}")
        return 1

    share = 100.0 * counts["SL"] / cells
    print(f"netlist {args.netlist}: {cells} cells, {counts['R']} RVT, {counts['L']} LVT, {counts['SL']} SLVT")
    print(f"FIGURE {name} {share:.2f}")
    if share > LIMIT_PCT:
        print(f"FAIL {name} {share:.2f}, limit <= {LIMIT_PCT:g}")
        return 1
    print(f"PASS {name} {share:.2f} <= {LIMIT_PCT:g}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
