#!/usr/bin/env python3
# ============================================================================
# cell_classes.py: cells added after synthesis, by class and place
# ============================================================================

import argparse
import collections
import json
import re
import sys

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# Names as the layout steps write them. Tie cells are named after their load,
# so they are told by their master. The first rule that matches wins.
#   label                        name pattern                              master pattern       physical
CLASS_RULES = [
    ("clock tree, memory leaves", r"^clkbuf_memory_",                      None,                False),
    ("clock tree",                r"^(clkbuf_|clkload)",                   None,                False),
    ("port buffers",              r"^(port_buffer|input|output)\d+$",      None,                False),
    ("setup repair, buffers",     r"^(rebuffer|split)\d+$",                None,                False),
    ("setup repair, logic",       r"^remap\d+$",                           None,                False),
    ("hold repair",               r"^hold\d+$",                            None,                False),
    ("slew, cap and long wires",  r"^(load_slew|wire|max_length|max_cap)\d+$", None,            False),
    ("spare cells",               r"^spare_g\d\d_",                        None,                False),
    ("revision ties",             r"^u_revision\.g_bit\[\d+\]\.u_(high|low)$", r"^TIE(HI|LO)", False),
    ("tie cells",                 None,                                    r"^TIE(HI|LO)",      False),
    ("scan lockups",              r"^scan_lockup_\d+_\d+$",                None,                False),
    ("decaps",                    r"^FILLER_",                             r"^DECAP",           True),
    ("fillers",                   r"^FILLER_",                             r"^FILLER",          True),
    ("taps and end caps",         r"^(TAP_|PHY_EDGE_)",                    r"^TAPCELL",         True),
]
UNCLASSIFIED = "unclassified"
PLANNED = ("spare cells", "revision ties")

STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
BUFFER_MASTER = re.compile(r"^(BUF|HB)")

VERILOG_KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "supply0",
                    "supply1", "tri", "wand", "wor", "parameter", "localparam", "defparam"}


def fail(message):
    raise SystemExit("cell_classes: " + message)


def plain(name):
    return name.replace("\\", "")


def classify(name, master):
    for label, name_rule, master_rule, _ in CLASS_RULES:
        if name_rule and not re.search(name_rule, name):
            continue
        if master_rule and not re.search(master_rule, master):
            continue
        return label
    return UNCLASSIFIED


PHYSICAL = {rule[0] for rule in CLASS_RULES if rule[3]}


def is_physical(label):
    return label in PHYSICAL


# ----------------------------------------------------------------------------
# Synthesized netlist
# ----------------------------------------------------------------------------

