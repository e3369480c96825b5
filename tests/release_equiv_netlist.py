#!/usr/bin/env python3
# ============================================================================
# release_equiv_netlist.py: proof copies of a flat netlist for release-equivalence
# ============================================================================

"""Edit a copy of a flat netlist for the release equivalence proof.

--rename INST=SOURCE gives instance INST the instance name that synthesis
gives the RTL register SOURCE (read from the register record, --record),
so that the hints of that synthesis pair the two by name. Names only guide
the checker's search; they enter no claim, since registers stay free.

--connect INST.PIN=NET moves one pin of one instance to an existing net,
for a copy with one connection of a fix left out.

Each edit must match exactly once, or nothing is written.
"""

import argparse
import re
import sys

NAME = r"(?:\\\S+\s|[A-Za-z_][A-Za-z0-9_$]*)"


class EditError(Exception):
    pass


def escaped(name):
    """Verilog spelling of an instance name."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def spelled(name):
    """Pattern of an instance name as the netlist spells it."""
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return re.escape(name) + r"(?![A-Za-z0-9_$])"
    return re.escape("\\" + name) + r"\s"


def record_instance(record, source):
    """Instance that synthesis kept for the RTL register SOURCE."""
    found = []
    with open(record) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if fields[0] == source:
                found.append(fields)
    if len(found) != 1:
        raise EditError("register %s is in %s %d times, not once" % (source, record, len(found)))
    fields = found[0]
    if len(fields) < 3 or fields[1] != "kept":
        raise EditError("register %s is not kept in %s: %s" % (source, record, " ".join(fields)))
    return fields[2]


def instance_span(text, inst):
    """Start of the cell type, start of the name and end ';' of instance INST."""
    pattern = re.compile(r"^([ \t]*)(%s)\s+(%s)\s*\(" % (NAME, spelled(inst)), re.M)
    matches = list(pattern.finditer(text))
    if len(matches) != 1:
        raise EditError("instance %s is in the netlist %d times, not once" % (inst, len(matches)))
    match = matches[0]
    end = text.index(";", match.end())
    return match, end


def rename(text, inst, new):
    if re.search(r"^[ \t]*%s\s+%s\s*\(" % (NAME, spelled(new)), text, re.M):
        raise EditError("an instance named %s is already in the netlist" % new)
    match, _ = instance_span(text, inst)
    cell = match.group(2).strip()
    print("rename: %s (%s) -> %s" % (inst, cell, new))
    return text[:match.start(3)] + escaped(new) + " " + text[match.end(3):].lstrip(" ")


def connect(text, inst, pin, net):
    if not re.search(r"(?<![A-Za-z0-9_$\\])%s" % spelled(net), text):
        raise EditError("net %s is not in the netlist" % net)
    match, end = instance_span(text, inst)
    body = text[match.end():end]
    pins = list(re.finditer(r"\.%s\s*\(\s*([^()]*?)\s*\)" % re.escape(pin), body))
    if len(pins) != 1:
        raise EditError("pin %s of %s is connected %d times, not once" % (pin, inst, len(pins)))
    old = pins[0].group(1)
    print("connect: %s.%s from %s to %s" % (inst, pin, old, net))
    start = match.end() + pins[0].start(1)
    stop = match.end() + pins[0].end(1)
    return text[:start] + escaped(net) + text[stop:]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--record", help="register record of a synthesis (registers.tsv)")
    parser.add_argument("--rename", action="append", default=[], metavar="INST=SOURCE")
    parser.add_argument("--connect", action="append", default=[], metavar="INST.PIN=NET")
    args = parser.parse_args()
    try:
        with open(args.netlist) as handle:
            text = handle.read()
        for item in args.rename:
            inst, _, source = item.partition("=")
            if not args.record:
                raise EditError("--rename needs --record")
            text = rename(text, inst, record_instance(args.record, source))
        for item in args.connect:
            target, _, net = item.partition("=")
            inst, _, pin = target.rpartition(".")
            if not inst or not pin or not net:
                raise EditError("--connect takes INST.PIN=NET, not %s" % item)
            text = connect(text, inst, pin, net)
    except (OSError, EditError) as error:
        print("release_equiv_netlist: %s" % error, file=sys.stderr)
        return 1
    with open(args.output, "w") as handle:
        handle.write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
