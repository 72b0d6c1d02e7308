#!/usr/bin/env python3
"""Copy of a gate netlist with some output ports made plain wires."""

import re
import sys


def main() -> int:
    if len(sys.argv) < 3:
        print("usage: strip_ports.py NETLIST PORT...", file=sys.stderr)
        return 2
    text = open(sys.argv[1]).read()
    for port in sys.argv[2:]:
        name = re.escape(port)
        text, listed = re.subn(rf"(\(|,)\s*{name}\s*(,|\))",
                               lambda m: m.group(1) if m.group(2) == "," else m.group(2), text, count=1)
        text, declared = re.subn(rf"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?){name}\s*;",
                                 rf"\1wire\2{port};", text, count=1, flags=re.M)
        if not (listed and declared):
            print(f"strip_ports: no output port {port} in {sys.argv[1]}", file=sys.stderr)
            return 1
    sys.stdout.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
