#!/usr/bin/env python3
# ============================================================================
# baseline_hold.py: hold cells of a level by stage and class
# ============================================================================

import argparse
import collections
import json
import re
import sys
import textwrap

from baseline_clock import Level
from baseline_data import DataError, median, metadata, number, read_records, slack, table

MODES = ["func", "shift", "capture", "mbist"]
HOLD_KINDS = {"meta", "cell", "load", "path"}
STAGE_KINDS = {"meta", "database", "inst"}
META_KEYS = ["level", "corner", "mode", "stage", "layout", "constraints", "parasitics", "unannotated",
             "unannotated_clocks", "unannotated_partial", "unannotated_hold", "worst_hold"]

# Parasitics of each stage, in the text and in the slack headings
STAGES = {
    "final": ("the final parasitics", ""),
    "cts": ("the clock-tree stage's own estimate (placement, clock wires on M5)", "cts est."),
    "global": ("the global-route estimate, on the global routes that the database keeps", "global est."),
}
SCENE_CORNERS = {"FF": "fast", "SS": "slow"}

# Input port families, by name prefix. The first match wins.
PORT_FAMILIES = [
    ("rx_", "rx_data, rx_valid"),
    ("ahb_", "AHB"),
    ("hresetn", "AHB"),
    ("tms", "TAP"),
    ("tdi", "TAP"),
    ("trst_n", "TAP"),
    ("scan_in", "scan_in"),
    ("scan_en", "scan_en"),
    ("rst_n", "rst_n"),
    ("test_mode", "test_mode"),
    ("win_", "window"),
    ("wgt_", "weights"),
    ("cap_", "capture read"),
    ("bist_", "BIST"),
]
LOCKUP = re.compile(r"lockup")
RESET_REGISTER = re.compile(r"reset_sync|(^|\.)rst_q")
RESET_PINS = {"RESETN", "SETN"}
RESET_ROLES = {"removal", "recovery"}
BRANCH_NAMES = {"ungated": "ungated", "gated": "gated", "tap": "TAP", "fabric": "fabric",
                "memory": "memory", "slice": "slice", "other": "other", "port": "port"}
CLASSES = ["input ports", "scan", "reset", "other paths", "unconstrained"]


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

class Mode:
    def __init__(self, name, path):
        self.name = name
        self.path = path
        records = read_records(path, HOLD_KINDS)
        self.meta = metadata(records, path, META_KEYS)
        if self.meta["mode"] != name:
            raise DataError("%s: measured in mode %s, given as %s" % (path, self.meta["mode"], name))
        if self.meta["stage"] not in STAGES:
            raise DataError("%s: stage %s not known" % (path, self.meta["stage"]))
        if self.meta["stage"] == "final":
            if int(number(self.meta["unannotated"], path)) > 0:
                raise DataError("%s: %s loaded nets have no parasitics" % (path, self.meta["unannotated"]))
        else:
            for key in ("unannotated_clocks", "unannotated_partial", "unannotated_hold"):
                if int(number(self.meta[key], path)) > 0:
                    raise DataError("%s: %s is %s, the estimate leaves parasitics out"
                                    % (path, key, self.meta[key]))
        self.slack = {}
        self.master = {}
        self.loads = collections.defaultdict(list)
        self.paths = collections.defaultdict(list)
        for kind, fields in records:
            where = "%s: %s record" % (path, kind)
            if kind == "cell":
                self.master[fields[0]] = fields[1]
                self.slack[fields[0]] = slack(fields[2], where)
            elif kind == "load":
                self.loads[fields[0]].append(fields[1:])
            elif kind == "path":
                cell, start, start_kind, start_ref, start_clock, end, end_kind, end_ref, end_clock, \
                    role, path_slack, end_slack, delay, to_end = fields
                path_value = slack(path_slack, where)
                end_value = slack(end_slack, where)
                if path_value is None or end_value is None:
                    raise DataError("%s: path through %s without a slack" % (path, cell))
                self.paths[cell].append({
                    "start": start, "start_kind": start_kind, "start_ref": start_ref,
                    "start_clock": start_clock, "end": end, "end_kind": end_kind, "end_ref": end_ref,
                    "end_clock": end_clock, "role": role, "slack": path_value, "end_slack": end_value,
                    "delay": number(delay, where), "to_end": number(to_end, where)})
        if not self.slack:
            raise DataError("%s: no hold cell" % path)


