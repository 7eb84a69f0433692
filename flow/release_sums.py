#!/usr/bin/env python3
# ============================================================================
# release_sums.py : checksums of a build's final products, for the release
# record
#
#   python3 flow/release_sums.py BUILD_DIR
#
# Prints one line per file: the md5 of the file as written, and an md5 that
# leaves out what changes from one build to the next without a change of the
# design: the *DATE line of each SPEF, and the modification and access dates
# of the GDS library and of each of its structures (BGNLIB and BGNSTR
# records), which are taken as zero. A rebuild of the release at the same
# thread count gives the same second column; the first differs in the GDS
# and the SPEF files by their dates alone.
#
# Fails when a file is missing or a GDS record cannot be read.
# ============================================================================

import hashlib
import os
import struct
import sys

FILES = [
    ("6_final.def", "def"),
    ("6_final.v", "plain"),
    ("6_final.gds", "gds"),
    ("6_final_slow.spef", "spef"),
    ("6_final_fast.spef", "spef"),
    ("6_final_typ.spef", "spef"),
]

BGNLIB = 0x0102
BGNSTR = 0x0502


def fail(msg):
    print(f"release_sums: FAIL: {msg}", file=sys.stderr)
    sys.exit(1)


def gds_without_dates(data):
    """The GDS stream with the 12 date words of BGNLIB and BGNSTR zeroed."""
    out = bytearray(data)
    pos = 0
    dated = 0
    while pos < len(data):
        if pos + 4 > len(data):
            fail(f"GDS record header cut at byte {pos}")
        length, rtype = struct.unpack(">HH", data[pos:pos + 4])
        if length == 0:
            # Padding after ENDLIB is allowed to be zero bytes only.
            if any(data[pos:]):
                fail(f"zero-length GDS record at byte {pos} before the end")
            break
        if length < 4 or pos + length > len(data):
            fail(f"GDS record of length {length} at byte {pos} runs past the file")
        if rtype in (BGNLIB, BGNSTR):
            if length != 28:
                fail(f"date record of length {length} at byte {pos}, expected 28")
            out[pos + 4:pos + 28] = bytes(24)
            dated += 1
        pos += length
    if dated == 0:
        fail("no BGNLIB or BGNSTR record found")
    return bytes(out)


def spef_without_date(data):
    lines = data.split(b"\n")
    kept = [ln for ln in lines if not ln.startswith(b"*DATE")]
    if len(lines) - len(kept) != 1:
        fail(f"expected one *DATE line, found {len(lines) - len(kept)}")
    return b"\n".join(kept)


def main():
    if len(sys.argv) != 2:
        fail("usage: release_sums.py BUILD_DIR")
    build = sys.argv[1]
    print(f"{'file':<20} {'md5 as written':<34} md5 without dates")
    for name, kind in FILES:
        path = os.path.join(build, name)
        if not os.path.isfile(path):
            fail(f"{path} is missing")
        with open(path, "rb") as handle:
            data = handle.read()
        raw = hashlib.md5(data).hexdigest()
        if kind == "gds":
            stable = hashlib.md5(gds_without_dates(data)).hexdigest()
        elif kind == "spef":
            stable = hashlib.md5(spef_without_date(data)).hexdigest()
        else:
            stable = raw
        print(f"{name:<20} {raw:<34} {stable}")


if __name__ == "__main__":
    main()
