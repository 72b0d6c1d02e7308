#!/usr/bin/env python3
"""Floorplan and scan targets of a placed ldec_slice DEF."""

import argparse
import os
import re
import sys
import tomllib
from pathlib import Path

UTILIZATION_TOLERANCE = 0.02
MACRO_GRID_X = 0.108
MACRO_GRID_Y = 2.16
PIN_LAYERS = {"M3", "M5"}
LAYER_ORDER = [f"M{n}" for n in range(1, 10)] + ["Pad"]

# Orientation by master, as the floorplan places them: bank columns face
# each other in pairs, each CDF table faces the middle, and the coefficient
# memory faces left.
BANK_COLUMN_ORIENTATIONS = ["FN", "N", "FN", "N"]
TABLE_ORIENTATIONS = ["FN", "N"]
COEFFICIENT_ORIENTATION = "N"


def read_settings(path: Path) -> dict:
    settings = {}
    for line in path.read_text().splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(\S+)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    needed = ["core_margin", "target_utilization",
              "macro_halo", "pin_escape", "max_layer", "scan_chains"]
    missing = [name for name in needed if name not in settings]
    if missing:
        raise SystemExit(f"check_floorplan: {path} lacks {', '.join(missing)}")
    return settings


def read_lef_sizes(paths: list[Path]) -> dict:
    sizes = {}
    for path in paths:
        master = None
        for line in path.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["SIZE"] and master:
                sizes[master] = (float(words[1]), float(words[3]))
    return sizes


def statements(text: str, section: str) -> list[str]:
    match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"check_floorplan: no {section} section")
    return [item.strip() for item in match.group(1).split(" ;\n") if item.strip().startswith("-")]