def read_stage_report(path, corner):
    """Hold slack of each mode in the fast or slow scenes of a stage's own
    summary report."""
    if corner not in SCENE_CORNERS:
        raise DataError("no scene of corner %s in %s" % (corner, path))
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise DataError("missing stage report %s: %s" % (path, error.strerror))
    if not lines or lines[0].split() != ["scene", "setup", "(ps)", "hold", "(ps)"]:
        raise DataError("%s: heading not understood" % path)
    found = {}
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split()
        if len(fields) != 3 or "_" not in fields[0]:
            raise DataError("%s:%d: line not understood" % (path, line_number))
        mode, _, scene_corner = fields[0].partition("_")
        if scene_corner == SCENE_CORNERS[corner]:
            found[mode] = None if fields[2] == "none" else number(fields[2], "%s:%d" % (path, line_number))
    missing = [mode for mode in MODES if mode not in found]
    if missing:
        raise DataError("%s: no %s scene of %s" % (path, SCENE_CORNERS[corner], ", ".join(missing)))
    return found


def read_stages(path):
    records = read_records(path, STAGE_KINDS)
    labels = []
    found = collections.defaultdict(dict)
    for kind, fields in records:
        if kind == "database":
            labels.append((fields[0], fields[1], int(number(fields[2], path))))
        elif kind == "inst":
            found[fields[0]][fields[1]] = fields[2]
    if not labels:
        raise DataError("%s: no stage database" % path)
    return labels, found


# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

def port_family(name):
    for prefix, family in PORT_FAMILIES:
        if name.startswith(prefix):
            return family
    return re.sub(r"\[\d+\]$", "", name)


def pin_name(pin):
    return pin.rsplit("/", 1)[-1]


def instance_name(pin):
    return pin.rsplit("/", 1)[0]


class Branches:
    """Clock branch of each register and macro, from the clock measurement."""

    def __init__(self, level, blocks):
        self.level = level
        self.blocks = blocks
        self.by_instance = {}
        for pin, branch in level.branch.items():
            self.by_instance[level.sinks[pin].instance] = branch

    def of(self, pin, kind, ref):
        if kind == "port":
            return "port"
        if ref in self.blocks:
            return "slice"
        instance = instance_name(pin)
        if instance not in self.by_instance:
            raise DataError("%s has no clock branch in %s" % (instance, self.level.path))
        return self.by_instance[instance]


def classify(paths, loads, branches, memory_master):
    """Class and subclass of a hold cell from its worst path and loads."""
    if not paths:
        return "unconstrained", "no timed path in any mode"
    worst = min(paths, key=lambda path: path["slack"])
    start = worst["start"]
    end = worst["end"]

    if worst["start_kind"] == "port":
        return "input ports", port_family(start)

    scan_load = any(kind == "pin" and pin_name(pin) == "SI" for pin, kind, ref in loads)
    scan_start = bool(LOCKUP.search(instance_name(start))) or \
        (worst["start_ref"] in branches.blocks and pin_name(start).startswith("scan_out"))
    scan_end = (worst["end_kind"] == "port" and end.startswith("scan_out")) or \
        (worst["end_ref"] in branches.blocks and pin_name(end).startswith("scan_in"))
    if scan_load or scan_start or scan_end:
        pair = "%s -> %s" % (BRANCH_NAMES[branches.of(start, worst["start_kind"], worst["start_ref"])],
                             BRANCH_NAMES[branches.of(end, worst["end_kind"], worst["end_ref"])])
        return "scan", pair

    reset_load = any(kind == "pin" and pin_name(pin) in RESET_PINS for pin, kind, ref in loads)
    if reset_load or worst["role"] in RESET_ROLES:
        return "reset", "reset and set pins"
    if RESET_REGISTER.search(instance_name(start)) or \
            (worst["end_kind"] == "pin" and RESET_REGISTER.search(instance_name(end))):
        return "reset", "synchronizer paths"

    if worst["end_kind"] == "port":
        return "other paths", "register to output port"
    if worst["end_ref"] == memory_master:
        return "other paths", "register into memory"
    if worst["end_ref"] in branches.blocks:
        return "other paths", "register into slice"
    return "other paths", "register to register"


