#!/usr/bin/env python3
# ============================================================================
# baseline_summary.py: key clock and hold figures of a layout
# ============================================================================

import argparse
import json
import sys
import textwrap

from baseline_data import DataError, table

STAGE_NAMES = {"final": "final", "cts": "clock-tree", "global": "global-route"}


def load(path):
    try:
        with open(path) as file:
            return json.load(file)
    except OSError as error:
        raise DataError("missing figures %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise DataError("%s: %s" % (path, error))


def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 78, break_long_words=False, break_on_hyphens=False)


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
        % (STAGE_NAMES[stage],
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
            "endpoints that they pad beyond the %g ps margin, at %s on %s."
            % (item["level"], item["cells"],
               ", ".join("%s %d" % (label, count) for label, count in stages.items()), item["margin"],
               item["corner"], item["parasitics"])))
        lines.append("")
        rows = []
        for kind, stats in item["classes"].items():
            rows.append([kind, stats["cells"], stats.get("endpoints", 0), stats.get("worst"),
                         stats.get("median")])
            for subclass, sub in stats.get("subclasses", {}).items():
                rows.append(["  " + subclass, sub["cells"], sub["endpoints"], sub["worst"], sub["median"]])
        tag = " (ps)" if not item["estimate"] else ", %s (ps)" % item["estimate"]
        lines.append(table(["class", "cells", "endpoints", "worst" + tag, "median" + tag], rows))
        lines.append("")


def removal_section(levels, lines):
    lines.append("3 Removable hold cells")
    lines.append("----------------------")
    lines.append("")
    lines.append(paragraph(
        "An estimate of the hold cells that could be taken out while every endpoint that they pad "
        "keeps the margin at %s, from one greedy pass that takes each cell's own arc delay as the "
        "loss and ignores the change of wire and load. The bound counts the cells that could go "
        "each on its own. Left is the median surplus beyond the margin of the padded endpoints "
        "after the pass. The hold reports give the method." % levels[0]["corner"]))
    lines.append("")
    for item in levels:
        if "removal" not in item:
            raise DataError("no removal estimate of %s" % item["level"])
        lines.append("Estimate for %s:" % item["level"])
        lines.append("")
        rows = [[kind, figures["cells"], figures["removable"], figures["bound"], figures["after"]]
                for kind, figures in item["removal"].items()]
        lines.append(table(["class", "cells", "removable", "bound", "left (ps)"], rows))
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
        if not args.hold:
            raise DataError("no hold figures")
        clocks = [load(path) for path in args.clock]
        holds = [load(path) for path in args.hold]
        stages = {item["stage"] for item in clocks + holds}
        if len(stages) != 1:
            raise DataError("clock and hold figures of stages %s" % ", ".join(sorted(stages)))
        clock_section(clocks, lines)
        hold_section(holds, lines)
        if stages == {"final"}:
            removal_section(holds, lines)
    except DataError as error:
        print("baseline_summary: %s" % error, file=sys.stderr)
        return 1
    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
