#!/usr/bin/env python3
# ============================================================================
# gds_equal.py  Two GDS files compared record by record, dates left out
# ============================================================================
"""Compare two GDS streams with the dates of their BGNLIB and BGNSTR records
set to zero. Every other byte counts, in order.

Exit status: 0 when the streams are equal without their dates, 1 when they
differ, 2 when a file can't be read or holds a record that can't be parsed.
"""

import argparse
import hashlib
import struct
import sys

DATED = (0x0102, 0x0502)  # BGNLIB, BGNSTR: modification and access dates


def digest(path):
    """SHA-256 of the stream with the dates zeroed, and the dated records."""
    try:
        data = open(path, "rb").read()
    except OSError as error:
        print(f"gds_equal: {error}")
        sys.exit(2)
    digest_ = hashlib.sha256()
    dated = 0
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            print(f"gds_equal: {path}: truncated record header at byte {position}")
            sys.exit(2)
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            print(f"gds_equal: {path}: record of length {length} at byte {position}")
            sys.exit(2)
        record = data[position:position + length]
        if kind in DATED:
            record = record[:4] + bytes(length - 4)
            dated += 1
        digest_.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB; the rest is padding
            break
    if dated == 0:
        print(f"gds_equal: {path}: no BGNLIB or BGNSTR record")
        sys.exit(2)
    return digest_.hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()
    first, first_dated = digest(args.first)
    second, second_dated = digest(args.second)
    verdict = "equal" if first == second else "DIFFER"
    print(f"gds_equal: {verdict} without dates: {args.first} {first[:16]} ({first_dated} dated records), "
          f"{args.second} {second[:16]} ({second_dated})")
    sys.exit(0 if first == second else 1)


if __name__ == "__main__":
    main()
