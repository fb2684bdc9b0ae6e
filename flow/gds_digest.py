#!/usr/bin/env python3
"""SHA-256 of GDS files with the dates of their library and structure headers set to zero.

A GDS writer stores its write time in every BGNLIB and BGNSTR record, so two streams of the
same database never match byte for byte. This digest compares their contents.
"""
import hashlib
import struct
import sys

DATED_RECORDS = (0x0102, 0x0502)


def digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    while position + 4 <= len(data):
        length, record = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            break
        if record in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
    if position != len(data) and any(data[position:]):
        raise SystemExit(f"gds_digest: {path} ends inside a record at byte {position}")
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) < 2:
        raise SystemExit("usage: gds_digest.py GDS...")
    for path in sys.argv[1:]:
        print(f"{digest(path)}  {path} (dates zeroed)")


if __name__ == "__main__":
    main()
