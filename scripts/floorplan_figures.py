#!/usr/bin/env python3
"""Slice utilization and the channels between slices, from the newest DEFs."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import read_lef_sizes, read_settings, statements  # noqa: E402

CHANNEL_LIMIT_UM = 12.0
# the routed slice is sized to the target within half a point
ROUTED_TOLERANCE = 0.005


def newest(paths: list[Path]) -> Path | None:
    found = [path for path in paths if path.is_file()]
    return max(found, key=lambda path: path.stat().st_mtime) if found else None


def scale_of(text: str) -> float:
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not match:
        raise ValueError("no UNITS DISTANCE")
    return float(match.group(1))


def placed_components(text: str) -> list[tuple]:
    components = []
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?: .*?\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", item)
        if not match:
            raise ValueError(f"unread component: {item[:80]}")
        components.append(match.groups())
    return components


def slice_utilization(def_path: Path, setup: Path, lefs: list[Path]) -> bool:
    settings = read_settings(setup)
    sizes = read_lef_sizes(lefs)
    text = def_path.read_text()
    used = 0.0
    for name, master, x, y, orientation in placed_components(text):
        if re.match(r"(FILLER|DECAP)", master):
            continue
        if master not in sizes:
            raise ValueError(f"{name}: master {master} is in no LEF given")
        width, height = sizes[master]
        used += width * height
    scale = scale_of(text)
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not box:
        raise ValueError(f"{def_path} has no DIEAREA")
    x0, y0, x1, y1 = (float(value) / scale for value in box.groups())
    margin = float(settings["core_margin"])
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    print(f"FIGURE slice_die_area_um2 {(x1 - x0) * (y1 - y0):.1f}")
    target = 100 * float(settings["target_utilization"])
    tolerance = 100 * ROUTED_TOLERANCE
    utilization = 100 * used / core
    print(f"slice DEF {def_path}: {used:.1f} um2 of cells, taps, buffers and macros in a core of {core:.1f} um2")
    print(f"FIGURE slice_utilization_pct {utilization:.2f}")
    if abs(utilization - target) > tolerance:
        print(f"FAIL slice_utilization_pct {utilization:.2f}, limit {target:g} +- {tolerance:g}")
        return False
    print(f"PASS slice_utilization_pct {utilization:.2f} within {target:g} +- {tolerance:g}")
    return True


def channels(def_path: Path, slice_lef: Path) -> bool:
    sizes = read_lef_sizes([slice_lef])
    if "ldec_slice" not in sizes:
        raise ValueError(f"{slice_lef} has no ldec_slice")
    width, height = sizes["ldec_slice"]
    text = def_path.read_text()
    scale = scale_of(text)
    slices = []
    for name, master, x, y, orientation in placed_components(text):
        if master != "ldec_slice":
            continue
        if x is None:
            raise ValueError(f"slice {name} is not placed")
        slices.append((float(x) / scale, float(y) / scale, name.replace("\\", "")))
    print(f"top DEF {def_path}: {len(slices)} slices of {width:g} x {height:g} um ({slice_lef})")
    if len(slices) != 8:
        print(f"FAIL channels: {len(slices)} slices placed, not 8")
        return False

    rows = {}
    for x, y, name in slices:
        rows.setdefault(round(y, 3), []).append((x, name))
    if len(rows) != 2 or any(len(row) != 4 for row in rows.values()):
        print(f"FAIL channels: slices are not in two rows of four ({sorted(rows)})")
        return False

    gaps = []
    for y, row in sorted(rows.items()):
        row.sort()
        for (left_x, left), (right_x, right) in zip(row, row[1:]):
            gap = right_x - left_x - width
            gaps.append(gap)
            print(f"channel {gap:7.3f} um between {left} and {right} (row at y = {y:g})")
    lower, upper = sorted(rows)
    print(f"FIGURE spine_height_um {upper - lower - height:.3f}")
    print(f"FIGURE channel_min_um {min(gaps):.3f}")
    widest = max(gaps)
    print(f"FIGURE channel_max_um {widest:.3f}")
    if min(gaps) < 0:
        print(f"FAIL channels: slices overlap by {-min(gaps):.3f} um")
        return False
    if widest > CHANNEL_LIMIT_UM:
        print(f"FAIL channel_max_um {widest:.3f}, limit <= {CHANNEL_LIMIT_UM:g}")
        return False
    print(f"PASS channel_max_um {widest:.3f} <= {CHANNEL_LIMIT_UM:g}")
    return True


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--slice-def", nargs="+", required=True, type=Path, help="candidates, the newest is read")
    parser.add_argument("--top-def", nargs="+", required=True, type=Path, help="candidates, the newest is read")
    parser.add_argument("--setup", required=True, type=Path)
    parser.add_argument("--slice-lef", nargs="+", required=True, type=Path, help="the first that exists is read")
    args = parser.parse_args()

    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/"), "platforms/asap7")))
    lefs = sorted((platform / "lef").glob("*.lef"))
    slice_def = newest(args.slice_def)
    top_def = newest(args.top_def)
    slice_lef = next((path for path in args.slice_lef if path.is_file()), None)
    missing = [what for what, path in (("slice DEF", slice_def), ("top DEF", top_def), ("slice LEF", slice_lef),
                                       ("kit LEF", lefs[0] if lefs else None)) if path is None]
    if missing:
        print(f"FAIL floorplan figures: no {', '.join(missing)}")
        return 1

    passed = True
    try:
        passed &= slice_utilization(slice_def, args.setup, lefs)
        passed &= channels(top_def, slice_lef)
    except (ValueError, SystemExit) as error:
        print(f"FAIL floorplan figures: {error}")
        return 1
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
