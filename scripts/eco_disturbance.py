#!/usr/bin/env python3
"""Cells that the ECO rounds of a level resized, swapped, added or moved."""

import argparse
import re
import sys
from pathlib import Path

# Percentages are of the frozen DEF's instances. Fill, decap and tap cells
# carry no logic and fill is placed anew in every round, so they are left
# out of every count.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
KIT_CELL = re.compile(r"^(?P<base>.+)_ASAP7_75t_(?P<vt>R|L|SL)$")
DRIVE = re.compile(r"^(?P<function>.+?)x(?P<drive>p?\d+(?:p\d+)?[A-Za-z]*)$")
PLACEMENT = {"PLACED", "FIXED", "COVER"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class BadInput(Exception):
    pass


def master_parts(master):
    """Function, drive and Vt of a kit cell; a macro is its own function."""
    kit = KIT_CELL.match(master)
    if not kit:
        return master, "", ""
    drive = DRIVE.match(kit.group("base"))
    if not drive:
        return kit.group("base"), "", kit.group("vt")
    return drive.group("function"), drive.group("drive"), kit.group("vt")


def statements(lines, path, first_line):
    """The COMPONENTS statements, each a list of tokens from '-' to ';'."""
    tokens = []
    for number, line in enumerate(lines, first_line):
        if line.strip() == "END COMPONENTS":
            if tokens:
                raise BadInput(f"{path} line {number}: statement not closed before END COMPONENTS")
            return
        for token in line.split():
            if not tokens and token != "-":
                raise BadInput(f"{path} line {number}: '{token}' where a component should start")
            tokens.append(token)
            if token == ";":
                yield number, tokens
                tokens = []
    raise BadInput(f"{path}: no END COMPONENTS")


def component(tokens, path, number):
    if len(tokens) < 4:
        raise BadInput(f"{path} line {number}: component with no name or master")
    name, master = tokens[1], tokens[2]
    place = None
    for index, token in enumerate(tokens):
        if token == "UNPLACED":
            place = ("UNPLACED",)
        elif token in PLACEMENT:
            try:
                opening, x, y, closing, orient = tokens[index + 1:index + 6]
                place = (int(x), int(y), orient)
            except ValueError as error:
                raise BadInput(f"{path} line {number}: {name}: placement unreadable ({error})")
            if opening != "(" or closing != ")" or orient not in ORIENTATIONS:
                raise BadInput(f"{path} line {number}: {name}: placement unreadable")
    if place is None:
        raise BadInput(f"{path} line {number}: {name} has no placement")
    return name, master, place


def read_def(path):
    """Design name and {instance: (master, place)} of the counted instances."""
    if not path.is_file():
        raise BadInput(f"{path} is missing")
    lines = path.read_text(errors="strict").splitlines()
    design = None
    for number, line in enumerate(lines):
        words = line.split()
        if words[:1] == ["DESIGN"] and len(words) >= 2:
            design = words[1]
        if words[:1] == ["COMPONENTS"]:
            if len(words) != 3 or words[2] != ";" or not words[1].isdigit():
                raise BadInput(f"{path} line {number + 1}: COMPONENTS header unreadable")
            declared = int(words[1])
            start = number + 1
            break
    else:
        raise BadInput(f"{path}: no COMPONENTS section")
    if design is None:
        raise BadInput(f"{path}: no DESIGN name")

    cells = {}
    found = 0
    for number, tokens in statements(lines[start:], path, start + 1):
        name, master, place = component(tokens, path, number)
        found += 1
        if PHYSICAL.match(master):
            continue
        if name in cells:
            raise BadInput(f"{path} line {number}: {name} appears twice")
        cells[name] = (master, place)
    if found != declared:
        raise BadInput(f"{path}: {found} components, the header declares {declared}")
    return design, cells


def compare(before, after):
    counts = dict.fromkeys(
        ["resized", "vt_swapped", "function", "added", "removed", "moved", "to_slvt"], 0)
    for name, (master, place) in after.items():
        if name not in before:
            counts["added"] += 1
            if master_parts(master)[2] == "SL":
                counts["to_slvt"] += 1
            continue
        old_master, old_place = before[name]
        if old_place != place:
            counts["moved"] += 1
        if old_master == master:
            continue
        old_function, old_drive, old_vt = master_parts(old_master)
        function, drive, vt = master_parts(master)
        if old_function != function:
            counts["function"] += 1
        elif old_drive != drive:
            counts["resized"] += 1
        else:
            counts["vt_swapped"] += 1
        if vt == "SL" and old_vt != "SL":
            counts["to_slvt"] += 1
    counts["removed"] = sum(1 for name in before if name not in after)
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--frozen", required=True, type=Path, help="DEF of the frozen database")
    parser.add_argument("rounds", nargs="+", type=Path, help="DEF of each round, in order")
    parser.add_argument("--max-resized-pct", type=float, default=5.0)
    parser.add_argument("--max-added-pct", type=float, default=2.0)
    parser.add_argument("--expect-count", type=int,
                        help="frozen instance count that the sign-off goals divide by")
    args = parser.parse_args()

    try:
        design, frozen = read_def(args.frozen)
        rounds = []
        for path in args.rounds:
            round_design, cells = read_def(path)
            if round_design != design:
                raise BadInput(f"{path} holds {round_design}, the frozen DEF {design}")
            rounds.append((path, cells))
    except (BadInput, UnicodeDecodeError) as error:
        print(f"FAIL eco_disturbance {args.level}: {error}")
        return 2

    total = len(frozen)
    if total == 0:
        print(f"FAIL eco_disturbance {args.level}: {args.frozen} has no counted instance")
        return 2
    print(f"frozen {args.frozen}: {total} instances of {design} "
          "(standard cells and macros, without fill, decap and tap cells)")

    columns = ["resized", "vt_swapped", "function", "added", "removed", "moved", "to_slvt"]
    print(f"{'step':<10}" + "  ".join(f"{column:>15}" for column in columns))

    def row(label, counts):
        cells = "  ".join(f"{counts[c]:>7} {100.0 * counts[c] / total:6.2f}%" for c in columns)
        print(f"{label:<10}{cells}")

    previous = frozen
    for number, (path, cells) in enumerate(rounds, 1):
        row(f"round {number}", compare(previous, cells))
        previous = cells
    overall = compare(frozen, previous)
    row("total", overall)
    for number, (path, _) in enumerate(rounds, 1):
        print(f"round {number}: {path}")

    resized = overall["resized"] + overall["vt_swapped"] + overall["function"]
    added = overall["added"] + overall["moved"]
    figures = {
        "resized_pct": (100.0 * resized / total, args.max_resized_pct,
                        "resized, Vt-swapped or of another function"),
        "added_moved_pct": (100.0 * added / total, args.max_added_pct, "added or moved"),
    }
    status = 0
    print(f"FIGURE eco_{args.level}_instances {total}")
    print(f"FIGURE eco_{args.level}_to_slvt {overall['to_slvt']}")
    for name, (value, limit, meaning) in figures.items():
        print(f"FIGURE eco_{args.level}_{name} {value:.2f}")
        verdict = "PASS" if value <= limit else "FAIL"
        status |= verdict == "FAIL"
        print(f"{verdict} eco_{args.level}_{name} {value:.2f} <= {limit:g} ({meaning})")
    if args.expect_count is not None and args.expect_count != total:
        print(f"FAIL eco_{args.level}_instances {total}, the sign-off goals divide by {args.expect_count}")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
