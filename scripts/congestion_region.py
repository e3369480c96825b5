#!/usr/bin/env python3
# ============================================================================
# congestion_region.py: global-route overflow, die and west region
# ============================================================================

import argparse
import os
import re
import sys

COMMENT = re.compile(r"^\s*comment: capacity:(\d+) usage:(\d+) congestion:(-?\d+)\s*$")
BOX = re.compile(r"^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer")


def fail(message):
    print(f"congestion_region: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="Overflow of a congestion report, over the die and west of an edge.")
    parser.add_argument("--report", required=True)
    parser.add_argument("--west", type=float, required=True, help="x of the west region's east edge, um")
    args = parser.parse_args()
    if not os.path.isfile(args.report):
        fail(f"missing input {args.report}")

    entries = []
    pending = None
    with open(args.report) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("violation type:") or line.lstrip().startswith("srcs:"):
                continue
            comment = COMMENT.match(line)
            if comment:
                pending = int(comment.group(2)) - int(comment.group(1))
                continue
            box = BOX.match(line)
            if box:
                if pending is None:
                    fail(f"{args.report}:{number}: box without a capacity line")
                centre = (float(box.group(1)) + float(box.group(3))) / 2
                entries.append((centre, pending))
                pending = None
                continue
            if line.strip():
                fail(f"{args.report}:{number}: unparsed line")
    if pending is not None:
        fail(f"{args.report}: capacity line without a box")

    # The report also lists full gcells; only usage above capacity counts.
    over = [(centre, excess) for centre, excess in entries if excess > 0]
    west = [excess for centre, excess in over if centre < args.west]
    print(f"congestion: {len(over)} gcells over the adjusted capacity by {sum(e for _, e in over)} tracks, "
          f"west of {args.west} um {len(west)} gcells by {sum(west)} tracks ({len(entries)} listed)")


if __name__ == "__main__":
    main()