def read_netlist(path, design):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    if design not in modules:
        fail("%s holds no module %s (modules: %s)" % (path, design, ", ".join(sorted(modules)) or "none"))
    body = modules[design]

    # The header's port list ends at the first semicolon.
    statements = body.split(";")[1:]
    instances = {}
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split(None, 1)[0]
        if first in VERILOG_KEYWORDS:
            continue
        match = re.match(r"(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(", statement)
        if not match:
            fail("%s: statement not understood in %s: %s" % (path, design, statement[:120]))
        instances[plain(match.group(2))] = match.group(1)
    if not instances:
        fail("%s: module %s has no instances" % (path, design))
    return instances


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    macros[name] = {"size": None, "pins": {}}
                elif name is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4:
                    macros[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macros[name]["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return macros


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def def_statements(handle, path, section):
    """Yields the statements of a section, each joined onto one line."""
    pending = []
    for line in handle:
        stripped = line.strip()
        if stripped.startswith("END " + section):
            if pending:
                fail("%s: statement in %s is not closed: %s" % (path, section, " ".join(pending)[:120]))
            return
        if not stripped:
            continue
        pending.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(pending)
            pending = []
    fail("%s: END %s is missing (file cut short?)" % (path, section))


def read_def(path, with_nets):
    layout = {"design": None, "units": None, "die": None, "components": {},
              "ports": {}, "nets": {}}
    counts = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            key = words[0]
            if key == "DESIGN":
                layout["design"] = words[1]
            elif key == "UNITS":
                layout["units"] = float(words[3])
            elif key == "DIEAREA":
                numbers = [float(word) for word in re.findall(r"-?\d+(?:\.\d+)?", line)]
                if len(numbers) != 4:
                    fail("%s: DIEAREA is not a rectangle" % path)
                layout["die"] = numbers
            elif key == "COMPONENTS":
                counts[key] = int(words[1])
                for statement in def_statements(handle, path, "COMPONENTS"):
                    match = re.match(r"-\s+(\S+)\s+(\S+)(.*);$", statement)
                    if not match:
                        fail("%s: component not understood: %s" % (path, statement[:120]))
                    place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                                      match.group(3))
                    if not place:
                        fail("%s: component %s is not placed" % (path, match.group(1)))
                    layout["components"][plain(match.group(1))] = (
                        match.group(2), int(place.group(2)), int(place.group(3)), place.group(4))
            elif key == "PINS":
                counts[key] = int(words[1])
                for statement in def_statements(handle, path, "PINS"):
                    match = re.match(r"-\s+(\S+)\s.*?\+\s+DIRECTION\s+(\S+)", statement)
                    if not match:
                        fail("%s: pin not understood: %s" % (path, statement[:120]))
                    layout["ports"][plain(match.group(1))] = match.group(2)
            elif key == "NETS":
                counts[key] = int(words[1])
                for statement in def_statements(handle, path, "NETS"):
                    match = re.match(r"-\s+(\S+)(.*)$", statement)
                    if not match:
                        fail("%s: net not understood: %s" % (path, statement[:120]))
                    if not with_nets:
                        continue
                    head = re.split(r"\s\+\s|;", match.group(2), maxsplit=1)[0]
                    pins = [(plain(inst), plain(pin))
                            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                    layout["nets"][plain(match.group(1))] = pins
            elif key == "END" and len(words) > 1 and words[1] == "DESIGN":
                layout["complete"] = True
    for field in ("design", "units", "die"):
        if layout[field] is None:
            fail("%s: no %s statement" % (path, field.upper()))
    if not layout.get("complete"):
        fail("%s: END DESIGN is missing (file cut short?)" % path)
    for section, count in (("COMPONENTS", len(layout["components"])), ("PINS", len(layout["ports"])),
                           ("NETS", None if not with_nets else len(layout["nets"]))):
        if section not in counts:
            fail("%s: no %s section" % (path, section))
        if count is not None and count != counts[section]:
            fail("%s: %s declares %d, %d read" % (path, section, counts[section], count))
    return layout


# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------

def cell_box(layout, macros, name):
    master, x, y, orient = layout["components"][name]
    units = layout["units"]
    width, height = 0.0, 0.0
    if master in macros and macros[master]["size"]:
        width, height = macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
    return x / units, y / units, x / units + width, y / units + height


def cell_centre(layout, macros, name):
    x0, y0, x1, y1 = cell_box(layout, macros, name)
    return (x0 + x1) / 2, (y0 + y1) / 2


def column_regions(layout, macros, column_master):
    """Splits the die at the blocks of one master standing in a row."""
    blocks = sorted((cell_box(layout, macros, name), name)
                    for name, fields in layout["components"].items() if fields[0] == column_master)
    if not blocks:
        fail("no instance of %s to take columns from" % column_master)
    if not macros.get(column_master, {}).get("size"):
        fail("no LEF size for %s" % column_master)
    die_x1 = layout["die"][2] / layout["units"]
    strip_top = min(box[1] for box, _ in blocks)
    columns = [(0.0, blocks[0][0][0], "west")]
    for index, (box, name) in enumerate(blocks):
        columns.append((box[0], box[2], name))
        if index + 1 < len(blocks):
            next_box, next_name = blocks[index + 1]
            columns.append((box[2], next_box[0], "channel %s-%s" % (name, next_name)))
    columns.append((blocks[-1][0][2], die_x1, "east"))
    return strip_top, columns, {name for _, name in blocks}


def region_of(point, strip_top, columns, block_names):
    x, y = point
    column = columns[-1][2]
    for x0, x1, name in columns:
        if x0 <= x < x1:
            column = name
            break
    if y < strip_top:
        return "south strip, " + ("under " + column if column in block_names else column)
    if column in block_names:
        return "over " + column
    return column


# ----------------------------------------------------------------------------
# Connectivity
# ----------------------------------------------------------------------------

class Netlist:
    def __init__(self, layout, macros):
        self.layout = layout
        self.macros = macros
        self.pins_of = collections.defaultdict(dict)
        for net, pins in layout["nets"].items():
            for inst, pin in pins:
                if inst == "PIN":
                    if pin not in layout["ports"]:
                        fail("net %s names port %s, which is not in PINS" % (net, pin))
                    continue
                if inst not in layout["components"]:
                    fail("net %s names %s, which is not in COMPONENTS" % (net, inst))
                self.pins_of[inst][pin] = net

    def direction(self, inst, pin):
        if inst == "PIN":
            port_direction = self.layout["ports"].get(pin)
            return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(port_direction, port_direction)
        master = self.layout["components"][inst][0]
        bare = re.sub(r"\[\d+\]$", "", pin)
        pins = self.macros[master]["pins"]
        if pin in pins:
            return pins[pin]
        if bare in pins:
            return pins[bare]
        fail("pin %s of %s (%s) is in no LEF" % (pin, inst, master))

    def driver(self, net):
        drivers = [(inst, pin) for inst, pin in self.layout["nets"].get(net, [])
                   if self.direction(inst, pin) == "OUTPUT"]
        return drivers[0] if drivers else None

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.layout["nets"].get(net, [])
                if self.direction(inst, pin) != "OUTPUT"]

    def inputs(self, inst):
        return [(pin, net) for pin, net in sorted(self.pins_of[inst].items())
                if self.direction(inst, pin) == "INPUT"]

    def outputs(self, inst):
        return [(pin, net) for pin, net in sorted(self.pins_of[inst].items())
                if self.direction(inst, pin) == "OUTPUT"]


def group_of(name):
    if name.startswith("_") and name.endswith("_"):
        return "glue"
    return re.split(r"[.\[]", name, maxsplit=1)[0]


def terminal_label(netlist, inst, pin):
    if inst == "PIN":
        return "port " + re.sub(r"\[\d+\]$", "", pin)
    return "%s/%s" % (group_of(inst), re.sub(r"\[\d+\]$", "", pin))


def load_kind(netlist, inst, pin):
    if inst == "PIN":
        return "output port"
    master = netlist.layout["components"][inst][0]
    if not STANDARD_CELL.search(master):
        return "block input"
    if "CLK" not in netlist.macros[master]["pins"]:
        return "logic"
    return {"SI": "scan input", "SE": "scan enable", "D": "register data",
            "RESETN": "reset or set", "SETN": "reset or set"}.get(pin, "register " + pin)


def trace(netlist, start, passable):
    """Follows a cell back to its driver and on to its loads through added buffers."""
    source = None
    inputs = netlist.inputs(start)
    if len(inputs) == 1:
        net = inputs[0][1]
        for _ in range(256):
            driver = netlist.driver(net)
            if driver is None:
                source = "undriven"
                break
            inst, pin = driver
            if inst != "PIN" and inst in passable and len(netlist.inputs(inst)) == 1:
                net = netlist.inputs(inst)[0][1]
                continue
            source = (inst, pin)
            break
        else:
            fail("no driver of %s within 256 added buffers" % start)

    sinks = set()
    queue = [net for _, net in netlist.outputs(start)]
    seen = set(queue)
    while queue:
        net = queue.pop()
        for inst, pin in netlist.loads(net):
            if inst != "PIN" and inst in passable:
                for _, next_net in netlist.outputs(inst):
                    if next_net not in seen:
                        seen.add(next_net)
                        queue.append(next_net)
            else:
                sinks.add((inst, pin))
    return source, sinks


def clock_root(netlist, inst):
    """Leaf net and root of the clock at a register's clock pin."""
    net = netlist.pins_of[inst].get("CLK")
    if net is None:
        return None, None
    leaf = net
    for _ in range(64):
        driver = netlist.driver(net)
        if driver is None:
            return leaf, "undriven"
        name, _ = driver
        if name == "PIN":
            return leaf, "port " + driver[1]
        master = netlist.layout["components"][name][0]
        if not (name.startswith("clkbuf") or BUFFER_MASTER.match(master)):
            return leaf, group_of(name) + " " + master.split("_")[0]
        inputs = netlist.inputs(name)
        if len(inputs) != 1:
            return leaf, name
        net = inputs[0][1]
    fail("clock of %s has no root within 64 cells" % inst)


# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

def read_paths(path, class_of):
    paths = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("Startpoint:"):
                if current is not None:
                    fail("%s:%d: path from %s has no slack" % (path, number, current["start"]))
                current = {"start": line.split(":", 1)[1].strip(), "classes": collections.Counter(),
                           "line": number}
                continue
            if current is None:
                continue
            for field in ("Endpoint", "Path Group", "Path Type", "Mode", "Corner"):
                if line.startswith(field + ":"):
                    current[field] = line.split(":", 1)[1].strip()
            cell = re.search(r"\s(\S+)/\S+\s+\((\S+)\)\s*$", line)
            if cell and "Endpoint" in current:
                label = class_of.get(plain(cell.group(1)))
                if label:
                    current["classes"][label] += 1
            slack = re.match(r"\s*(-?\d+\.\d+)\s+slack\s+\((MET|VIOLATED)\)", line)
            if slack:
                for field in ("Endpoint", "Path Type", "Mode"):
                    if field not in current:
                        fail("%s:%d: path without %s" % (path, current["line"], field))
                current["slack"] = float(slack.group(1))
                paths.append(current)
                current = None
    if current is not None:
        fail("%s: last path, from %s, has no slack" % (path, current["start"]))
    if not paths:
        fail("%s holds no timing path" % path)
    return paths


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def print_table(header, rows, aligns):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    for row in [header, None] + rows:
        if row is None:
            print("  ".join("-" * width for width in widths))
            continue
        cells = []
        for index, value in enumerate(row):
            text = str(value)
            cells.append(text.ljust(widths[index]) if aligns[index] == "<" else text.rjust(widths[index]))
        print("  ".join(cells).rstrip())


def print_tile_map(label, points, die, tile):
    columns = int(die[0] // tile) + (1 if die[0] % tile else 0)
    rows = int(die[1] // tile) + (1 if die[1] % tile else 0)
    grid = [[0] * columns for _ in range(rows)]
    for x, y in points:
        grid[min(int(y // tile), rows - 1)][min(int(x // tile), columns - 1)] += 1
    print("\n%s, %d cells, per %g um tile (north at top, x from 0)" % (label, len(points), tile))
    print("      " + "".join("%5d" % int(index * tile) for index in range(columns)))
    for row in reversed(range(rows)):
        print("%5d " % int(row * tile) + "".join(("%5d" % count if count else "    .") for count in grid[row]))


def main():
    parser = argparse.ArgumentParser(description="Cells added between synthesis and the final layout.")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--final", required=True, help="final DEF")
    parser.add_argument("--stage", action="append", default=[], metavar="LABEL=DEF",
                        help="earlier DEF, oldest first, to date each added cell")
    parser.add_argument("--lef", action="append", default=[], required=True,
                        help="LEF with the masters of the final DEF")
    parser.add_argument("--signoff", help="sign-off report.json to compare counts with")
    parser.add_argument("--columns", help="block master whose row splits the die into regions")
    parser.add_argument("--paths", action="append", default=[], help="timing report to count classes on")
    parser.add_argument("--tile", type=float, default=20.0, help="tile edge in um")
    parser.add_argument("--map-min", type=int, default=100, help="smallest class that gets a map")
    parser.add_argument("--top", type=int, default=8, help="lines per class in the served table")
    args = parser.parse_args()

    # ------------------------------------------------------------------------
    # Read
    # ------------------------------------------------------------------------

    final = read_def(args.final, with_nets=True)
    design = final["design"]
    synthesized = read_netlist(args.netlist, design)
    macros = read_lefs(args.lef)
    stages = []
    for item in args.stage:
        if "=" not in item:
            fail("--stage takes LABEL=DEF, not %s" % item)
        label, path = item.split("=", 1)
        layout = read_def(path, with_nets=False)
        if layout["design"] != design:
            fail("%s is of %s, not %s" % (path, layout["design"], design))
        stages.append((label, set(layout["components"])))

    unknown = sorted({fields[0] for fields in final["components"].values()} - set(macros))
    if unknown:
        fail("%d masters of %s are in no LEF, first %s" % (len(unknown), args.final, ", ".join(unknown[:5])))

    # ------------------------------------------------------------------------
    # Classify
    # ------------------------------------------------------------------------

    blocks = {name for name, master in synthesized.items() if not STANDARD_CELL.search(master)}
    synthesized_cells = len(synthesized) - len(blocks)
    class_of = {}
    for name, fields in final["components"].items():
        if name in synthesized:
            continue
        class_of[name] = classify(name, fields[0])

    stage_labels = [label for label, _ in stages] + ["final"]
    counts = collections.defaultdict(collections.Counter)
    for name, label in class_of.items():
        when = "final"
        for stage_label, names in stages:
            if name in names:
                when = stage_label
                break
        counts[label][when] += 1

    removed = [name for name in synthesized if name not in final["components"] and name not in blocks]
    resized = sum(1 for name, master in synthesized.items()
                  if name in final["components"] and final["components"][name][0] != master)
    kept_blocks = [name for name in blocks if name in final["components"]]
    logic_added = sum(sum(counts[label].values()) for label in counts if not is_physical(label))
    placed = synthesized_cells - len(removed) + logic_added

    print("%s: %d synthesized cells (%d blocks and memories aside), %d placed by sign-off's count"
          % (design, synthesized_cells, len(blocks), placed))
    print("added cells, by the first DEF that holds them:\n")
    order = [rule[0] for rule in CLASS_RULES] + [UNCLASSIFIED]
    header = ["class"] + stage_labels + ["total", "counted"]
    rows = []
    totals = collections.Counter()
    for label in order:
        if label not in counts and label != UNCLASSIFIED:
            continue
        row_total = sum(counts[label].values())
        counted = "no" if is_physical(label) else "yes"
        rows.append([label] + [counts[label][stage] for stage in stage_labels] + [row_total, counted])
        if not is_physical(label):
            for stage in stage_labels:
                totals[stage] += counts[label][stage]
    rows.append(["all counted"] + [totals[stage] for stage in stage_labels] + [logic_added, ""])
    print_table(header, rows, ["<"] + [">"] * (len(header) - 2) + ["<"])
    spares, revision = [sum(counts[label].values()) for label in PLANNED]
    revision_rule = next(rule[1] for rule in CLASS_RULES if rule[0] == "revision ties")
    revision_kept = sum(1 for name in synthesized if re.search(revision_rule, name) and name in final["components"])
    print("\nspare cells %d and revision ties %d (and %d kept from synthesis) are placed by plan, so %d added "
          "cells come from the other steps" % (spares, revision, revision_kept, logic_added - spares - revision))

    print("\nsynthesized cells gone from the final DEF: %d (setup repair rebuilt their logic)" % len(removed))
    print("synthesized cells on another master (scan twins, sizing, threshold swaps): %d" % resized)
    print("placed = %d synthesized - %d gone + %d added; fillers, decaps, taps, end caps and "
          "the %d blocks are not counted" % (synthesized_cells, len(removed), logic_added, len(kept_blocks)))

    unclassified = sorted(name for name, label in class_of.items() if label == UNCLASSIFIED)
    if unclassified:
        print("\nunclassified cells:")
        for name in unclassified:
            print("  %s %s" % (name, final["components"][name][0]))

    if args.signoff:
        with open(args.signoff) as handle:
            figures = json.load(handle).get("figures", {})
        for key, ours in (("synth_cells", synthesized_cells), ("placed_cells", placed)):
            if key not in figures:
                fail("%s has no figures.%s" % (args.signoff, key))
            verdict = "agrees" if figures[key] == ours else "DIFFERS"
            print("sign-off %s %s, here %d: %s" % (key, figures[key], ours, verdict))
            if figures[key] != ours:
                fail("count differs from %s" % args.signoff)

    # ------------------------------------------------------------------------
    # Places
    # ------------------------------------------------------------------------

    die = [value / final["units"] for value in final["die"]]
    points = collections.defaultdict(list)
    for name, label in class_of.items():
        if not is_physical(label):
            points[label].append(cell_centre(final, macros, name))

    if args.columns:
        strip_top, columns, block_names = column_regions(final, macros, args.columns)
        bounds = {}
        for x0, x1, name in columns:
            bounds[name if name not in block_names else "over " + name] = (x0, x1)
        for x0, x1, name in columns:
            bounds["south strip, " + ("under " + name if name in block_names else name)] = (x0, x1)
        tally = collections.defaultdict(collections.Counter)
        for label, label_points in points.items():
            for point in label_points:
                tally[label][region_of(point, strip_top, columns, block_names)] += 1
        big = [label for label in order if len(points.get(label, [])) >= args.map_min]
        used = [region for region in bounds if any(tally[label][region] for label in points)]
        others = [label for label in points if label not in big]
        print("\nadded cells by region (south strip is y < %.3f um):\n" % strip_top)
        header = ["region"] + big + (["other classes"] if others else []) + ["x from", "x to"]
        rows = []
        for region in used:
            row = [region] + [tally[label][region] for label in big]
            if others:
                row.append(sum(tally[label][region] for label in others))
            row += ["%.3f" % bounds[region][0], "%.3f" % bounds[region][1]]
            rows.append(row)
        print_table(header, rows, ["<"] + [">"] * (len(header) - 1))

    for label in order:
        if len(points.get(label, [])) >= args.map_min:
            print_tile_map(label, points[label], die[2:], args.tile)

    # ------------------------------------------------------------------------
    # Nets served
    # ------------------------------------------------------------------------

    netlist = Netlist(final, macros)
    passable = {name for name, label in class_of.items()
                if not is_physical(label) and label not in PLANNED
                and BUFFER_MASTER.match(final["components"][name][0])}
    print("\nwhat each class serves: driver through added buffers, to the loads past them")
    for label in order:
        names = [name for name, value in class_of.items() if value == label]
        if is_physical(label) or not names or label.startswith("clock tree"):
            continue
        served = collections.Counter()
        kinds = collections.Counter()
        clocks = collections.Counter()
        for name in names:
            source, sinks = trace(netlist, name, passable)
            if source is None:
                source_label = "no single input"
            elif source == "undriven":
                source_label = source
            else:
                source_label = terminal_label(netlist, *source)
            sink_labels = sorted({terminal_label(netlist, inst, pin) for inst, pin in sinks})
            if not sink_labels:
                sink_text = "nothing"
            elif len(sink_labels) <= 2:
                sink_text = ", ".join(sink_labels)
            else:
                sink_text = "%s and %d more" % (sink_labels[0], len(sink_labels) - 1)
            served["%s -> %s" % (source_label, sink_text)] += 1
            kinds[" + ".join(sorted({load_kind(netlist, inst, pin) for inst, pin in sinks})) or "nothing"] += 1
            if label == "hold repair" and source not in (None, "undriven") and source[0] != "PIN":
                source_leaf, source_root = clock_root(netlist, source[0])
                for inst, _ in sinks:
                    if inst == "PIN" or source_leaf is None:
                        continue
                    sink_leaf, sink_root = clock_root(netlist, inst)
                    if sink_leaf is None:
                        clocks["register to block or non-register"] += 1
                    elif sink_leaf == source_leaf:
                        clocks["same clock leaf"] += 1
                    elif sink_root == source_root:
                        clocks["other leaf, same root (%s)" % sink_root] += 1
                    else:
                        clocks["other root (%s to %s)" % (source_root, sink_root)] += 1
        print("\n%s, %d cells, by the kind of load:" % (label, len(names)))
        for text, count in kinds.most_common(args.top):
            print("  %6d  %s" % (count, text))
        print("by driver and load:")
        for text, count in served.most_common(args.top):
            print("  %6d  %s" % (count, text))
        if len(served) > args.top:
            rest = sum(count for _, count in served.most_common()[args.top:])
            print("  %6d  in %d other driver and load groups" % (rest, len(served) - args.top))
        if clocks:
            print("  register pairs behind these cells, by clock:")
            for text, count in clocks.most_common():
                print("  %6d  %s" % (count, text))

    clock_names = sorted(name for name, label in class_of.items() if label.startswith("clock tree"))
    if clock_names:
        roots = collections.Counter()
        for name in clock_names:
            source, _ = trace(netlist, name, set(clock_names))
            roots["from " + (terminal_label(netlist, *source) if isinstance(source, tuple) else str(source))] += 1
        print("\nclock tree cells, %d, by the first cell or port before the tree:" % len(clock_names))
        for text, count in roots.most_common(args.top):
            print("  %6d  %s" % (count, text))

    # ------------------------------------------------------------------------
    # Timing paths
    # ------------------------------------------------------------------------

    for path in args.paths:
        paths = read_paths(path, class_of)
        with_hold = [item for item in paths if item["classes"]["hold repair"]]
        print("\n%s: %d paths, %d through hold repair cells" % (path, len(paths), len(with_hold)))
        for item in with_hold[:args.top]:
            print("  %-8s %-5s %-8s %8.2f  %s -> %s: %s" % (
                item["Mode"], item["Path Type"], item.get("Path Group", "?"), item["slack"],
                item["start"], item["Endpoint"],
                ", ".join("%d %s" % (count, label) for label, count in item["classes"].most_common())))

    return 0


if __name__ == "__main__":
    sys.exit(main())
