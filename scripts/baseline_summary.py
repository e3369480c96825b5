#!/usr/bin/env python3
# ============================================================================
# baseline_summary.py: key clock and hold figures of a layout
# ============================================================================

import argparse
import json
import sys
import textwrap

from baseline_data import DataError, table


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except OSError as error:
        raise DataError("missing figures %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise DataError("%s: %s" % (path, error))


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 78)


def clock_section(figures, lines):
    scenes = ["%s %s" % (item["corner"], item["mode"]) for item in figures]
    groups = list(figures[0]["groups"])
    for item in figures[1:]:
        if list(item["groups"]) != groups:
            raise DataError("the clock reports of %s hold other groups" % ", ".join(scenes))
    lines.append("1 Clock arrival")
    lines.append("---------------")
    lines.append("")
    stage = figures[0]["stage"]
    others = []
    for group in groups:
        clocks = ["%s in %s" % (item["groups"][group]["clock"], scene) for item, scene in zip(figures, scenes)
                  if item["groups"][group]["clock"] != item["core_clock"]]
        if clocks:
            others.append("The %s run on %s." % (group, " and ".join(clocks)))
    lines.append(paragraph(
        "Mean late arrival and spread (max - min) of each group at its clock pins, in ps, on the %s "
        "layout. The core tree carries %s. %s The slice registers add the slice's own insertion to "
        "the top's arrival at the slice pins, from two separate analyses."
        % ("final" if stage == "final" else "clock-tree",
           ", ".join("%s in %s" % (item["core_clock"], scene) for item, scene in zip(figures, scenes)),
           " ".join(others))))
    lines.append("")
    headings = ["group"]
    for scene in scenes:
        headings += ["%s mean" % scene, "spread"]
    rows = []
    for group in groups:
        row = [group]
        for item in figures:
            stats = item["groups"][group]
            row += [stats["mean"], stats["spread"]]
        rows.append(row)
    lines.append(table(headings, rows))
    lines.append("")


def hold_section(levels, lines):
    lines.append("2 Hold cells")
    lines.append("------------")
    lines.append("")
    for item in levels:
        stages = item["stages"]
        lines.append(paragraph(
            "%s holds %d hold cells, first seen in %s. Worst and median give the hold slack of the "
            "endpoints that they pad beyond the %g ps margin, at FF on final parasitics."
            % (item["level"], item["cells"],
               ", ".join("%s %d" % (label, count) for label, count in stages.items()), item["margin"])))
        lines.append("")
        rows = []
        for kind, stats in item["classes"].items():
            rows.append([kind, stats["cells"], stats.get("endpoints", 0), stats.get("worst"),
                         stats.get("median")])
            for subclass, sub in stats.get("subclasses", {}).items():
                rows.append(["  " + subclass, sub["cells"], sub["endpoints"], sub["worst"], sub["median"]])
        lines.append(table(["class", "cells", "endpoints", "worst (ps)", "median (ps)"], rows))
        lines.append("")


def main():
    parser = argparse.ArgumentParser(description="summary of the clock and hold baseline")
    parser.add_argument("--clock", action="append", default=[], help="figures of a clock report")
    parser.add_argument("--hold", action="append", default=[], help="figures of a hold report")
    parser.add_argument("--layout", required=True, help="layout folder, for the title")
    parser.add_argument("--out", required=True, help="summary")
    args = parser.parse_args()
    try:
        if not args.clock:
            raise DataError("no clock figures")
        lines = []
        title = "Clock and hold baseline of %s" % args.layout
        lines += [title, "=" * len(title), ""]
        lines.append(paragraph(
            "Figures from the reports beside this file, which name the databases, parasitics and "
            "constraints that each session read."))
        lines.append("")
        clock_section([load(path) for path in args.clock], lines)
        if args.hold:
            hold_section([load(path) for path in args.hold], lines)
        else:
            lines.append(paragraph("Hold cells were not measured: they are counted on final "
                                   "layouts only."))
            lines.append("")
    except DataError as error:
        print("baseline_summary: %s" % error, file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
