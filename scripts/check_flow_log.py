#!/usr/bin/env python3
"""Constraint, supply and error findings in the layout logs."""

import re
import sys
from pathlib import Path

# OpenSTA's "not found" warnings for ports, pins, cells, nets, clocks and
# library cells that an SDC names
UNMATCHED = re.compile(r"\[WARNING STA-03(5[0-9]|6[0-9])\].*not found")
ERROR = re.compile(r"\[ERROR [A-Z]+-\d+\]|^Error: ")
SUPPLY = re.compile(r"\[(WARNING|ERROR) PSM-\d+\].*(unconnected|not connected|floating)", re.IGNORECASE)
UNCONSTRAINED = re.compile(r"There (is|are) \d+ unconstrained endpoint")


def check(log: Path) -> list[str]:
    if not log.is_file():
        return [f"{log}: missing"]
    faults = []
    for number, line in enumerate(log.read_text(errors="replace").splitlines(), 1):
        for pattern, kind in ((UNMATCHED, "constraint matches nothing"), (ERROR, "error"),
                              (SUPPLY, "supply"), (UNCONSTRAINED, "unconstrained endpoint")):
            if pattern.search(line):
                faults.append(f"{log}:{number}: {kind}: {line.strip()}")
    stage = log.stem
    report = log.with_name(f"{stage}.setup_check.rpt")
    if stage in ("global", "place"):
        if not report.is_file():
            faults.append(f"{report}: missing")
        elif report.read_text().strip():
            first = report.read_text().strip().splitlines()[0]
            faults.append(f"{report}: check_setup is not clean: {first}")
    return faults


def main() -> int:
    if len(sys.argv) < 2:
        print("usage: check_flow_log.py LOG...", file=sys.stderr)
        return 2
    faults = [fault for name in sys.argv[1:] for fault in check(Path(name))]
    for fault in faults:
        print(fault)
    print(f"check_flow_log: {'FAIL' if faults else 'PASS'} ({len(faults)} faults in {len(sys.argv) - 1} logs)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
