#!/usr/bin/env python3
# ============================================================================
# baseline_clock.py: clock arrival by branch, one corner and mode
# ============================================================================

import argparse
import collections
import json
import sys
import textwrap

from baseline_data import DataError, metadata, number, read_records, spread, table

CLOCK_KINDS = {"meta", "source", "sink", "unclocked", "gate", "port_in", "port_out",
               "port_logic", "stage"}
META_KEYS = ["level", "corner", "mode", "stage", "layout", "constraints", "parasitics",
             "unannotated", "unannotated_clocks", "core_root", "fabric_root", "input_ports",
             "output_ports"]
TAP_ROOT = "clkbuf_tap_root"


# ----------------------------------------------------------------------------
# Measurement of one level
# ----------------------------------------------------------------------------

Sink = collections.namedtuple("Sink", "pin instance kind ref root gate gates marks depth")


def branch_of(sink, core_root, fabric_root):
    """Branch of a clock pin, as the clock tree builds it."""
    if sink.kind == "memory":
        return "memory"
    if sink.kind == "block":
        return "slice"
    if TAP_ROOT in sink.marks:
        return "tap"
    if sink.root == core_root:
        return "gated" if sink.gates else "ungated"
    if sink.root == fabric_root:
        return "fabric"
    return "other"


class Level:
    def __init__(self, path):
        self.path = path
        records = read_records(path, CLOCK_KINDS)
        self.meta = metadata(records, path, META_KEYS)
        self.sinks = {}
        self.arrivals = collections.defaultdict(dict)
        self.unclocked = []
        self.sources = {}
        self.gates = collections.defaultdict(dict)
        self.port_in = []
        self.port_out = []
        self.port_logic = {}
        self.stages = collections.defaultdict(list)
        for kind, fields in records:
            where = "%s: %s record" % (path, kind)
            if kind == "sink" or kind == "unclocked":
                pin, sink_kind, ref, root, gate, gates, marks, depth = fields[:8]
                sink = Sink(pin, pin.rsplit("/", 1)[0], sink_kind, ref, root, gate,
                            int(number(gates, where)), [] if marks == "-" else marks.split(","),
                            int(number(depth, where)))
                self.sinks[pin] = sink
                if kind == "sink":
                    clock, edge, time = fields[8:]
                    self.arrivals[pin][clock] = number(time, where)
                else:
                    self.unclocked.append((sink, fields[8]))
            elif kind == "source":
                self.sources[fields[0]] = number(fields[2], where)
            elif kind == "gate":
                gate, ref, root, depth, clock, edge, time = fields
                self.gates[gate][clock] = number(time, where)
            elif kind == "port_in":
                self.port_in.append(fields)
            elif kind == "port_out":
                self.port_out.append(fields)
            elif kind == "port_logic":
                self.port_logic[fields[0]] = int(number(fields[1], where))
            elif kind == "stage":
                label, index, pin, ref, direction, transition, time = fields
                self.stages[label].append((int(number(index, where)), pin, ref, direction,
                                           transition, number(time, where)))
        if not self.sinks:
            raise DataError("%s: no clock pin measured" % path)
        check = "unannotated" if self.meta["stage"] == "final" else "unannotated_clocks"
        if int(number(self.meta[check], path)) > 0:
            raise DataError("%s: %s loaded nets have no parasitics (%s clock nets)"
                            % (path, self.meta["unannotated"], self.meta["unannotated_clocks"]))
        self.core_root = self.meta["core_root"]
        self.fabric_root = self.meta["fabric_root"]
        self.branch = {pin: branch_of(sink, self.core_root, self.fabric_root)
                       for pin, sink in self.sinks.items()}
        self.by_instance = {}
        for pin, sink in self.sinks.items():
            self.by_instance.setdefault(sink.instance, []).append(pin)

    def pins(self, branch, kind=None):
        return [pin for pin, name in self.branch.items()
                if name == branch and (kind is None or self.sinks[pin].kind == kind)
                and pin in self.arrivals]

    def clock_of(self, pins, what):
        """The one clock that reaches every pin of a group."""
        clocks = set()
        for pin in pins:
            clocks.update(self.arrivals[pin])
        if len(clocks) != 1:
            raise DataError("%s: %s reached by clocks %s, not by one"
                            % (self.path, what, ", ".join(sorted(clocks)) or "none"))
        return clocks.pop()

    def values(self, pins, clock, what):
        found = []
        for pin in pins:
            if clock not in self.arrivals.get(pin, {}):
                raise DataError("%s: %s pin %s has no %s arrival" % (self.path, what, pin, clock))
            found.append(self.arrivals[pin][clock])
        return found

    def register_pin(self, instance, what):
        pins = [pin for pin in self.by_instance.get(instance, []) if self.sinks[pin].kind == "register"]
        if len(pins) != 1:
            raise DataError("%s: %s register %s has %d clock pins" % (self.path, what, instance, len(pins)))
        return pins[0]


# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

