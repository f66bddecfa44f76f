#!/usr/bin/env python3
"""Compares two GDS files record by record, time stamps left out"""
import hashlib
import struct
import sys

# BGNLIB and BGNSTR carry the time of writing after their record header
STAMPED = (0x01, 0x05)


def digest(path):
    data = open(path, "rb").read()
    checksum = hashlib.sha256()
    records = 0
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack(">HB", data[offset:offset + 3])
        if length < 4:
            break
        record = data[offset:offset + length]
        checksum.update(record[:4] if kind in STAMPED else record)
        offset += length
        records += 1
    return checksum.hexdigest(), records


if len(sys.argv) != 3:
    sys.exit("usage: gds_compare.py A.gds B.gds")
first, second = digest(sys.argv[1]), digest(sys.argv[2])
print(f"{sys.argv[1]}: {first[1]} records, {first[0][:16]}")
print(f"{sys.argv[2]}: {second[1]} records, {second[0][:16]}")
same = first == second
print("gds_compare: " + ("same apart from time stamps" if same else "DIFFERENT"))
sys.exit(0 if same else 1)
