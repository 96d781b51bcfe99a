#!/usr/bin/env python3
"""Digests of a level's final DEF and GDS, for comparing rebuilds.

The DEF digest is the md5 of the file. The GDS digest is the md5 of the
stream with the twelve date words of every BGNLIB and BGNSTR record set to
zero, since the GDS writer stamps the time of the run there; every other
byte counts. The script parses the stream record by record and fails on a
record that runs past the end of the file, on a stream that does not end
with ENDLIB, and on a missing file.

Usage: gds_digest.py LEVEL_DIR [LEVEL_DIR ...]
Prints one line a level: name, DEF md5, GDS digest.
"""

import hashlib
import os
import struct
import sys

BGNLIB = 0x01
BGNSTR = 0x05
ENDLIB = 0x04
DATE_BYTES = 24


def gds_digest(path):
    data = bytearray(open(path, "rb").read())
    position = 0
    last = None
    while position < len(data):
        if position + 4 > len(data):
            raise ValueError(f"{path}: truncated record header at byte {position}")
        length, record = struct.unpack(">HB", bytes(data[position:position + 3]))
        if length < 4 or position + length > len(data):
            raise ValueError(f"{path}: record of length {length} at byte {position} runs past the end")
        if record in (BGNLIB, BGNSTR):
            if length != 4 + DATE_BYTES:
                raise ValueError(f"{path}: date record of length {length} at byte {position}")
            data[position + 4:position + length] = bytes(DATE_BYTES)
        last = record
        position += length
        if record == ENDLIB:
            break
    if last != ENDLIB:
        raise ValueError(f"{path}: no ENDLIB record")
    # Bytes after ENDLIB are padding; they count as they are.
    return hashlib.md5(bytes(data)).hexdigest()


def main(argv):
    if not argv:
        print(__doc__.strip().splitlines()[-2], file=sys.stderr)
        return 2
    status = 0
    for level_dir in argv:
        name = os.path.basename(os.path.normpath(level_dir))
        try:
            definition = hashlib.md5(open(os.path.join(level_dir, "12_final.def"), "rb").read()).hexdigest()
            stream = gds_digest(os.path.join(level_dir, "kpn_top.gds"))
        except (OSError, ValueError) as error:
            print(f"{name} FAILED {error}")
            status = 1
            continue
        print(f"{name} def {definition} gds {stream}")
    return status


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
