#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_stamps.py          GDS files that differ only in their time stamps
# ------------------------------------------------------------------------------
"""Compare two GDSII files record by record. They pass when every record is
the same but for the modification and access times of the library and
structure headers (BGNLIB and BGNSTR), and fail on any other difference."""
import argparse
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
NAMES = {BGNLIB: "BGNLIB", BGNSTR: "BGNSTR"}


def records(path):
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            raise SystemExit(f"gds_stamps: {path} ends inside a record header")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            # Padding after ENDLIB
            if data[position:].strip(b"\0"):
                raise SystemExit(f"gds_stamps: {path} has a record of length {length} at {position}")
            break
        yield kind, data[position + 4:position + length]
        position += length


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()

    stamps = {BGNLIB: 0, BGNSTR: 0}
    count = 0
    pairs = zip(records(arguments.before), records(arguments.after))
    for count, ((kind_before, body_before), (kind_after, body_after)) in enumerate(pairs, 1):
        if kind_before != kind_after:
            print(f"GDS DIFFER: record {count} is {kind_before:#06x} in one file, {kind_after:#06x} in the other")
            return 1
        if body_before == body_after:
            continue
        if kind_before in stamps and len(body_before) == len(body_after) == 24:
            stamps[kind_before] += 1
            continue
        print(f"GDS DIFFER: record {count} ({kind_before:#06x}) differs")
        return 1
    rest = sum(1 for _ in records(arguments.before)) - sum(1 for _ in records(arguments.after))
    if rest:
        print(f"GDS DIFFER: the files have {abs(rest)} records more or less")
        return 1
    print(f"GDS SAME BUT STAMPS: {count} records, time stamps differ in "
          f"{stamps[BGNLIB]} BGNLIB and {stamps[BGNSTR]} BGNSTR records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
