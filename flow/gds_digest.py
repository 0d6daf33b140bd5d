#!/usr/bin/env python3
"""Print a sha1 of a GDS file with its dates left out.

A GDS stream carries the date of writing in each BGNLIB and BGNSTR record, so two GDS files of the
same layout, written at different times, differ as files. This digest reads the stream record by
record and hashes every record whole, except that the BGNLIB and BGNSTR records contribute only their
header (length and type). Two files with equal digests hold the same records in the same order.

Usage: gds_digest.py FILE...   (prints: digest, records read, date records, file)
"""
import hashlib
import struct
import sys

BGNLIB, BGNSTR, ENDLIB = 0x0102, 0x0502, 0x0400


def digest(path):
    with open(path, "rb") as f:
        data = f.read()
    sha, records, dated, i = hashlib.sha1(), 0, 0, 0
    while i < len(data):
        if i + 4 > len(data):
            raise SystemExit(f"gds_digest.py: {path}: truncated record header at byte {i}")
        length, rtype = struct.unpack(">HH", data[i:i + 4])
        if length < 4 or i + length > len(data):
            raise SystemExit(f"gds_digest.py: {path}: bad record length {length} at byte {i}")
        record = data[i:i + length]
        if rtype in (BGNLIB, BGNSTR):
            record = record[:4]
            dated += 1
        sha.update(record)
        records += 1
        i += length
        if rtype == ENDLIB:
            break
    else:
        raise SystemExit(f"gds_digest.py: {path}: no ENDLIB record")
    return sha.hexdigest(), records, dated


if __name__ == "__main__":
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for name in sys.argv[1:]:
        value, records, dated = digest(name)
        print(value, records, dated, name)
