#!/usr/bin/env python3
# ============================================================================
# fix_report.py: what a metal-only fix changed against its base
# ============================================================================
"""Compares the DEF of a fixed layout with the DEF of its base.

It lists the nets that changed, with the wire they gained and lost on each
layer, checks that every net that only gained pins keeps all of its old
wire and vias or notes where it does not, gives the mask layers that the change touches and the spare
cells used and left in each group. It exits 1 when a tapped net keeps less
than half of its old wire, when a net changed above the highest fix layer, or when the
DEFs differ outside the nets.
"""

import argparse
import collections
import re
import sys


# ----------------------------------------------------------------------------
# DEF reading
# ----------------------------------------------------------------------------


def sections(path):
    with open(path) as handle:
        text = handle.read()
    start = text.index("\nNETS ")
    end = text.index("END NETS", start)
    return text[:start], text[start:end], text[end:]


def parse_nets(block):
    nets = {}
    for match in re.finditer(r"\n\s*- (\S+)(.*?);", block, re.S):
        body = match.group(2)
        head, _, routing = body.partition("+ ROUTED")
        pins = set(re.findall(r"\( (\S+ \S+) \)", head))
        statements = []
        if routing:
            for statement in re.split(r"\bNEW\b", routing):
                statement = re.sub(r"\+ USE \w+|\+ SOURCE \w+|\+ WEIGHT \d+", "", statement)
                statement = " ".join(statement.split())
                if statement:
                    statements.append(statement)
        nets[match.group(1)] = (pins, statements)
    return nets


def geometry(statements):
    """Segments as (layer, axis, fixed, low, high), vias and patches."""
    segments, vias, patches = set(), set(), set()
    for statement in statements:
        tokens = re.findall(r"\(\s*[^)]*\)|\S+", statement)
        layer = tokens[0]
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token.strip("()").split()
                if token.startswith("(") and index > 0 and tokens[index - 1] == "RECT":
                    patches.add((layer, previous, tuple(values)))
                    index += 1
                    continue
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None and (x, y) != previous:
                    if x == previous[0]:
                        segments.add((layer, "y", x, min(y, previous[1]), max(y, previous[1])))
                    else:
                        segments.add((layer, "x", y, min(x, previous[0]), max(x, previous[0])))
                previous = (x, y)
            elif token == "RECT" or token == "MASK" or token == "VIRTUAL":
                pass
            elif re.match(r"^-?\d+$", token):
                pass
            else:
                vias.add((token, previous))
            index += 1
    return segments, vias, patches


def covered(segment, others):
    layer, axis, fixed, low, high = segment
    spans = sorted((o[3], o[4]) for o in others if o[:3] == (layer, axis, fixed))
    reach = low
    for start, stop in spans:
        if start > reach:
            break
        reach = max(reach, stop)
    return reach >= high


