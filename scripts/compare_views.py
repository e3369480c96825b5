#!/usr/bin/env python3
# ============================================================================
# compare_views.py: black-box views of two hand-offs of a level
# ============================================================================

import argparse
import collections
import difflib
import os
import re
import sys
from decimal import Decimal

LIMIT = 20
LEVELS = ("rneq_top", "rneq_slice")

GENERATOR = re.compile(r"^\s*(#|//)\s*generated[- ]by\b", re.I)
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")
LEF_TOKEN = re.compile(r'"[^"]*"|;|#.*|[^\s;"#]+')
LEF_BLOCKS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS"}
MACRO_HEADER = {"CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"}
PORT_LINE = re.compile(r"^\s*(input|output|inout)\s+(\[\s*-?\d+\s*:\s*-?\d+\s*\]\s*)?(\\\S+|\w+)\s*,?\s*$")


class ViewError(Exception):
    pass


def read_lines(path):
    if not os.path.isfile(path):
        raise ViewError("missing file %s" % path)
    with open(path) as file:
        return file.read().splitlines()


def number_text(word):
    return format(Decimal(word).normalize(), "f")


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def lef_statements(path):
    """Statements as (line number, words): up to ';', or a block keyword's line."""
    statements = []
    words = []
    start = 0
    for number, line in enumerate(read_lines(path), 1):
        for token in LEF_TOKEN.findall(line):
            if token.startswith("#"):
                break
            if not words:
                start = number
            if token == ";":
                if not words:
                    raise ViewError("%s:%d: empty statement" % (path, number))
                statements.append((start, words))
                words = []
            else:
                words.append(token)
        if words and words[0] in LEF_BLOCKS:
            statements.append((start, words))
            words = []
    if words:
        raise ViewError("%s:%d: statement without ';'" % (path, start))
    return collections.deque(statements)


def read_shapes(statements, path, owner):
    """LAYER, RECT and POLYGON statements up to END, as (layer, kind, numbers)."""
    shapes = []
    layers = []
    layer = None
    while statements:
        number, words = statements.popleft()
        key = words[0]
        if words == ["END"]:
            return shapes, layers
        if key == "LAYER" and len(words) == 2:
            layer = words[1]
            layers.append(layer)
        elif key in ("RECT", "POLYGON"):
            values = words[1:]
            count_ok = len(values) == 4 if key == "RECT" else len(values) >= 6 and len(values) % 2 == 0
            if layer is None or not count_ok or not all(NUMBER.match(value) for value in values):
                raise ViewError("%s:%d: %s of %s not understood" % (path, number, " ".join(words), owner))
            shapes.append((layer, key, tuple(Decimal(value) for value in values)))
        else:
            raise ViewError("%s:%d: '%s' in %s not understood" % (path, number, " ".join(words), owner))
    raise ViewError("%s: file ends inside %s" % (path, owner))


def read_pin(statements, path, name):
    pin = {"DIRECTION": None, "USE": None, "ports": []}
    while statements:
        number, words = statements.popleft()
        key = words[0]
        if key in ("DIRECTION", "USE") and len(words) == 2 and pin[key] is None:
            pin[key] = words[1]
        elif words == ["PORT"]:
            shapes, _ = read_shapes(statements, path, "pin %s" % name)
            pin["ports"].append(tuple(sorted(shapes)))
        elif words == ["END", name]:
            return pin
        else:
            raise ViewError("%s:%d: '%s' in pin %s not understood" % (path, number, " ".join(words), name))
    raise ViewError("%s: file ends inside pin %s" % (path, name))


