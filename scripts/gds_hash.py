#!/usr/bin/env python3
"""SHA-256 of a GDS stream without its dates"""

import argparse
import hashlib
import struct
import sys

# Record types whose payload holds the modification and access dates
DATED = {0x0102: "BGNLIB", 0x0502: "BGNSTR"}
ENDLIB = 0x0400


def content_hash(path):
    # Zero the dates, which every write of the same layout changes, and hash the rest
    data = bytearray(open(path, "rb").read())
    offset = 0
    dated = 0
    ended = False
    while offset < len(data):
        if offset + 4 > len(data):
            raise ValueError(f"{path}: record header cut short at byte {offset}")
        length, record = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4 or offset + length > len(data):
            raise ValueError(f"{path}: record of {length} bytes at byte {offset} does not fit")
        if record in DATED:
            data[offset + 4:offset + length] = bytes(length - 4)
            dated += 1
        offset += length
        if record == ENDLIB:
            ended = True
            break
    if not dated or not ended:
        raise ValueError(f"{path}: no BGNLIB and ENDLIB, so not a GDS stream")
    return hashlib.sha256(bytes(data[:offset])).hexdigest(), dated


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+")
    args = parser.parse_args()
    status = 0
    for path in args.gds:
        try:
            digest, dated = content_hash(path)
        except (OSError, ValueError) as error:
            print(f"FAIL gds_hash: {error}")
            status = 1
            continue
        print(f"{digest}  {path} ({dated} dated records zeroed)")
    return status


if __name__ == "__main__":
    sys.exit(main())
