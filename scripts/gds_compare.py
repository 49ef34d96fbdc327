#!/usr/bin/env python3
# ============================================================================
# gds_compare.py
# GDS content compared record by record, dates left out
# ============================================================================

"""Exit 0 when two GDS files hold the same records, the library's and the
structures' dates aside, which every write of a file renews. With
--digest FILE, print the digest of that content."""

import hashlib
import struct
import sys

DATED = {0x0102, 0x0502}   # BGNLIB, BGNSTR


def digest(path):
    content = hashlib.sha256()
    records = 0
    with open(path, "rb") as stream:
        while True:
            header = stream.read(4)
            if not header:
                break
            if len(header) < 4:
                raise SystemExit(f"FAIL  {path}: record header cut short")
            length, kind = struct.unpack(">HH", header)
            if length < 4:
                raise SystemExit(f"FAIL  {path}: record of length {length}")
            body = stream.read(length - 4)
            if len(body) != length - 4:
                raise SystemExit(f"FAIL  {path}: record cut short")
            records += 1
            content.update(header)
            content.update(bytes(len(body)) if kind in DATED else body)
            if kind == 0x0400:  # ENDLIB
                break
    if records == 0:
        raise SystemExit(f"FAIL  {path}: no record")
    return content.hexdigest(), records


if sys.argv[1] == "--digest":
    print(digest(sys.argv[2])[0])
    sys.exit(0)

first, second = sys.argv[1:3]
first_digest, first_records = digest(first)
second_digest, second_records = digest(second)
if first_digest != second_digest:
    print(f"FAIL  {first} and {second} differ in content ({first_records} and {second_records} records)")
    sys.exit(1)
print(f"PASS  {first} and {second} hold the same {first_records} records, dates aside "
      f"(content {first_digest[:16]})")
