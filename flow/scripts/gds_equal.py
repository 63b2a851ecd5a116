#!/usr/bin/env python3
"""Compares two GDS files record by record, apart from the dates of the library and of each structure."""
import struct
import sys

DATED = (0x01, 0x05)


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    found = []
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        body = data[offset + 4:offset + length]
        found.append((kind, b"" if kind >> 8 in DATED else body))
        offset += length
    return found


if len(sys.argv) != 3:
    sys.exit("usage: gds_equal.py A.gds B.gds")
first, second = (records(path) for path in sys.argv[1:])
if first != second:
    print(f"gds: {sys.argv[1]} and {sys.argv[2]} differ ({len(first)} and {len(second)} records)")
    sys.exit(1)
print(f"gds: equal apart from dates, {len(first)} records")