# ----------------------------------------------------------------------------
# Removal estimate
# ----------------------------------------------------------------------------

class Removal:
    """Hold cells that could go while every endpoint that they pad keeps the
    margin, by one greedy pass. A cell pads an endpoint in a mode when one of
    its paths of that mode ends there."""

    def __init__(self, cells, modes, margin):
        self.surplus = {}
        self.pads = collections.defaultdict(set)
        self.saving = {}
        nearness = collections.defaultdict(dict)
        for mode in MODES:
            for name, paths in modes[mode].paths.items():
                for path in paths:
                    key = (path["end"], mode)
                    value = path["end_slack"] - margin
                    self.surplus[key] = min(self.surplus.get(key, value), value)
                    self.pads[name].add(key)
                    self.saving[name] = max(self.saving.get(name, 0.0), path["delay"])
                    near = nearness[path["end"]]
                    near[name] = min(near.get(name, path["to_end"]), path["to_end"])
        self.before = dict(self.surplus)
        self.keys = collections.defaultdict(list)
        for key in self.surplus:
            self.keys[key[0]].append(key)

        # Cells without a timed path pad nothing, so they count as removable.
        self.bound = {name for name in cells
                      if all(self.before[key] > self.saving[name] + 1e-6 for key in self.pads[name])}
        self.removed = {name for name in cells if not self.pads[name]}
        decided = set(self.removed)
        for end in sorted(self.keys, key=lambda end: (-self.end_surplus(self.before, end), end)):
            for name in sorted(nearness[end], key=lambda name: (nearness[end][name], name)):
                if name in decided:
                    continue
                decided.add(name)
                if all(self.surplus[key] > self.saving[name] + 1e-6 for key in self.pads[name]):
                    self.removed.add(name)
                    for key in self.pads[name]:
                        self.surplus[key] -= self.saving[name]
        if not self.removed <= self.bound:
            raise DataError("the greedy pass takes out cells beyond the bound")

    def end_surplus(self, values, end):
        return min(values[key] for key in self.keys[end])

    def figures(self, names):
        ends = {key[0] for name in names for key in self.pads[name]}
        return {"cells": len(names), "removable": len(self.removed.intersection(names)),
                "bound": len(self.bound.intersection(names)), "endpoints": len(ends),
                "before": median([self.end_surplus(self.before, end) for end in ends]),
                "after": median([self.end_surplus(self.surplus, end) for end in ends])}


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 78, break_long_words=False, break_on_hyphens=False)