def read_macro(statements, path, name):
    macro = {"name": name, "header": {"ORIGIN": "0 0"}, "pins": {}, "obs": {}}
    seen = set()
    while statements:
        number, words = statements.popleft()
        key = words[0]
        if key in MACRO_HEADER and len(words) > 1 and key not in seen:
            seen.add(key)
            macro["header"][key] = " ".join(number_text(word) if NUMBER.match(word) else word
                                            for word in words[1:])
        elif key == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise ViewError("%s:%d: pin %s twice" % (path, number, words[1]))
            macro["pins"][words[1]] = read_pin(statements, path, words[1])
        elif words == ["OBS"]:
            shapes, layers = read_shapes(statements, path, "OBS")
            for layer in layers:
                macro["obs"].setdefault(layer, [])
            for layer, _, values in shapes:
                macro["obs"][layer].append(values)
        elif words == ["END", name]:
            if "SIZE" not in macro["header"]:
                raise ViewError("%s: macro %s has no SIZE" % (path, name))
            return macro
        else:
            raise ViewError("%s:%d: '%s' in macro %s not understood" % (path, number, " ".join(words), name))
    raise ViewError("%s: file ends inside macro %s" % (path, name))


def read_lef(path):
    statements = lef_statements(path)
    view = {"header": {}, "macro": None}
    finished = False
    while statements:
        number, words = statements.popleft()
        key = words[0]
        if finished:
            raise ViewError("%s:%d: '%s' after END LIBRARY" % (path, number, " ".join(words)))
        if key in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR") and len(words) == 2:
            view["header"][key] = words[1]
        elif words == ["UNITS"]:
            number, words = statements.popleft() if statements else (number, [])
            if words[:2] != ["DATABASE", "MICRONS"] or len(words) != 3 or not NUMBER.match(words[2]):
                raise ViewError("%s:%d: units not understood" % (path, number))
            view["header"]["DATABASE MICRONS"] = words[2]
            if not statements or statements.popleft()[1] != ["END", "UNITS"]:
                raise ViewError("%s:%d: END UNITS expected" % (path, number + 1))
        elif key == "MACRO" and len(words) == 2 and view["macro"] is None:
            view["macro"] = read_macro(statements, path, words[1])
        elif words == ["END", "LIBRARY"]:
            finished = True
        else:
            raise ViewError("%s:%d: '%s' not understood" % (path, number, " ".join(words)))
    if view["macro"] is None:
        raise ViewError("%s: no macro" % path)
    return view


def shape_text(shape):
    layer, kind, values = shape
    return "%s %s %s" % (layer, kind, " ".join(format(value.normalize(), "f") for value in values))


def covering_box(shapes):
    if not shapes:
        return "no shapes"
    xs = [value for values in shapes for value in values[0::2]]
    ys = [value for values in shapes for value in values[1::2]]
    return " ".join(format(value.normalize(), "f") for value in (min(xs), min(ys), max(xs), max(ys)))


def compare_pin(name, old, new, differences):
    for key in ("DIRECTION", "USE"):
        if old[key] != new[key]:
            differences.append("pin %s: %s %s, was %s" % (name, key, new[key], old[key]))
    if sorted(old["ports"]) == sorted(new["ports"]):
        return
    old_shapes = collections.Counter(shape for port in old["ports"] for shape in port)
    new_shapes = collections.Counter(shape for port in new["ports"] for shape in port)
    gone = sorted((old_shapes - new_shapes).elements())
    added = sorted((new_shapes - old_shapes).elements())
    if len(gone) == 1 and len(added) == 1:
        differences.append("pin %s: %s moved to %s" % (name, shape_text(gone[0]), shape_text(added[0])))
    elif gone or added:
        parts = []
        if gone:
            parts.append("%d shapes only in old, first %s" % (len(gone), shape_text(gone[0])))
        if added:
            parts.append("%d shapes only in new, first %s" % (len(added), shape_text(added[0])))
        differences.append("pin %s: %s" % (name, ", ".join(parts)))
    else:
        differences.append("pin %s: same shapes in %d ports, was %d ports" % (
            name, len(new["ports"]), len(old["ports"])))


