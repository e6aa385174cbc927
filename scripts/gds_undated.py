#!/usr/bin/env python3
"""Copy a GDSII stream with the dates of the library and of each structure
(BGNLIB, BGNSTR) set to zero, record by record, so that the hand-off GDS of
one layout has the same bytes on every run. Every other record is copied as
it stands."""

import argparse
import struct
import sys

DATED = (0x0102, 0x0502)
ENDLIB = 0x0400


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("out")
    args = parser.parse_args()

    with open(args.source, "rb") as handle:
        data = bytearray(handle.read())
    offset = 0
    dates = 0
    while True:
        if offset + 4 > len(data):
            print(f"GDS undated: {args.source} ends at byte {offset} without ENDLIB")
            return 1
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            print(f"GDS undated: bad record length {length} at byte {offset} of {args.source}")
            return 1
        if kind in DATED:
            if length != 28:
                print(f"GDS undated: date record of {length} bytes at byte {offset}")
                return 1
            data[offset + 4:offset + 28] = bytes(24)
            dates += 1
        offset += length
        if kind == ENDLIB:
            break

    # The stream may be padded after ENDLIB to a whole block; the padding
    # stays as it is.
    with open(args.out, "wb") as handle:
        handle.write(data)
    print(f"GDS undated: {args.out}, {dates} dates set to zero")
    return 0


if __name__ == "__main__":
    sys.exit(main())
