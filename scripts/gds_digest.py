#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# gds_digest.py : GDS digest with the stream's dates left out
# ------------------------------------------------------------------------------
"""Prints a SHA-256 digest of each GDS file over all its records, with the
modification and access dates of BGNLIB and BGNSTR set to zero, so that two
streams of the same layout written at different times give one digest."""

import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}  # BGNLIB, BGNSTR


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        data = handle.read()
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"{path}: record header cut off at byte {position}")
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"{path}: bad record length {length} at byte {position}")
        record = data[position:position + length]
        if kind in DATED_RECORDS:
            record = record[:4] + bytes(length - 4)
        hasher.update(record)
        position += length
        if kind == 0x0400:  # ENDLIB
            break
    else:
        sys.exit(f"{path}: no ENDLIB record")
    return hasher.hexdigest()


for name in sys.argv[1:]:
    print(f"{digest(name)}  {name}")
