#!/usr/bin/env python3
"""Horizontal track usage across the spine, from a global route's guides."""

import argparse
import bisect
import collections

# horizontal layers of the kit and their pitch in um
PITCH = {"M2": 0.036, "M4": 0.048, "M6": 0.064}
PLANNED = ("M4", "M6")


def read_figures(path):
    figures = {}
    for line in open(path):
        name, value = line.split()
        figures[name] = float(value)
    return figures


def read_guides(path, units, bottom, top):
    """Horizontal spans (x0, x1) of each net on each layer, inside the spine."""
    spans = collections.defaultdict(list)
    net = None
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            net = words[0]
        elif len(words) == 5:
            x0, y0, x1, y1 = (int(word) / units for word in words[:4])
            layer = words[4]
            if layer in PITCH and y0 < top and y1 > bottom and x1 - x0 > y1 - y0:
                spans[layer].append((x0, x1, net))
    return spans


def crossings(spans, step, width):
    """Nets that cross each vertical cut at x = step, 2 step, ..."""
    cuts = [step * index for index in range(1, int(width / step))]
    counts = {}
    for layer, items in spans.items():
        nets = [set() for _ in cuts]
        for x0, x1, net in items:
            first = bisect.bisect_right(cuts, x0)
            last = bisect.bisect_left(cuts, x1)
            for index in range(first, last):
                nets[index].add(net)
        counts[layer] = [len(found) for found in nets]
    return cuts, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--guides", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--units", type=float, default=1000.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    figures = read_figures(args.figures)
    bottom, top = figures["spine_bottom_um"], figures["spine_top_um"]
    spans = read_guides(args.guides, args.units, bottom, top)
    if not spans:
        raise SystemExit("no horizontal guides in the spine")
    cuts, counts = crossings(spans, args.step, figures["die_width_um"])
    tracks = {layer: int((top - bottom) / pitch) for layer, pitch in PITCH.items()}

    lines = [f"spine {bottom:.2f} to {top:.2f} um, cuts every {args.step} um", "",
             f"{'layer':8}{'tracks':>8}{'worst':>8}{'at x um':>10}{'usage %':>9}{'cuts over 100%':>16}"]
    for layer in PITCH:
        column = counts.get(layer, [0] * len(cuts))
        worst = max(range(len(cuts)), key=lambda index: column[index])
        over = sum(1 for count in column if count > tracks[layer])
        lines.append(f"{layer:8}{tracks[layer]:8d}{column[worst]:8d}{cuts[worst]:10.1f}"
                     f"{100 * column[worst] / tracks[layer]:9.1f}{over:16d}")
    planned = [sum(counts.get(layer, [0] * len(cuts))[index] for layer in PLANNED) for index in range(len(cuts))]
    planned_tracks = sum(tracks[layer] for layer in PLANNED)
    worst = max(range(len(cuts)), key=lambda index: planned[index])
    every = [sum(counts.get(layer, [0] * len(cuts))[index] for layer in PITCH) for index in range(len(cuts))]
    lines += ["", f"M4 and M6: worst {planned[worst]} wires of {planned_tracks} tracks at x = {cuts[worst]:.1f} um "
              f"({100 * planned[worst] / planned_tracks:.1f}%)",
              f"all horizontal layers: worst {max(every)} wires", "",
              f"{'x um':>8}{'M2':>7}{'M4':>7}{'M6':>7}{'M4+M6 %':>10}"]
    for index in range(0, len(cuts), max(1, int(20 / args.step))):
        row = [counts.get(layer, [0] * len(cuts))[index] for layer in PITCH]
        lines.append(f"{cuts[index]:8.1f}{row[0]:7d}{row[1]:7d}{row[2]:7d}{100 * planned[index] / planned_tracks:10.1f}")
    open(args.out, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines[:8]))


if __name__ == "__main__":
    main()
