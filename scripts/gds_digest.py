#!/usr/bin/env python3
# ============================================================================
# gds_digest.py : GDS checksum without its time stamps
# ============================================================================
"""Prints the MD5 sum of each GDS file with the dates of BGNLIB and BGNSTR
cleared, since a GDS writer stamps the time of writing into both."""

import hashlib
import sys

DATED_RECORDS = {0x01, 0x05}


def digest(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    dated = 0
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: record header cut off at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: bad record length {length} at byte {position}")
        kind = data[position + 2]
        if kind in DATED_RECORDS:
            if length != 28:
                raise ValueError(f"{path}: dated record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dated += 1
        position += length
        if kind == 0x04:
            break
    if dated == 0:
        raise ValueError(f"{path}: no BGNLIB or BGNSTR record")
    return hashlib.md5(bytes(data)).hexdigest()


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: gds_digest.py GDS...")
    status = 0
    for path in sys.argv[1:]:
        try:
            print(f"{digest(path)}  {path}")
        except (OSError, ValueError) as error:
            print(f"gds_digest: {error}", file=sys.stderr)
            status = 1
    sys.exit(status)


if __name__ == "__main__":
    main()
