#!/usr/bin/env python3
"""File lists and verdict of the four-state reset check of ldec_top."""

import argparse
import json
import os
import shutil
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402

BENCH = "tests/xcheck/ldec_xcheck_tb.sv"
MACROS = ["tb/macros/fakeram_256x64.sv", "tb/macros/fakeram7_128x64.sv", "tb/macros/fakeram7_64x256.sv",
          "tb/macros/ICGx2_ASAP7_75t_R.sv", "tb/macros/BUFx4_ASAP7_75t_R.sv"]


def rtl_files(arguments):
    with open(arguments.design) as handle:
        files = json.load(handle)["files"]
    if not arguments.drop:
        return [os.path.abspath(path) for path in files]

    # a copy of the RTL with the first line that holds the text taken out
    path, text = arguments.drop.split(":", 1)
    folder = os.path.join(arguments.out, "rtl")
    os.makedirs(folder, exist_ok=True)
    copied = []
    for source in files:
        target = os.path.join(folder, os.path.basename(source))
        shutil.copyfile(source, target)
        copied.append(os.path.abspath(target))
    target = os.path.join(folder, os.path.basename(path))
    with open(target) as handle:
        lines = handle.readlines()
    hits = [number for number, line in enumerate(lines) if text in line]
    if not hits:
        raise SystemExit(f"xcheck: no line of {path} holds {text!r}")
    print(f"xcheck: {path} line {hits[0] + 1} taken out: {lines[hits[0]].strip()}")
    del lines[hits[0]]
    with open(target, "w") as handle:
        handle.writelines(lines)
    return copied


def files(arguments):
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.netlist:
        modules = scan_shift.read_design(arguments.netlist, "ldec_top")
        used = {cell for module in modules.values() for cell, _, _ in module.instances if cell not in modules}
        replaced = set()
        models = []
        for path in MACROS:
            with open(path) as handle:
                names = set(scan_shift.re.findall(r"^\s*module\s+(\w+)", handle.read(), flags=scan_shift.re.M))
            replaced |= names
            models.append(os.path.abspath(path))
        library = os.path.join(arguments.out, "cells.v")
        missing = scan_shift.cell_library(arguments.cells, used, replaced, library)
        if missing:
            raise SystemExit(f"xcheck: no model for {', '.join(missing)}")
        sources = models + [os.path.abspath(library)] + [os.path.abspath(path) for path in arguments.netlist]
    else:
        sources = [os.path.abspath(path) for path in MACROS] + rtl_files(arguments)
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(sources + [os.path.abspath(BENCH)]) + "\n")


def judge(arguments):
    verdict = None
    with open(arguments.log) as handle:
        for line in handle:
            if line.startswith("XCHECK "):
                print(line.rstrip())
                if line.startswith("XCHECK PASS") or line.startswith("XCHECK FAIL"):
                    verdict = line.split()[1]
    if verdict is None:
        print("xcheck: FAIL: the simulation gave no verdict")
        return 1
    return 0 if verdict == "PASS" else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("files")
    step.add_argument("--design", default="designs/ldec_top.json")
    step.add_argument("--netlist", action="append", default=[], help="netlists instead of the RTL, the top's first")
    step.add_argument("--cells", help="folder of the kit's cell models, for netlists")
    step.add_argument("--drop", help="FILE:TEXT, a copy of the RTL without the first line of FILE holding TEXT")
    step.add_argument("--out", required=True)
    step = commands.add_parser("judge")
    step.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "files":
        files(arguments)
    else:
        sys.exit(judge(arguments))


if __name__ == "__main__":
    main()