def compare_lef(level, old, new, differences):
    for view in (old, new):
        if view["macro"]["name"] != level:
            differences.append("LEF macro %s, not %s" % (view["macro"]["name"], level))
    for key_old, key_new in ((old["header"], new["header"]),
                             (old["macro"]["header"], new["macro"]["header"])):
        for key in sorted(set(key_old) | set(key_new)):
            if key_old.get(key) != key_new.get(key):
                differences.append("LEF %s: %s, was %s" % (key, key_new.get(key, "none"), key_old.get(key, "none")))

    # Pins
    old_pins = old["macro"]["pins"]
    new_pins = new["macro"]["pins"]
    for name in old_pins:
        if name not in new_pins:
            differences.append("pin %s: in old only" % name)
        else:
            compare_pin(name, old_pins[name], new_pins[name], differences)
    for name in new_pins:
        if name not in old_pins:
            differences.append("pin %s: in new only" % name)

    # Keep-out by layer
    # The views are written with bloat_occupied_layers, so the OBS of a layer
    # is one box over the extent of the block's shapes (in release 1.3 it
    # reaches 0.023 um past SIZE at the top edge), not the wiring. The set of OBS
    # layers and each layer's covering box are compared exactly. Shapes inside
    # the box are not, because a re-layout moves them if the writer is ever
    # set to draw the wiring.
    old_obs = old["macro"]["obs"]
    new_obs = new["macro"]["obs"]
    for layer in old_obs:
        if layer not in new_obs:
            differences.append("OBS layer %s: in old only" % layer)
        elif covering_box(old_obs[layer]) != covering_box(new_obs[layer]):
            differences.append("OBS layer %s: box %s, was %s" % (
                layer, covering_box(new_obs[layer]), covering_box(old_obs[layer])))
    for layer in new_obs:
        if layer not in old_obs:
            differences.append("OBS layer %s: in new only" % layer)


# ----------------------------------------------------------------------------
# Black-box Verilog
# ----------------------------------------------------------------------------

def read_blackbox(path):
    """Module name, attributes and ports in order as (name, direction, range)."""
    module = None
    attributes = []
    ports = []
    state = "before"
    for number, line in enumerate(read_lines(path), 1):
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        match = re.match(r"^module\s+(\\\S+|\w+)\s*\($", stripped)
        port = PORT_LINE.match(line)
        if state == "before" and stripped.startswith("(*") and stripped.endswith("*)"):
            attributes.append(" ".join(stripped.split()))
        elif state == "before" and match:
            module = match.group(1)
            state = "ports"
        elif state == "ports" and port:
            direction, width, name = port.groups()
            ports.append((name, direction, "".join(width.split()) if width else ""))
        elif state == "ports" and stripped == ");":
            state = "body"
        elif state == "body" and stripped == "endmodule":
            state = "after"
        else:
            raise ViewError("%s:%d: line not understood: %s" % (path, number, stripped))
    if state != "after" or not ports:
        raise ViewError("%s: no complete module with ports" % path)
    return module, attributes, ports


def compare_blackbox(old, new, differences):
    old_module, old_attributes, old_ports = old
    new_module, new_attributes, new_ports = new
    if old_module != new_module:
        differences.append("black box module %s, was %s" % (new_module, old_module))
    if old_attributes != new_attributes:
        differences.append("black box attributes %s, was %s" % (
            " ".join(new_attributes) or "none", " ".join(old_attributes) or "none"))
    old_by_name = {name: (direction, width) for name, direction, width in old_ports}
    new_by_name = {name: (direction, width) for name, direction, width in new_ports}
    if len(old_by_name) != len(old_ports) or len(new_by_name) != len(new_ports):
        differences.append("black box declares a port twice")
    for name, direction, width in old_ports:
        if name not in new_by_name:
            differences.append("port %s: in old black box only" % name)
        elif new_by_name[name] != (direction, width):
            differences.append("port %s: %s, was %s" % (
                name, " ".join(new_by_name[name]).strip(), " ".join((direction, width)).strip()))
    for name, _, _ in new_ports:
        if name not in old_by_name:
            differences.append("port %s: in new black box only" % name)
    old_order = [name for name, _, _ in old_ports if name in new_by_name]
    new_order = [name for name, _, _ in new_ports if name in old_by_name]
    for position, (old_name, new_name) in enumerate(zip(old_order, new_order), 1):
        if old_name != new_name:
            differences.append("black box port order differs from port %d (%s, was %s)" % (
                position, new_name, old_name))
            break


