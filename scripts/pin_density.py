#!/usr/bin/env python3
"""Pin density and least pin spacing over square windows of a placement."""

import argparse
import collections
import math
import statistics

M2_PITCH = 0.036


def spread(values):
    mean = statistics.fmean(values)
    return statistics.pstdev(values) / mean if mean else 0.0


def least_spacing(points):
    """Closest pair of pins that belong to different cells."""
    points = sorted(points)
    best = math.inf
    for index, (x, y, cell) in enumerate(points):
        for other_x, other_y, other_cell in points[index + 1:]:
            if other_x - x >= best:
                break
            if other_cell != cell:
                best = min(best, math.hypot(other_x - x, other_y - y))
    return best


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pins", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--tracks", type=int, default=45)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = {name: float(value) for name, value in (line.split() for line in open(args.figures))}
    bottom, top = figures["spine_bottom_um"], figures["spine_top_um"]
    window = args.tracks * M2_PITCH
    cells = collections.defaultdict(list)
    for line in open(args.pins):
        x, y, cell = line.split()
        x, y = float(x), float(y)
        if bottom <= y < top:
            cells[(int(x // window), int((y - bottom) // window))].append((x, y, cell))
    if not cells:
        raise SystemExit("no cell pins in the spine")

    density = {key: len(points) / window ** 2 for key, points in cells.items()}
    spacing = {key: least_spacing(points) for key, points in cells.items()}
    spacing = {key: value for key, value in spacing.items() if value < math.inf}
    columns = collections.defaultdict(list)
    for (column, _), value in density.items():
        columns[column].append(value)
    worst = max(density, key=density.get)
    closest = min(spacing, key=spacing.get)
    lines = [
        f"windows of {args.tracks} x {args.tracks} M2 tracks ({window:.2f} um), spine only, "
        f"{len(density)} windows with pins",
        "",
        f"pin density, pins/um2: max {density[worst]:.1f} at x = {worst[0] * window:.1f} um, "
        f"mean {statistics.fmean(density.values()):.2f}, coefficient of variation {spread(list(density.values())):.2f}",
        f"least pin spacing, um: min {spacing[closest]:.3f} at x = {closest[0] * window:.1f} um, "
        f"mean {statistics.fmean(spacing.values()):.3f}, coefficient of variation {spread(list(spacing.values())):.2f}",
        f"pin density, 99th percentile: {sorted(density.values())[int(0.99 * len(density))]:.1f} pins/um2",
        "",
        f"{'x um':>8}{'max density':>13}{'mean density':>14}",
    ]
    step = max(1, int(20 / window))
    for column in range(0, max(columns) + 1, step):
        values = [value for index in range(column, column + step) for value in columns.get(index, [])]
        if values:
            lines.append(f"{column * window:8.1f}{max(values):13.1f}{statistics.fmean(values):14.2f}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:6]))


if __name__ == "__main__":
    main()
