#!/usr/bin/env python3
# =============================================================================
# gds_digest.py : sha256 of a GDS with its dates zeroed
# =============================================================================

# The stream writers stamp the library and every structure with the time of
# writing, so two writes of one layout differ in those bytes alone. The
# digest is taken with the dates of BGNLIB and BGNSTR records set to zero.

import hashlib
import sys
from pathlib import Path

DATED = {0x0102, 0x0502}


def digest(path):
    data = bytearray(Path(path).read_bytes())
    position = 0
    while position < len(data):
        if position + 4 > len(data):
            sys.exit(f"gds_digest: {path}: record header cut at byte {position}")
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4 or position + length > len(data):
            if length == 0 and not any(data[position:]):
                break
            sys.exit(f"gds_digest: {path}: record of length {length} at byte {position}")
        if kind in DATED:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:
            break
    return hashlib.sha256(bytes(data[:position])).hexdigest()


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: gds_digest.py FILE.gds")
    print(digest(sys.argv[1]))