# ----------------------------------------------------------------------------
# Pin table and pin-order file
# ----------------------------------------------------------------------------

# Rows are compared field by field, because the writer pads the columns to
# the longest name. Only the generator line is dropped, and the die line of
# the pin table and the comments of the pin-order file are compared as rows.
def read_rows(path):
    rows = []
    for number, line in enumerate(read_lines(path), 1):
        if line.strip() and not GENERATOR.match(line):
            rows.append((number, " ".join(line.split())))
    if not rows:
        raise ViewError("%s: no rows" % path)
    return rows


def compare_rows(label, old, new, differences):
    old_text = [text for _, text in old]
    new_text = [text for _, text in new]
    matcher = difflib.SequenceMatcher(None, old_text, new_text, autojunk=False)
    for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
        if tag == "equal":
            continue
        for number, text in old[old_start:old_end]:
            differences.append("%s: old line %d only: %s" % (label, number, text))
        for number, text in new[new_start:new_end]:
            differences.append("%s: new line %d only: %s" % (label, number, text))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def compare_level(level, old_dir, new_dir):
    differences = []
    counts = {}

    old_lef = read_lef(os.path.join(old_dir, level + ".lef"))
    new_lef = read_lef(os.path.join(new_dir, level + ".lef"))
    compare_lef(level, old_lef, new_lef, differences)
    pins = old_lef["macro"]["pins"].values()
    counts["LEF pins"] = len(pins)
    counts["supply pins"] = sum(1 for pin in pins if pin["USE"] in ("POWER", "GROUND"))
    counts["pin shapes"] = sum(len(port) for pin in pins for port in pin["ports"])
    counts["OBS layers"] = len(old_lef["macro"]["obs"])

    old_blackbox = read_blackbox(os.path.join(old_dir, level + "_blackbox.v"))
    new_blackbox = read_blackbox(os.path.join(new_dir, level + "_blackbox.v"))
    compare_blackbox(old_blackbox, new_blackbox, differences)
    counts["black-box ports"] = len(old_blackbox[2])

    for suffix, label in (("_pins.txt", "pin table rows"), (".pins", "pin-order rows")):
        old_rows = read_rows(os.path.join(old_dir, level + suffix))
        new_rows = read_rows(os.path.join(new_dir, level + suffix))
        compare_rows(level + suffix, old_rows, new_rows, differences)
        counts[label] = len(old_rows)
    return differences, counts


def main():
    parser = argparse.ArgumentParser(description="Compare the black-box views of two hand-offs of a level.")
    parser.add_argument("--old", required=True, help="hand-off folder of the level, reference release")
    parser.add_argument("--new", required=True, help="hand-off folder of the level, new release")
    parser.add_argument("--level", required=True, choices=LEVELS)
    args = parser.parse_args()
    try:
        differences, counts = compare_level(args.level, args.old, args.new)
    except (OSError, UnicodeDecodeError, ViewError) as error:
        print("compare_views: cannot compare: %s" % error, file=sys.stderr)
        return 2
    if differences:
        for difference in differences[:LIMIT]:
            print("  " + difference)
        if len(differences) > LIMIT:
            print("  and %d more" % (len(differences) - LIMIT))
        print("compare_views: %s FAILED, %d difference%s between %s and %s" % (
            args.level, len(differences), "" if len(differences) == 1 else "s", args.old, args.new))
        return 1
    print("compare_views: %s equal in %s and %s (%s)" % (
        args.level, args.old, args.new, ", ".join("%d %s" % (count, label) for label, count in counts.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