def unescape(name: str) -> str:
    return name.replace("\\", "")


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, type=Path)
    parser.add_argument("--setup", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path)
    parser.add_argument("--lef", action="append", type=Path, default=[])
    parser.add_argument("--unplaced-ok", action="store_true",
                        help="global placement: standard cells are not legal yet")
    args = parser.parse_args()

    settings = read_settings(args.setup)
    limits = tomllib.loads(args.limits.read_text())
    lefs = args.lef or sorted(Path(os.environ["FLOW_HOME"], "platforms/asap7/lef").glob("*.lef"))
    if not lefs:
        raise SystemExit("check_floorplan: no LEF to size the components")
    sizes = read_lef_sizes(lefs)
    text = args.def_path.read_text()
    faults = []

    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / scale for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    margin = float(settings["core_margin"])
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    print(f"core {core_width:.3f} x {core_height:.3f} um, die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um")
    for value, step, axis in ((core_width, 0.216, "width"), (core_height, MACRO_GRID_Y, "height")):
        if abs(value / step - round(value / step)) > 1e-6:
            faults.append(f"outline: core {axis} {value:.3f} um is not a whole number of {step} um steps")

    # components
    components = []
    for item in statements(text, "COMPONENTS"):
        match = re.match(r"- (\S+) (\S+)(?: .*?\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+))?", item)
        name, master, status, x, y, orientation = match.groups()
        if master not in sizes:
            faults.append(f"component {name}: master {master} is in no LEF given")
            continue
        width, height = sizes[master]
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        place = None if status is None else (float(x) / scale, float(y) / scale)
        components.append((unescape(name), master, place, orientation, width, height))

    unplaced = [c[0] for c in components if c[2] is None]
    if unplaced:
        faults.append(f"placement: {len(unplaced)} components unplaced, first {unplaced[0]}")

    # utilization: cells, taps, buffers and macros over the core
    used = sum(c[4] * c[5] for c in components if not re.match(r"(FILLER|DECAP)", c[1]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = used / core_area
    target = float(settings["target_utilization"])
    print(f"utilization {100 * utilization:.2f}% (target {100 * target:.0f}% +- {100 * UTILIZATION_TOLERANCE:.0f})")
    if abs(utilization - target) > UTILIZATION_TOLERANCE:
        faults.append(f"utilization: {100 * utilization:.2f}% is not within "
                      f"{100 * UTILIZATION_TOLERANCE:.0f} points of {100 * target:.0f}%")

    # macros: inside the core, on the grid, apart, oriented as designed
    macros = [c for c in components if c[1].startswith("fakeram") and c[2]]
    boxes = {}
    for name, master, (x, y), orientation, width, height in macros:
        boxes[name] = (x, y, x + width, y + height)
        if x < core[0] - 1e-6 or y < core[1] - 1e-6 or x + width > core[2] + 1e-6 or y + height > core[3] + 1e-6:
            faults.append(f"macro {name}: outside the core")
        for value, step, axis in ((x - die[0], MACRO_GRID_X, "x"), (y - die[1], MACRO_GRID_Y, "y")):
            if abs(value / step - round(value / step)) > 1e-6:
                faults.append(f"macro {name}: {axis} = {value:.3f} is off the {step} um grid")
    names = sorted(boxes)
    for i, first in enumerate(names):
        for second in names[i + 1:]:
            a, b = boxes[first], boxes[second]
            if a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]:
                faults.append(f"macros {first} and {second} overlap")

    def by_x(master):
        return sorted((m for m in macros if m[1] == master), key=lambda m: (m[2][0], m[2][1]))

    banks = by_x("fakeram_256x64")
    tables = by_x("fakeram7_64x256")
    coefficients = by_x("fakeram7_128x64")
    if (len(banks), len(tables), len(coefficients)) != (8, 2, 1):
        faults.append(f"macros: {len(banks)} banks, {len(tables)} tables, {len(coefficients)} coefficient "
                      "memories placed, against 8, 2 and 1")
    else:
        for index, bank in enumerate(banks):
            if bank[3] != BANK_COLUMN_ORIENTATIONS[index // 2]:
                faults.append(f"macro {bank[0]}: {bank[3]}, against {BANK_COLUMN_ORIENTATIONS[index // 2]}")
        half = (core[1] + core[3]) / 2
        for bank in banks:
            if bank[2][1] + bank[5] / 2 < half:
                faults.append(f"macro {bank[0]}: below the middle of the core, not in the half away from the pins")
        for table, orientation in zip(tables, TABLE_ORIENTATIONS):
            if table[3] != orientation:
                faults.append(f"macro {table[0]}: {table[3]}, against {orientation}")
        if coefficients[0][3] != COEFFICIENT_ORIENTATION:
            faults.append(f"macro {coefficients[0][0]}: {coefficients[0][3]}, against {COEFFICIENT_ORIENTATION}")

    # keep-outs: no row and no legal standard cell inside a halo, and a soft
    # keep-out in front of each pin edge
    halo = float(settings["macro_halo"])
    escape = float(settings["pin_escape"])
    rings = {name: (b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo) for name, b in boxes.items()}
    site_width = 0.054
    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x0, y0, count, step = (float(v) for v in match.groups())
        row = (x0 / scale, y0 / scale, (x0 + count * step) / scale, y0 / scale + 0.27)
        for name, ring in rings.items():
            if row[0] < ring[2] - 1e-6 and ring[0] < row[2] - 1e-6 and row[1] < ring[3] - 1e-6 and ring[1] < row[3] - 1e-6:
                faults.append(f"keep-out: a row at y = {row[1]:.3f} enters the halo of {name}")
                break
    if not args.unplaced_ok:
        for name, master, place, orientation, width, height in components:
            if place is None or master.startswith("fakeram"):
                continue
            cell = (place[0], place[1], place[0] + width, place[1] + height)
            for macro, ring in rings.items():
                if cell[0] < ring[2] - 1e-6 and ring[0] < cell[2] - 1e-6 and cell[1] < ring[3] - 1e-6 and ring[1] < cell[3] - 1e-6:
                    faults.append(f"keep-out: {name} lies in the halo of {macro}")
                    break
    soft = [tuple(float(v) / scale for v in m.groups()) for m in re.finditer(
        r"- PLACEMENT \+ SOFT RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)]
    for name, master, (x, y), orientation, width, height in macros:
        pin_x = x + width if orientation == "FN" else x
        wanted = (pin_x, pin_x + escape) if orientation == "FN" else (pin_x - escape, pin_x)
        if not any(abs(s[0] - wanted[0]) < 1e-3 and abs(s[2] - wanted[1]) < 1e-3 for s in soft):
            faults.append(f"keep-out: no soft keep-out of {escape} um in front of the pins of {name}")

    # pins: all on the bottom edge, on vertical layers up to the top layer
    top_layer = limits["routing"]["top_layer"]
    pins = 0
    for item in statements(text, "PINS"):
        if "+ SPECIAL" in item:
            for layer in re.findall(r"\+ LAYER (\S+)", item):
                if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
                    faults.append(f"supply pin on {layer}, above {top_layer}")
            continue
        pins += 1
        name = item.split()[1]
        shape = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", item)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", item)
        if not shape or not place:
            faults.append(f"pin {name}: not placed")
            continue
        layer = shape.group(1)
        bottom = (float(place.group(2)) + float(shape.group(3))) / scale
        if abs(bottom - die[1]) > 1e-3:
            faults.append(f"pin {name}: not on the bottom edge (its shape starts at y = {bottom:.3f})")
        if layer not in PIN_LAYERS:
            faults.append(f"pin {name}: on {layer}, not on {' or '.join(sorted(PIN_LAYERS))}")
    print(f"pins {pins} signal pins checked")

    # routing layers: the flow's setting, the specification's limit, and
    # no supply strap above it
    if settings["max_layer"] != top_layer:
        faults.append(f"routing: the flow routes to {settings['max_layer']}, the limit is {top_layer}")
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    for layer in set(re.findall(r"(?:ROUTED|NEW|FIXED) (M\d+|Pad)", special.group(1) if special else "")):
        if LAYER_ORDER.index(layer) > LAYER_ORDER.index(top_layer):
            faults.append(f"routing: supply wires on {layer}, above {top_layer}")

    # scan chains: scan_in[i] to scan_out[i] through scan flops, across
    # repair buffers, each scan flop once
    driver_of, sinks_of, net_of_pin = {}, {}, {}
    cell_master = {c[0]: c[1] for c in components}
    for item in statements(text, "NETS"):
        net = unescape(item.split()[1])
        for inst, pin in re.findall(r"\( (\S+) (\S+) \)", item):
            inst = unescape(inst)
            net_of_pin[(inst, pin)] = net
            sinks_of.setdefault(net, []).append((inst, pin))
    flops = {name for name, master in cell_master.items() if re.match(r"SDF[HL]x", master)}
    wanted_chains = int(settings["scan_chains"])
    repeater = re.compile(r"(BUF|INV|HB)")

    def reachable(net):
        """Scan inputs and scan outputs that a net reaches through repeaters,
        which repair may have put on the chain, inverter pairs included."""
        found, frontier, visited = [], [net], set()
        for _ in range(64):
            following = []
            for current in frontier:
                if current in visited:
                    continue
                visited.add(current)
                for inst, pin in sinks_of.get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out["):
                        found.append(("PIN", pin))
                    elif inst in flops and pin == "SI":
                        found.append((inst, pin))
                    elif inst != "PIN" and repeater.match(cell_master.get(inst, "")) and pin == "A":
                        following.append(net_of_pin.get((inst, "Y")))
            frontier = [n for n in following if n]
        return found

    seen = set()
    chains = 0
    for index in range(wanted_chains):
        net = net_of_pin.get(("PIN", f"scan_in[{index}]"))
        length = 0
        while net is not None:
            found = reachable(net)
            if ("PIN", f"scan_out[{index}]") in found and len(found) == 1:
                chains += 1
                break
            if len(found) != 1 or found[0][0] == "PIN":
                faults.append(f"scan: chain {index} after {length} flops reaches {found or 'nothing'} from net {net}")
                break
            inst = found[0][0]
            if inst in seen:
                faults.append(f"scan: {inst} is in a chain twice")
                break
            seen.add(inst)
            length += 1
            net = net_of_pin.get((inst, "QN"))
        print(f"scan chain {index}: {length} flops")
    if chains != wanted_chains:
        faults.append(f"scan: {chains} chains reach their scan output, against {wanted_chains}")
    if flops - seen:
        faults.append(f"scan: {len(flops - seen)} of {len(flops)} scan flops are in no chain, "
                      f"first {sorted(flops - seen)[0]}")
    plain = [name for name, master in cell_master.items() if re.match(r"DFF[HL]QN", master)]
    if plain:
        faults.append(f"scan: {len(plain)} flops are not scan flops, first {plain[0]}")

    for fault in faults:
        print(fault)
    print(f"check_floorplan: {'FAIL' if faults else 'PASS'} ({len(faults)} faults) {args.def_path}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