def via_layers(name):
    match = re.search(r"VIA(\d)(\d)", name)
    return "V%s" % match.group(1) if match else name


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--fixed", required=True)
    parser.add_argument("--fix-top", default="M4", help="highest layer that the fix may change")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    base_head, base_block, base_tail = sections(arguments.base)
    fixed_head, fixed_block, fixed_tail = sections(arguments.fixed)
    base = parse_nets(base_block)
    fixed = parse_nets(fixed_block)
    top_level = int(arguments.fix_top.lstrip("M"))
    errors = []
    notes = []

    if re.sub(r"\nNETS \d+ ;", "", base_head) != re.sub(r"\nNETS \d+ ;", "", fixed_head):
        errors.append("the DEFs differ ahead of the nets (components, rows, pins or special nets)")
    if base_tail.split("END NETS", 1)[1] != fixed_tail.split("END NETS", 1)[1]:
        errors.append("the DEFs differ after the nets")

    rows = []
    layer_gain = collections.Counter()
    layer_loss = collections.Counter()
    via_gain = collections.Counter()
    via_loss = collections.Counter()
    masks = set()
    # Supply nets join the cells through the special nets, and a DEF read
    # back lists their cell pins there alone.
    special = set(re.findall(r"\n\s*- (\S+) ", base_head[base_head.find("\nSPECIALNETS"):]))
    for name in sorted(set(base) | set(fixed)):
        if name in special:
            continue
        old_pins, old_statements = base.get(name, (set(), []))
        new_pins, new_statements = fixed.get(name, (set(), []))
        if old_pins == new_pins and sorted(old_statements) == sorted(new_statements):
            continue
        old_segments, old_vias, old_patches = geometry(old_statements)
        new_segments, new_vias, new_patches = geometry(new_statements)
        if name not in base:
            kind = "new"
        elif old_pins - new_pins:
            kind = "pins lost, routed anew"
        elif new_pins - old_pins:
            kind = "branch added"
            lost = [s for s in old_segments if not covered(s, new_segments)]
            lost_vias = old_vias - new_vias
            if lost or lost_vias:
                # The router may enter a pin of the net at a new point and drop
                # the old stub there. A net that keeps less than half of its
                # old wire counts as rerouted whole.
                kind = "branch added, pin redrawn"
                lost_length = sum(s[4] - s[3] for s in lost)
                old_length = sum(s[4] - s[3] for s in old_segments)
                notes.append("%s lost %d segments (%.2f um) and %d vias of its old wire"
                             % (name, len(lost), lost_length / 1000.0, len(lost_vias)))
                if lost_length * 2 > old_length:
                    errors.append("%s was rerouted whole" % name)
        else:
            kind = "rerouted"
        gained = collections.Counter()
        for segment in new_segments:
            if not covered(segment, old_segments):
                gained[segment[0]] += segment[4] - segment[3]
        lost = collections.Counter()
        for segment in old_segments:
            if not covered(segment, new_segments):
                lost[segment[0]] += segment[4] - segment[3]
        for via in new_vias - old_vias:
            via_gain[via_layers(via[0])] += 1
            masks.add(via_layers(via[0]))
        for via in old_vias - new_vias:
            via_loss[via_layers(via[0])] += 1
            masks.add(via_layers(via[0]))
        for layer in set(gained) | set(lost):
            masks.add(layer)
        if new_patches != old_patches:
            masks.update(patch[0] for patch in new_patches ^ old_patches)
        layer_gain.update(gained)
        layer_loss.update(lost)
        for layer in set(gained) | set(lost) | {via_layers(v[0]) for v in (new_vias ^ old_vias)}:
            level = re.match(r"[MV](\d+)", layer)
            if level and int(level.group(1)) > top_level:
                errors.append("%s changed on %s, above %s" % (name, layer, arguments.fix_top))
        rows.append((name, kind, len(old_pins), len(new_pins),
                     sum(gained.values()) / 1000.0, sum(lost.values()) / 1000.0))

    # Spares used: a spare whose inputs are no longer all on its group's
    # tie nets has been taken into the logic.
    groups = collections.defaultdict(lambda: [0, 0])
    pin_nets = collections.defaultdict(dict)
    for name, (pins, _) in fixed.items():
        for pin in pins:
            instance, terminal = pin.split()
            pin_nets[instance][terminal] = name
    for instance, terminals in pin_nets.items():
        match = re.match(r"^(spare_g\d\d)_(?!tie)", instance)
        if not match:
            continue
        tied = all(net.startswith(match.group(1) + "_") for net in terminals.values()
                   if net not in ("VDD", "VSS"))
        groups[match.group(1)][0 if tied else 1] += 1

    with open(arguments.out, "w") as report:
        report.write("%-32s %-28s %5s %5s %9s %9s\n" % ("net", "change", "pins", "now", "added um", "removed um"))
        for row in rows:
            report.write("%-32s %-28s %5d %5d %9.2f %9.2f\n" % row)
        report.write("\n%-8s %10s %10s %8s %8s\n" % ("layer", "added um", "removed um", "vias +", "vias -"))
        for layer in sorted(masks, key=lambda item: (int(item[1:]), item[0] == "V")):
            report.write("%-8s %10.2f %10.2f %8d %8d\n" % (layer, layer_gain[layer] / 1000.0,
                                                          layer_loss[layer] / 1000.0,
                                                          via_gain[layer], via_loss[layer]))
        report.write("\nmask layers changed  %s\n" % " ".join(
            sorted(masks, key=lambda item: (int(item[1:]), item[0] == "V"))))
        report.write("nets changed         %d (%d new, %d with a branch, %d routed anew)\n" % (
            len(rows), sum(1 for r in rows if r[1] == "new"),
            sum(1 for r in rows if r[1].startswith("branch")),
            sum(1 for r in rows if r[1].startswith("pins lost"))))
        report.write("wire added           %.2f um\n" % (sum(layer_gain.values()) / 1000.0))
        report.write("wire removed         %.2f um\n" % (sum(layer_loss.values()) / 1000.0))
        report.write("\n%-10s %5s %5s\n" % ("group", "used", "left"))
        for group in sorted(groups):
            free, used = groups[group]
            if used:
                report.write("%-10s %5d %5d\n" % (group, used, free))
        report.write("spares used          %d of %d\n" % (
            sum(g[1] for g in groups.values()), sum(sum(g) for g in groups.values())))
        for note in notes:
            report.write("NOTE %s\n" % note)
        for error in errors:
            report.write("ERROR %s\n" % error)
    with open(arguments.out) as report:
        sys.stdout.write(report.read())
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
