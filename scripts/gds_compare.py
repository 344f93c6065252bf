#!/usr/bin/env python3
# ==============================================================================
# gds_compare.py  two GDS files equal but for their time stamps
# ==============================================================================

import struct
import sys

# BGNLIB and BGNSTR carry the modification and access times, which the
# writer sets to the time of writing
STAMPED = (0x0102, 0x0502)


def records(path):
    data = open(path, "rb").read()
    found = []
    index = 0
    while index < len(data):
        if index + 4 > len(data):
            sys.exit(f"gds_compare: {path} ends inside a record header at byte {index}")
        length, kind = struct.unpack(">HH", data[index:index + 4])
        if length < 4 or index + length > len(data):
            sys.exit(f"gds_compare: {path} has a record of length {length} at byte {index}")
        found.append((kind, b"" if kind in STAMPED else data[index + 4:index + length]))
        index += length
        if kind == 0x0400:
            break
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_compare.py FIRST.gds SECOND.gds")
    first, second = (records(path) for path in sys.argv[1:])
    for number, (one, other) in enumerate(zip(first, second)):
        if one != other:
            sys.exit(f"gds_compare: record {number} differs (kinds {one[0]:#06x} and {other[0]:#06x})")
    if len(first) != len(second):
        sys.exit(f"gds_compare: {len(first)} records against {len(second)}")
    print(f"gds_compare: {len(first)} records equal, time stamps aside")


if __name__ == "__main__":
    main()
