#!/usr/bin/env python3
"""SHA-256 of a GDSII stream with the time stamps of its BGNLIB and BGNSTR
records set to zero, so that two streams written from the same layout at
different times give the same hash.

Usage: gds_undated_hash.py FILE...   (prints "HASH  FILE" per file)
A truncated or malformed stream is an error (exit 1), never a hash.
"""
import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}  # BGNLIB, BGNSTR: 12 two-byte date fields


def undated_hash(path):
    data = bytearray(open(path, "rb").read())
    pos = 0
    seen_end = False
    while pos < len(data):
        if pos + 4 > len(data):
            raise ValueError(f"{path}: record header cut at byte {pos}")
        length, rtype = struct.unpack(">HH", data[pos:pos + 4])
        if length == 0:
            # padding after ENDLIB is allowed; anything else is malformed
            if seen_end and not any(data[pos:]):
                break
            raise ValueError(f"{path}: zero-length record at byte {pos}")
        if length < 4 or pos + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {pos} runs past the end")
        if rtype in DATED:
            if length != 28:
                raise ValueError(f"{path}: date record of {length} bytes at byte {pos}")
            data[pos + 4:pos + 28] = bytes(24)
        if rtype == 0x0400:  # ENDLIB
            seen_end = True
        pos += length
        if seen_end and not any(data[pos:]):
            break
    if not seen_end:
        raise ValueError(f"{path}: no ENDLIB record")
    return hashlib.sha256(data).hexdigest()


def main(paths):
    if not paths:
        print(__doc__.strip(), file=sys.stderr)
        return 1
    status = 0
    for path in paths:
        try:
            print(f"{undated_hash(path)}  {path}")
        except (OSError, ValueError) as err:
            print(f"ERROR {err}", file=sys.stderr)
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
