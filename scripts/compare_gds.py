#!/usr/bin/env python3
"""Compare two GDS streams byte for byte, outside the time stamps.

A GDS stream records its write time in each BGNLIB and BGNSTR record, so two
streams written from the same database at different times differ in those
bytes only.  This script walks the first stream's records, marks the bodies of
its BGNLIB and BGNSTR records, and fails when the streams differ in length, in
record layout or in any byte outside those bodies.

Usage: compare_gds.py A.gds B.gds
Exit status 0 when the streams match outside the time stamps, 1 otherwise.
"""
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def time_stamp_mask(data):
    """Return (records, stamped records, bytearray mask of time-stamp bytes)."""
    mask = bytearray(len(data))
    pos = 0
    records = 0
    stamped = 0
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"truncated record header at byte {pos}")
        length, rtype = struct.unpack(">HH", data[pos:pos + 4])
        if length < 4 or pos + length > len(data):
            raise ValueError(f"bad record length {length} at byte {pos}")
        if rtype in (BGNLIB, BGNSTR):
            mask[pos + 4:pos + length] = b"\x01" * (length - 4)
            stamped += 1
        records += 1
        pos += length
        if rtype == ENDLIB:
            break
    return records, stamped, mask


def main(argv):
    if len(argv) != 3:
        print(__doc__.strip().splitlines()[-3], file=sys.stderr)
        return 1
    with open(argv[1], "rb") as f:
        a = f.read()
    with open(argv[2], "rb") as f:
        b = f.read()
    if len(a) != len(b):
        print(f"FAIL compare-gds: lengths differ ({len(a)} and {len(b)} bytes)")
        return 1
    try:
        records, stamped, mask = time_stamp_mask(a)
    except ValueError as err:
        print(f"FAIL compare-gds: {argv[1]}: {err}")
        return 1
    # Compare in blocks; look at single bytes only inside a differing block.
    block = 1 << 16
    stamp_bytes = 0
    for start in range(0, len(a), block):
        if a[start:start + block] == b[start:start + block]:
            continue
        for i in range(start, min(start + block, len(a))):
            if a[i] != b[i]:
                if mask[i]:
                    stamp_bytes += 1
                else:
                    print(f"FAIL compare-gds: byte {i} differs outside the time stamps")
                    return 1
    print(f"PASS compare-gds: {records} records, {stamped} with time stamps, "
          f"{stamp_bytes} bytes differ, all inside time stamps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
