#!/usr/bin/env python3
"""SHA-256 of a GDS stream with its date stamps set to zero.

The stream writer puts the time of writing into every BGNLIB and BGNSTR
record, so two GDS files of the same layout differ in those bytes alone.
This prints a hash of everything else, record by record, so that two
streams of one layout give the same line.

    checks/gds_hash.py FILE.gds [FILE.gds ...]
"""
import hashlib
import struct
import sys

BGNLIB = 0x0102
BGNSTR = 0x0502
ENDLIB = 0x0400


def stream_hash(path):
    digest = hashlib.sha256()
    records = 0
    dated = 0
    with open(path, "rb") as stream:
        data = stream.read()
    position = 0
    ended = False
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        record = bytearray(data[position:position + length])
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {position}")
            record[4:28] = bytes(24)
            dated += 1
        digest.update(record)
        records += 1
        position += length
        if kind == ENDLIB:
            ended = True
            break
    if not ended:
        raise ValueError(f"{path}: no ENDLIB record")
    # Padding after ENDLIB must be zeros
    if any(data[position:]):
        raise ValueError(f"{path}: bytes after ENDLIB")
    return digest.hexdigest(), records, dated


def main():
    if len(sys.argv) < 2:
        print(__doc__.strip())
        return 2
    status = 0
    for path in sys.argv[1:]:
        try:
            value, records, dated = stream_hash(path)
        except (OSError, ValueError) as error:
            print(f"FAIL  {error}")
            status = 1
            continue
        print(f"{value}  {path}  ({records} records, {dated} date stamps zeroed)")
    return status


if __name__ == "__main__":
    sys.exit(main())
