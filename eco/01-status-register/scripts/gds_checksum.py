#!/usr/bin/env python3
"""SHA-256 of a GDS file with the dates of its BGNLIB and BGNSTR records set to zero."""
import hashlib
import struct
import sys

for path in sys.argv[1:]:
    data = bytearray(open(path, "rb").read())
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack_from(">HB", data, offset)
        if length < 4:
            if any(data[offset:]):
                sys.exit(f"gds_checksum: record of length {length} at byte {offset} of {path}")
            break
        if kind in (0x01, 0x05):
            data[offset + 4:offset + 28] = bytes(24)
        offset += length
    if offset > len(data):
        sys.exit(f"gds_checksum: {path} ends inside a record")
    print(f"{hashlib.sha256(data).hexdigest()}  {path}")
