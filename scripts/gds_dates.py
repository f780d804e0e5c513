#!/usr/bin/env python3
"""Sets the dates of a GDS stream's library and structures to zero, in place.

A stream written without timestamps has zero there, so the same layout then
always gives the same bytes.
"""

import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATES = 24


def zero_dates(data):
    position = 0
    records = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"record header cut short at byte {position}")
        length, kind = struct.unpack_from(">HB", data, position)
        if length < 4 or length % 2 or position + length > len(data):
            raise ValueError(f"record of length {length} at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 4 + DATES:
                raise ValueError(f"date record of length {length} at byte {position}")
            data[position + 4:position + 4 + DATES] = bytes(DATES)
            records += 1
        position += length
        if kind == ENDLIB:
            if any(data[position:]):
                raise ValueError(f"data after the end of the library at byte {position}")
            return records
    raise ValueError("no end of library")


def main():
    if len(sys.argv) != 2:
        print("usage: gds_dates.py FILE.gds", file=sys.stderr)
        return 2
    path = sys.argv[1]
    with open(path, "rb") as stream:
        data = bytearray(stream.read())
    try:
        records = zero_dates(data)
    except ValueError as error:
        print(f"gds_dates: {path}: {error}", file=sys.stderr)
        return 1
    with open(path + ".new", "wb") as stream:
        stream.write(data)
    os.replace(path + ".new", path)
    print(f"gds_dates: {path}: {records} dates set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
