#!/usr/bin/env python3
"""Compare two GDSII streams record by record, leaving out only the dates of
the library and of each structure (the BGNLIB and BGNSTR records), which the
stream writer stamps with the time of the run. Exits 0 when every other
record is equal, 1 when a record differs or the streams differ in length,
and 2 when a file cannot be read as a stream."""

import argparse
import struct
import sys

DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


class StreamError(Exception):
    pass


def records(path):
    """The stream's records as (offset, type, body), dates blanked."""
    with open(path, "rb") as handle:
        data = handle.read()
    out = []
    offset = 0
    while True:
        if offset + 4 > len(data):
            raise StreamError(f"{path}: stream ends at byte {offset} without ENDLIB")
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise StreamError(f"{path}: bad record length {length} at byte {offset}")
        body = data[offset + 4:offset + length]
        if kind in DATED:
            body = bytes(len(body))
        out.append((offset, kind, body))
        offset += length
        if kind == ENDLIB:
            return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    try:
        first = records(args.first)
        second = records(args.second)
    except (OSError, StreamError) as error:
        print(f"GDS compare: {error}")
        return 2
    dated = sum(1 for _, kind, _ in first if kind in DATED)
    for (offset, kind, body), (_, other_kind, other_body) in zip(first, second):
        if kind != other_kind or body != other_body:
            print(f"GDS compare: differ at record type 0x{kind:04x}, byte {offset} of {args.first}")
            return 1
    if len(first) != len(second):
        print(f"GDS compare: differ in length, {len(first)} and {len(second)} records")
        return 1
    print(f"GDS compare: equal, {len(first)} records, {dated} dates left out")
    return 0


if __name__ == "__main__":
    sys.exit(main())
