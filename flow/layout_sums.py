#!/usr/bin/env python3
# ============================================================================
# layout_sums.py: sums of a release's layouts
# ============================================================================
"""Writes or checks the SHA-256 sums of layout files.

A DEF is summed as written. A GDS is summed with the dates of its library
and structure records set to zero, since the layout viewer stamps the time
of writing there, so the sum repeats from build to build.
"""

import argparse
import hashlib
import struct
import sys

DATED_RECORDS = {0x0102, 0x0502}


def gds_without_dates(path):
    with open(path, "rb") as handle:
        data = bytearray(handle.read())
    position = 0
    while position + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[position:position + 4])
        if length < 4:
            sys.exit("layout_sums: bad record at byte %d of %s" % (position, path))
        if kind in DATED_RECORDS:
            data[position + 4:position + length] = bytes(length - 4)
        position += length
        if kind == 0x0400:
            break
    return bytes(data)


def digest(path):
    if path.endswith(".gds"):
        content = gds_without_dates(path)
    else:
        with open(path, "rb") as handle:
            content = handle.read()
    return hashlib.sha256(content).hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", help="file of sums to compare with")
    parser.add_argument("--out", help="file to write the sums to")
    parser.add_argument("files", nargs="+", help="LABEL=PATH")
    arguments = parser.parse_args()

    sums = []
    for item in arguments.files:
        label, path = item.split("=", 1)
        sums.append((label, digest(path)))
    text = "".join("%s  %s\n" % (value, label) for label, value in sums)
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    sys.stdout.write(text)

    if arguments.check:
        expected = {}
        with open(arguments.check) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    value, label = line.split()
                    expected[label] = value
        failed = 0
        for label, value in sums:
            if label not in expected:
                print("layout_sums: %s has no committed sum" % label)
                failed += 1
            elif expected[label] != value:
                print("layout_sums: %s differs from the committed sum" % label)
                failed += 1
            else:
                print("layout_sums: %s matches" % label)
        return 1 if failed else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
