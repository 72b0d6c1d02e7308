#!/usr/bin/env python3
"""One hand-off folder: the views of one level and revision, with MANIFEST and README."""

import argparse
import hashlib
import re
import shutil
import sys
from pathlib import Path

KINDS = {
    "layout": "layout, GDSII",
    "netlist": "routed netlist, Verilog",
    "parasitics": "parasitics, SPEF",
    "constraints": "constraints, SDC",
    "abstract": "abstract, LEF",
    "timing": "timing model, Liberty",
}
HEADER = ("file", "sha256", "view", "corner/mode", "source")


# The design's name where the format states it. Liberty names its cell
# after the tables of its pins' timing, so the whole file is read.
PATTERNS = {
    "netlist": r"^module\s+{design}\b",
    "parasitics": r'^\*DESIGN\s+"{design}"',
    "abstract": r"^MACRO\s+{design}\b",
    "timing": r'^\s*cell\s*\(\s*"?{design}"?\s*\)',
}


def names_design(path: Path, kind: str, design: str) -> bool:
    if kind not in PATTERNS:
        return True
    with path.open("rb") as file:
        text = file.read(-1 if kind == "timing" else 1 << 20).decode("latin-1")
    return re.search(PATTERNS[kind].format(design=re.escape(design)), text, re.M) is not None


def sha256(path: Path) -> str:
    digest = hashlib.sha256()
    with path.open("rb") as file:
        for block in iter(lambda: file.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


# Lines of "HASH  PATH", as sha256sum writes them; other lines are settings.
def changed_inputs(record: Path) -> list[str]:
    changed = []
    for line in record.read_text().splitlines():
        found = re.fullmatch(r"([0-9a-f]{64}) [ *](.+)", line)
        if not found:
            continue
        path = Path(found.group(2))
        if not path.is_file() or sha256(path) != found.group(1):
            changed.append(str(path))
    return changed


# Sources inside the checkout are named from its root, as the project names them.
def shown(path: Path) -> str:
    try:
        return str(path.absolute().relative_to(Path.cwd()))
    except ValueError:
        return str(path)


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--design", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--stage", nargs=2, action="append", default=[], metavar=("STAMP", "TARGET"),
                        help="a stage's stamp that must exist, and the make target that builds it")
    parser.add_argument("--inputs", nargs=2, action="append", default=[], metavar=("RECORD", "TARGET"),
                        help="a stage's record of its inputs' hashes, all of which must still hold")
    parser.add_argument("--file", nargs=4, action="append", default=[],
                        metavar=("NAME", "SOURCE", "KIND", "CORNER_OR_MODE"))
    parser.add_argument("--note", action="append", default=[])
    args = parser.parse_args()

    faults = []
    for stamp, target in args.stage:
        if not Path(stamp).is_file():
            faults.append(f"{stamp} is missing: the stage is not built from the current inputs (make {target})")
    for record, target in args.inputs:
        if not Path(record).is_file():
            faults.append(f"{record} is missing (make {target})")
            continue
        for path in changed_inputs(Path(record)):
            faults.append(f"{path} has changed since {record} was written (make {target})")
    for name, source, kind, _ in args.file:
        path = Path(source)
        if kind not in KINDS:
            faults.append(f"{name}: unknown kind {kind}")
        elif not path.is_file() or path.stat().st_size == 0:
            faults.append(f"{name}: {source} is missing or empty")
        elif not names_design(path, kind, args.design):
            faults.append(f"{name}: {source} is not a view of {args.design}")
    if not args.file:
        faults.append("no file given")
    if faults:
        for fault in faults:
            print(f"handoff {args.revision}/{args.design}: {fault}", file=sys.stderr)
        print(f"FAIL handoff {args.revision}/{args.design}: {args.out} left as it was", file=sys.stderr)
        return 1

    # Built beside the folder and then put in its place, so that a failed
    # run never leaves a folder of mixed views.
    building = args.out.with_name(args.out.name + ".new")
    shutil.rmtree(building, ignore_errors=True)
    building.mkdir(parents=True)
    rows = []
    for name, source, kind, tag in args.file:
        shutil.copyfile(source, building / name)
        rows.append((name, sha256(building / name), KINDS[kind], tag, shown(Path(source))))

    widths = [max(len(row[column]) for row in [HEADER] + rows) for column in range(4)]
    with (building / "MANIFEST").open("w") as manifest:
        manifest.write(f"# {args.design}, revision {args.revision}\n")
        for row in [HEADER] + rows:
            cells = [cell.ljust(width) for cell, width in zip(row[:4], widths)]
            manifest.write("  ".join(cells + [row[4]]) + "\n")
    with (building / "README").open("w") as readme:
        readme.write(f"{args.design}, revision {args.revision}: hand-off views, listed with their hashes in MANIFEST.\n")
        for note in args.note:
            readme.write(note + "\n")

    old = args.out.with_name(args.out.name + ".old")
    shutil.rmtree(old, ignore_errors=True)
    if args.out.exists():
        args.out.rename(old)
    building.rename(args.out)
    shutil.rmtree(old, ignore_errors=True)
    print(f"handoff {args.revision}/{args.design}: {len(rows)} files in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