def report(args):
    modes = {}
    for item in args.mode:
        name, _, path = item.partition("=")
        if name not in MODES or not path:
            raise DataError("mode measurement %r not understood" % item)
        modes[name] = Mode(name, path)
    missing = [name for name in MODES if name not in modes]
    if missing:
        raise DataError("no measurement of mode %s" % ", ".join(missing))
    first = modes["func"]
    level_name = first.meta["level"]
    corner = first.meta["corner"]
    stage = first.meta["stage"]
    cells = set(first.slack)
    for mode in modes.values():
        for key in ("level", "corner", "stage", "layout"):
            if mode.meta[key] != first.meta[key]:
                raise DataError("%s: another %s than %s" % (mode.path, key, first.path))
        if set(mode.slack) != cells:
            raise DataError("%s: another set of hold cells than %s" % (mode.path, first.path))
    parasitics_text, estimate = STAGES[stage]
    if (stage == "final") != (args.stage_report is None):
        raise DataError("a stage report goes with the estimated stages, and with them only")
    flow_hold = read_stage_report(args.stage_report, corner) if args.stage_report else None

    labels, found = read_stages(args.stages)
    measured_label = labels[-1][0]
    if set(found[measured_label]) != cells:
        raise DataError("%s: the hold cells of %s differ from those timed"
                        % (args.stages, measured_label))

    clock = Level(args.clock)
    if clock.meta["level"] != level_name:
        raise DataError("%s: clock branches of %s, not %s" % (args.clock, clock.meta["level"], level_name))
    if clock.meta["stage"] != stage or clock.meta["layout"] != first.meta["layout"]:
        raise DataError("%s: clock branches of %s at %s, not of %s"
                        % (args.clock, clock.meta["layout"], clock.meta["stage"], first.meta["layout"]))
    branches = Branches(clock, set(args.block))

    # Stage, asking mode and class of every cell
    rows = {}
    reused = []
    for name in sorted(cells):
        first_label = None
        for label, file, count in labels:
            if name in found[label]:
                if first_label is None:
                    first_label = label
            elif first_label is not None and label != measured_label:
                reused.append(name)
        timed = [(modes[mode].slack[name], mode) for mode in MODES if modes[mode].slack[name] is not None]
        asking = []
        if timed:
            least = min(value for value, mode in timed)
            asking = [mode for value, mode in timed if value - least < 0.005]
            mode = asking[0]
            paths = modes[mode].paths[name]
            if not paths:
                raise DataError("%s: %s has a slack but no path" % (modes[mode].path, name))
        else:
            mode = None
            paths = []
        kind, subclass = classify(paths, modes[mode].loads[name] if mode else [], branches,
                                  args.memory_master)
        rows[name] = {"stage": first_label, "mode": mode, "class": kind, "subclass": subclass,
                      "slack": None if mode is None else modes[mode].slack[name], "paths": paths,
                      "asking": asking}

    stage_labels = [label for label, file, count in labels]
    margin = args.margin

    def stats(names):
        ends = {}
        for name in names:
            for path in rows[name]["paths"]:
                key = path["end"]
                ends[key] = min(ends.get(key, path["end_slack"]), path["end_slack"])
        values = [value - margin for value in ends.values()]
        return len(ends), (min(values) if values else None), median(values)

    def line(label, names):
        counts = collections.Counter(rows[name]["stage"] for name in names)
        asking = collections.Counter(mode for name in names for mode in rows[name]["asking"])
        endpoints, worst, middle = stats(names)
        return [label, len(names)] + [counts.get(database, 0) for database in stage_labels] + \
            [asking.get(mode, 0) for mode in MODES] + [endpoints, worst, middle]

    def members(kind):
        names = [name for name in rows if rows[name]["class"] == kind]
        groups = [(subclass, [name for name in names if rows[name]["subclass"] == subclass])
                  for subclass in sorted({rows[name]["subclass"] for name in names})]
        return names, groups

    class_rows = []
    summary = {"level": level_name, "cells": len(cells), "margin": margin, "stage": stage,
               "estimate": estimate, "parasitics": parasitics_text, "corner": corner, "classes": {},
               "stages": {label: 0 for label in stage_labels}}
    for name in rows:
        summary["stages"][rows[name]["stage"]] += 1
    for kind in CLASSES:
        names, groups = members(kind)
        if not names:
            class_rows.append([kind, 0] + [0] * (len(stage_labels) + len(MODES)) + [0, None, None])
            summary["classes"][kind] = {"cells": 0}
            continue
        class_rows.append(line(kind, names))
        endpoints, worst, middle = stats(names)
        summary["classes"][kind] = {"cells": len(names), "endpoints": endpoints, "worst": worst,
                                    "median": middle, "subclasses": {}}
        for subclass, group in groups:
            class_rows.append(line("  " + subclass, group))
            endpoints, worst, middle = stats(group)
            summary["classes"][kind]["subclasses"][subclass] = {
                "cells": len(group), "endpoints": endpoints, "worst": worst, "median": middle}
    class_rows.append(line("all hold cells", list(rows)))
    if sum(row[1] for row in class_rows[:-1] if not row[0].startswith("  ")) != len(cells):
        raise DataError("the classes do not add up to the %d hold cells" % len(cells))

    # Text
    slack_tag = " (ps)" if not estimate else ", %s (ps)" % estimate
    lines = []
    title = "Hold cells of %s by stage and class" % level_name
    if estimate:
        title += ", %s stage" % stage
    lines += [title, "=" * len(title), ""]
    lines.append(paragraph(
        "Hold cells are the instances named %s* in the measured layout. Each is timed at %s on %s "
        "in every mode by flow/baseline/hold.tcl, one session a mode, and listed in each stage "
        "database by flow/baseline/stages.tcl. Cells that the repair resized for hold keep their "
        "names and are not counted." % (args.prefix, corner, parasitics_text)))
    lines.append("")
    if estimate:
        lines.append(paragraph(
            "Layout %s, timed with %s. Every slack in this report is one of that estimate, not of "
            "extracted wires. The worst hold slack of each mode is set beside the %s scene of the "
            "stage's own report %s, from the session that wrote the database." %
            (first.meta["layout"], first.meta["parasitics"], SCENE_CORNERS[corner], args.stage_report)))
        lines.append("")
        source_rows = [[mode, modes[mode].meta["constraints"], modes[mode].meta["worst_hold"],
                        flow_hold[mode], modes[mode].meta["unannotated"]] for mode in MODES]
        lines.append(table(["mode", "constraints", "worst hold (ps)", "stage report (ps)",
                            "nets without parasitics"], source_rows, right={2, 3, 4}))
        lines.append("")
        lines.append(paragraph(
            "The estimate gives no parasitics to nets that the case analysis holds constant. Loaded "
            "nets without parasitics are accepted only where they carry no clock and touch no hold "
            "cell with a timed path."))
    else:
        lines.append(paragraph(
            "Layout %s with %s. The worst hold slack of each mode serves as a check against the "
            "flow's own final report." % (first.meta["layout"], first.meta["parasitics"])))
        lines.append("")
        source_rows = [[mode, modes[mode].meta["constraints"], modes[mode].meta["worst_hold"]]
                       for mode in MODES]
        lines.append(table(["mode", "constraints", "worst hold (ps)"], source_rows, right={2}))
    lines.append("")

    lines.append("1 Stages")
    lines.append("--------")
    lines.append("")
    lines.append(paragraph(
        "A cell counts for the first database that holds an instance of its name. The placement "
        "database is the latest of 5_place.odb and 5_3_stitch.odb in the level's folder. The last "
        "database is the measured layout."))
    lines.append("")
    stage_rows = []
    for label, file, count in labels:
        stage_rows.append([label, file, count, summary["stages"][label]])
    lines.append(table(["stage", "database", "hold cells", "first seen"], stage_rows, right={2, 3}))
    lines.append("")
    if reused:
        lines.append(paragraph("%d names leave a stage database and come back in a later one, so "
                               "their stage may be that of an earlier cell of the same name: %s."
                               % (len(reused), ", ".join(sorted(set(reused))[:20]))))
        lines.append("")

    lines.append("2 Classes")
    lines.append("---------")
    lines.append("")
    lines.append(paragraph(
        "The mode that asked for a cell is the one with the least hold slack through it. The class "
        "follows from that mode's worst path through the cell and from the pins that the cell "
        "reaches through buffers: a path from an input port, then a scan path (into a scan input SI, "
        "or launched by a lockup latch or a slice's scan_out, by launching and capturing branch), "
        "then reset (reset and set pins, removal checks and the reset synchronizers' paths), then the "
        "rest by endpoint. Endpoints are the distinct endpoints of the paths through the class's "
        "cells in their asking mode, and worst and median are their own hold slack beyond the "
        "%g ps margin of the repair (slack minus %g ps)%s." %
        (margin, margin, ", on %s" % parasitics_text if estimate else "")))
    lines.append("")
    headings = ["class", "cells"] + stage_labels + MODES + \
        ["endpoints", "worst" + slack_tag, "median" + slack_tag]
    lines.append(table(headings, class_rows))
    lines.append("")
    lines.append(paragraph(
        "A cell counts in every mode that reaches its least slack (within 0.005 ps), so the mode "
        "columns overlap. Its path and class are then taken from the first of func, shift, capture "
        "and mbist among them. The table gives the sets of modes that share the least slack."))
    lines.append("")
    sets = collections.Counter("+".join(rows[name]["asking"]) or "none" for name in rows)
    lines.append(table(["modes", "cells"], sorted(sets.items(), key=lambda item: (-item[1], item[0]))))
    lines.append("")

    if stage == "final":
        removal = Removal(cells, modes, margin)
        lines.append("3 Removable cells (estimate)")
        lines.append("----------------------------")
        lines.append("")
        lines.append(paragraph(
            "The estimate counts the hold cells that could be taken out while every endpoint that "
            "they pad keeps the %g ps margin at %s. A cell pads an endpoint in a mode when its worst "
            "path to that endpoint in the mode passes it. The surplus of an endpoint in a mode is "
            "its own worst hold slack in that mode minus the margin. Taking a cell out lowers every "
            "surplus that it pads by the cell's own arc delay, input to output pin, the largest on "
            "its paths in the sessions of section 2. This is an estimate: it ignores the change of "
            "wire and of the load on the cell's driver, and nothing is timed again after a removal. "
            "Setup is not checked." % (margin, corner)))
        lines.append("")
        lines.append(paragraph(
            "One greedy pass visits the endpoints from the largest surplus down and, on each, the "
            "cells that pad it from the one nearest to the endpoint outward. A cell goes when every "
            "surplus that it pads stays above zero after its delay is taken off, and later cells see "
            "the lowered surplus. The bound counts the cells that could go each on its own: those "
            "whose every padded endpoint exceeds the margin by more than the cell's delay, in every "
            "mode in which it pads it. Surplus and left are the medians over the class's padded "
            "endpoints, each at its least surplus over the modes, before and after the pass."))
        lines.append("")
        removal_rows = []
        summary["removal"] = {}
        for kind in CLASSES:
            names, groups = members(kind)
            figures = removal.figures(names)
            summary["removal"][kind] = figures
            removal_rows.append([kind, figures["cells"], figures["removable"], figures["bound"],
                                 figures["endpoints"], figures["before"], figures["after"]])
            for subclass, group in groups:
                figures = removal.figures(group)
                removal_rows.append(["  " + subclass, figures["cells"], figures["removable"],
                                     figures["bound"], figures["endpoints"], figures["before"],
                                     figures["after"]])
        figures = removal.figures(list(rows))
        summary["removal"]["all hold cells"] = figures
        summary["removable_cells"] = sorted(removal.removed)
        removal_rows.append(["all hold cells", figures["cells"], figures["removable"], figures["bound"],
                             figures["endpoints"], figures["before"], figures["after"]])
        lines.append(table(["class", "cells", "removable", "bound", "endpoints", "surplus (ps)",
                            "left (ps)"], removal_rows))
        lines.append("")
        savings = [removal.saving[name] for name in rows if name in removal.saving]
        if not savings:
            raise DataError("no hold cell of %s lies on a timed path" % level_name)
        lines.append(paragraph(
            "The cells' own delays run from %.1f to %.1f ps, with a median of %.1f ps."
            % (min(savings), max(savings), median(savings))))
        lines.append("")

    with open(args.out, "w") as file:
        file.write("\n".join(lines))
    summary["asking"] = dict(sets)
    return summary


def main():
    parser = argparse.ArgumentParser(description="hold cells of a level by stage and class")
    parser.add_argument("--mode", action="append", default=[], help="MODE=measurement, each mode")
    parser.add_argument("--stages", required=True, help="hold cells of each stage database")
    parser.add_argument("--clock", required=True, help="clock measurement of the same layout")
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    parser.add_argument("--memory-master", required=True, help="master of the memories")
    parser.add_argument("--prefix", required=True, help="name prefix of the hold cells")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the repair, ps")
    parser.add_argument("--stage-report", help="scene summary of an estimated stage's own session")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--summary", required=True, help="figures for the summary, as JSON")
    args = parser.parse_args()
    try:
        figures = report(args)
    except DataError as error:
        print("baseline_hold: %s" % error, file=sys.stderr)
        return 1
    with open(args.summary, "w") as file:
        json.dump(figures, file, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
