#!/usr/bin/env python3
# ============================================================================
# revision_flip.py: netlist copy with revision bit 0 tied high
# ============================================================================

import re
import sys

BIT = 0
LOW = r"\u_revision.g_bit[%d].u_low" % BIT
HIGH = r"\u_revision.g_bit[%d].u_high" % BIT
DECLARATION = re.compile(r"^\s*(wire|input|output|inout)\b")


def fail(message):
    print("revision_flip: " + message)
    sys.exit(2)


def find_instance(text, cell, name):
    pattern = re.compile(re.escape(cell) + r"\s+" + re.escape(name) + r"\s+\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        fail("%d instances of %s %s, expected one" % (len(found), cell, name))
    start = found[0].end()
    end = text.find(");", start)
    if end < 0:
        fail("no end to the pin list of " + name)
    return start, end


# A net is read up to its closing parenthesis. An escaped name ends at the
# first white space, so it may hold parentheses of its own.
def pin_net(body, pin):
    match = re.search(r"\.%s\s*\(" % pin, body)
    if not match:
        return None, None
    position = match.end()
    while position < len(body) and body[position].isspace():
        position += 1
    if position < len(body) and body[position] == "\\":
        while position < len(body) and not body[position].isspace():
            position += 1
    close = body.find(")", position)
    if close < 0:
        fail("unreadable pin %s in %r" % (pin, body))
    return (match.start(), close + 1), body[match.end():close].strip()


# An escaped name needs white space before the closing parenthesis
def connection(pin, net):
    if net and net.startswith("\\"):
        net += " "
    return ".%s(%s)" % (pin, net or "")


def uses(text, net):
    if net.startswith("\\"):
        base = net.split()[0]
        pattern = re.compile(re.escape(base) + r"(?=\s)")
    else:
        base = net.split("[")[0].strip()
        pattern = re.compile(r"(?<![\w$\\])" + re.escape(base) + r"(?![\w$])")
    count = 0
    for line in text.splitlines():
        if not DECLARATION.match(line):
            count += len(pattern.findall(line))
    return count


def main():
    if len(sys.argv) != 3:
        print("usage: revision_flip.py NETLIST COPY")
        sys.exit(2)
    source, copy = sys.argv[1], sys.argv[2]
    try:
        with open(source) as handle:
            text = handle.read()
    except OSError as error:
        fail("cannot read %s: %s" % (source, error))

    # Pins of the pair
    low_start, low_end = find_instance(text, "TIELOx1_ASAP7_75t_R", LOW)
    high_start, high_end = find_instance(text, "TIEHIx1_ASAP7_75t_R", HIGH)
    low_span, used = pin_net(text[low_start:low_end], "L")
    high_span, spare = pin_net(text[high_start:high_end], "H")
    if not used:
        fail("%s has no net on L, so bit %d does not read its tie-low cell" % (LOW, BIT))
    if uses(text, used) < 2:
        fail("net %s of %s has no load" % (used, LOW))
    if spare and uses(text, spare) > 1:
        fail("net %s of %s is used elsewhere, so the bit may already read it" % (spare, HIGH))

    # Swap the two nets, so that the loads move to the tie-high cell. The
    # later instance is edited first to keep the earlier offsets valid.
    edits = [
        (low_start + low_span[0], low_start + low_span[1], connection("L", spare)),
        (high_start + high_span[0], high_start + high_span[1], connection("H", used)) if high_span
        else (high_start, high_start, "\n    " + connection("H", used)),
    ]
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]

    with open(copy, "w") as handle:
        handle.write(text)
    print("revision_flip: net %s moved from %s .L to %s .H in %s" % (used, LOW, HIGH, copy))


if __name__ == "__main__":
    main()