def top_groups(top, slice_level):
    """(label, clock, values, pins) for each group of the top."""
    groups = []
    core_pins = top.pins("ungated", "register") + top.pins("gated", "register")
    core = top.clock_of(core_pins, "the core tree's registers")

    def add(label, pins, clock=None):
        if not pins:
            raise DataError("%s: no clock pin in group %s" % (top.path, label))
        clock = clock or top.clock_of(pins, label)
        groups.append((label, clock, top.values(pins, clock, label), len(pins)))

    add("ungated registers", top.pins("ungated", "register"), core)
    add("gated registers, all gates", top.pins("gated", "register"), core)

    registers = sorted({register.rsplit("/", 1)[0] for port, register in top.port_in if register != "-"})
    add("%s input registers" % top.meta["input_ports"],
        [top.register_pin(name, "input") for name in registers], core)
    registers = sorted({register for port, register in top.port_out if register != "-"})
    add("%s output registers" % top.meta["output_ports"],
        [top.register_pin(name, "output") for name in registers], core)

    add("TAP branch registers", top.pins("tap", "register"))
    add("memories", top.pins("memory"), core)
    slice_pins = sorted(top.pins("slice"))
    add("slice clock pins", slice_pins, core)

    for label, kind in (("slice registers, pin + internal", "register"),
                        ("slice memories, pin + internal", "memory")):
        internal = slice_internal(slice_level, kind)
        values = [pin_time + time for pin_time in top.values(slice_pins, core, "slice")
                  for time in internal]
        groups.append((label, core, values, len(values)))

    if top.fabric_root != "-":
        add("fabric registers", top.pins("fabric", "register"))
    return groups, core


def slice_internal(level, kind):
    """Insertion from the slice's clock port to each register or memory."""
    branches = ("ungated", "gated") if kind == "register" else ("memory",)
    pins = [pin for branch in branches for pin in level.pins(branch, kind)]
    if not pins:
        raise DataError("%s: no %s clock pin" % (level.path, kind))
    clock = level.clock_of(pins, "the slice's %s pins" % kind)
    if clock not in level.sources:
        raise DataError("%s: no source arrival of %s" % (level.path, clock))
    return [time - level.sources[clock] for time in level.values(pins, clock, kind)]


# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

def paragraph(text):
    return textwrap.fill(" ".join(text.split()), 78)


def stage_rows(stages):
    rows = []
    previous = None
    for index, pin, ref, direction, transition, time in sorted(stages):
        if previous is None:
            step = "start"
        elif direction == "output":
            step = "cell"
        else:
            step = "wire"
        rows.append([index, pin, ref, transition, step,
                     None if previous is None else time - previous, time])
        previous = time
    return rows


