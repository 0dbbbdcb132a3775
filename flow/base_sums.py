#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# base_sums.py : checksums of a routed release's hand-off files
# ----------------------------------------------------------------------------
"""Print the SHA-256 of a flow folder's final DEF, netlist, SPEF and GDS.

The GDS stamps its library and every structure with the time it was written,
so its sum is taken with those dates set to zero: two writes of the same
layout then agree, and any other byte still counts.
"""

import hashlib
import struct
import sys
from pathlib import Path

FILES = ["voqtx_final.def", "voqtx_final.v", "voqtx_final.spef"]
GDS = "voqtx_final.gds"
BGNLIB = 0x0102
BGNSTR = 0x0502


def gds_sum(path):
    data = bytearray(path.read_bytes())
    position = 0
    dates = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4 or position + length > len(data):
            sys.exit(f"error: {path}: broken record at byte {position}")
        if kind in (BGNLIB, BGNSTR):
            if length != 28:
                sys.exit(f"error: {path}: date record of {length} bytes at byte {position}")
            data[position + 4:position + 28] = bytes(24)
            dates += 1
        position += length
        if kind == 0x0400:
            break
    if dates == 0:
        sys.exit(f"error: {path}: no library or structure dates found")
    return hashlib.sha256(data).hexdigest()


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: base_sums.py FLOW_DIR")
    folder = Path(sys.argv[1])
    for name in FILES:
        path = folder / name
        if not path.is_file():
            sys.exit(f"error: {path} is missing")
        print(f"{hashlib.sha256(path.read_bytes()).hexdigest()}  {name}")
    path = folder / GDS
    if not path.is_file():
        sys.exit(f"error: {path} is missing")
    print(f"{gds_sum(path)}  {GDS} (dates cleared)")


if __name__ == "__main__":
    main()
