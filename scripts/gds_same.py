#!/usr/bin/env python3
"""Two GDS files equal record by record, apart from their write dates."""

import argparse
import struct
import sys
from pathlib import Path

# BGNLIB and BGNSTR carry the modification and access dates
DATED_RECORDS = {0x01, 0x05}


def records(path: Path):
    data = path.read_bytes()
    offset = 0
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        yield offset, kind, (b"" if kind in DATED_RECORDS else body)
        offset += length
        if kind == 0x04:
            return
    raise ValueError(f"{path}: no ENDLIB record")


def main() -> int:
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path)
    parser.add_argument("second", type=Path)
    args = parser.parse_args()
    try:
        count = 0
        for (offset, kind_a, body_a), (_, kind_b, body_b) in zip(
                records(args.first), records(args.second), strict=True):
            if kind_a != kind_b or body_a != body_b:
                print(f"FAIL gds_same: first difference in the record at byte {offset}")
                return 1
            count += 1
    except ValueError as error:
        print(f"FAIL gds_same: {error}")
        return 1
    print(f"PASS gds_same: {count} records equal, dates aside")
    return 0


if __name__ == "__main__":
    sys.exit(main())