def report(top, slice_level, out):
    meta = top.meta
    if slice_level.meta["corner"] != meta["corner"] or slice_level.meta["mode"] != meta["mode"]:
        raise DataError("the slice was measured at %s %s, the top at %s %s"
                        % (slice_level.meta["corner"], slice_level.meta["mode"], meta["corner"], meta["mode"]))
    groups, core = top_groups(top, slice_level)
    stage_texts = {
        "final": "the final layout on extracted parasitics",
        "cts": "the clock-tree layout on estimated parasitics (M5 clock wires, placement estimate)",
        "global": "the global-route layout on the estimate from its global routes",
    }
    if meta["stage"] not in stage_texts:
        raise DataError("%s: stage %s not known" % (top.path, meta["stage"]))
    stage_text = stage_texts[meta["stage"]]

    lines = []
    title = "Clock arrival at the clock pins of %s, corner %s, mode %s" % (meta["level"], meta["corner"], meta["mode"])
    lines += [title, "=" * len(title), ""]
    lines.append(paragraph(
        "Measured on %s by flow/baseline/clock.tcl, in one session for the top and one for the slice, "
        "each with ::clock_tree_built 1 and propagated clocks. Arrivals are late rise arrivals at the "
        "clock pin in ps, counted from the source edge that launches them (the falling edge of tck "
        "for the pins that it reaches inverted)." % stage_text))
    lines.append("")
    source_rows = []
    for role, level in (("top", top), ("slice", slice_level)):
        source_rows.append([role, "layout", level.meta["layout"]])
        source_rows.append(["", "parasitics", level.meta["parasitics"]])
        source_rows.append(["", "constraints", level.meta["constraints"]])
        source_rows.append(["", "loaded nets without parasitics", level.meta["unannotated"]])
        source_rows.append(["", "of them clock nets", level.meta["unannotated_clocks"]])
    lines.append(table(["level", "input", "file or value"], source_rows, right=set()))
    lines.append("")

    lines.append("1 Groups")
    lines.append("--------")
    lines.append("")
    lines.append(paragraph(
        "The core tree starts at %s and carries %s in this mode. The port groups are subsets of the "
        "ungated and gated registers: the first registers behind the %s inputs and the "
        "registers that drive the %s outputs, each through buffers and inverters alone. The slice "
        "groups add the top's arrival at each slice clock pin to the slice's own insertion from its "
        "clk port, measured in the slice session. They are the sum of two separate analyses, not "
        "flat timing." % (top.core_root, core, top.meta["input_ports"], top.meta["output_ports"])))
    lines.append("")
    rows = []
    summary = {}
    for label, clock, values, count in groups:
        stats = spread(values, label)
        rows.append([label, clock, stats["count"], stats["min"], stats["max"], stats["spread"], stats["mean"]])
        summary[label] = dict(stats, clock=clock)
    lines.append(table(["group", "clock", "count", "min (ps)", "max (ps)", "spread (ps)", "mean (ps)"],
                       rows, right={2, 3, 4, 5, 6}))
    lines.append("")

    other = [pin for pin, branch in top.branch.items() if branch == "other" and pin in top.arrivals]
    tied = sum(1 for sink, reason in top.unclocked if reason == "tied")
    open_pins = [sink.pin for sink, reason in top.unclocked if reason != "tied"]
    lines.append(paragraph(
        "Clock pins outside these groups: %d on other branches and %d without a clock, of which %d "
        "are tied to a constant and %d are open."
        % (len(other), len(top.unclocked), tied, len(open_pins))))
    for pin in sorted(other):
        lines.append("  other branch: %s from %s" % (pin, top.sinks[pin].root))
    for pin in sorted(open_pins):
        lines.append("  no clock, not tied: %s" % pin)
    lines.append("")
    ports_without = sorted({port for port, register in top.port_in if register == "-"})
    lines.append(paragraph(
        "Of the %d %s ports, %d reach no register through buffers and inverters and %d also "
        "feed logic. Of the %d %s ports, %d are driven by no register that way."
        % (len({port for port, register in top.port_in}), top.meta["input_ports"], len(ports_without),
           len(top.port_logic), len(top.port_out), top.meta["output_ports"],
           sum(1 for port, register in top.port_out if register == "-"))))
    lines.append("")

    lines.append("2 Clock gates")
    lines.append("-------------")
    lines.append("")
    lines.append(paragraph("Registers behind each gate, by the gate nearest to them, with the "
                           "arrival at the gate's own clock pin."))
    lines.append("")
    by_gate = collections.defaultdict(list)
    for pin in top.pins("gated", "register"):
        by_gate[top.sinks[pin].gate].append(pin)
    rows = []
    gate_summary = {}
    for gate in sorted(by_gate):
        values = top.values(by_gate[gate], core, gate)
        stats = spread(values, gate)
        if core not in top.gates.get(gate, {}):
            raise DataError("%s: no %s arrival at gate %s" % (top.path, core, gate))
        rows.append([gate, top.gates[gate][core], stats["count"], stats["min"], stats["max"],
                     stats["spread"], stats["mean"]])
        gate_summary[gate] = stats
    if not rows:
        raise DataError("%s: no clock gate" % top.path)
    lines.append(table(["gate", "gate pin (ps)", "count", "min (ps)", "max (ps)", "spread (ps)", "mean (ps)"],
                       rows))
    lines.append("")

    lines.append("3 Slices")
    lines.append("--------")
    lines.append("")
    internal = spread(slice_internal(slice_level, "register"), "slice registers")
    lines.append(paragraph(
        "The slice's %d registers lie %.1f to %.1f ps behind its clk port (mean %.1f) in the slice "
        "session." % (internal["count"], internal["min"], internal["max"], internal["mean"])))
    lines.append("")
    rows = []
    for pin in sorted(top.pins("slice")):
        time = top.arrivals[pin][core]
        rows.append([pin, time, time + internal["min"], time + internal["max"], time + internal["mean"]])
    lines.append(table(["slice pin", "pin (ps)", "pin + min (ps)", "pin + max (ps)", "pin + mean (ps)"], rows))
    lines.append("")

    lines.append("4 Tree stages")
    lines.append("-------------")
    for label, title in (("latest", "latest"), ("earliest", "earliest")):
        stages = top.stages.get(label)
        if not stages:
            raise DataError("%s: no stages of the path to the %s ungated register" % (top.path, title))
        sink = sorted(stages)[-1][1]
        lines.append("")
        lines.append(paragraph("Late path from the clock port to the %s ungated register, %s. "
                               "Each step gives the delay of the cell or of the wire before the pin."
                               % (title, sink)))
        lines.append("")
        lines.append(table(["step", "pin", "cell", "edge", "part", "delay (ps)", "arrival (ps)"],
                           stage_rows(stages), right={0, 5, 6}))
    lines.append("")

    with open(out, "w") as file:
        file.write("\n".join(lines))
    return {"corner": meta["corner"], "mode": meta["mode"], "stage": meta["stage"], "core_clock": core,
            "groups": summary, "gates": gate_summary, "unclocked": len(top.unclocked),
            "other": len(other)}


def main():
    parser = argparse.ArgumentParser(description="clock arrival report of one corner and mode")
    parser.add_argument("--top", required=True, help="measurement of the top")
    parser.add_argument("--slice", required=True, help="measurement of the slice")
    parser.add_argument("--out", required=True, help="report")
    parser.add_argument("--summary", required=True, help="figures for the summary, as JSON")
    args = parser.parse_args()
    try:
        figures = report(Level(args.top), Level(args.slice), args.out)
    except DataError as error:
        print("baseline_clock: %s" % error, file=sys.stderr)
        return 1
    with open(args.summary, "w") as file:
        json.dump(figures, file, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
