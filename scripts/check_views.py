#!/usr/bin/env python3
# ============================================================================
# check_views.py: ports and pin shapes of a level's views
# ============================================================================

import argparse
import gzip
import re
import sys

from pin_table import DefError, SUPPLY_USES, absolute_shapes, read_def


class ViewError(Exception):
    pass


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# ----------------------------------------------------------------------------
# Black box
# ----------------------------------------------------------------------------

BLACKBOX_PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*,?\s*$")


def read_blackbox(path):
    """Port bits of a black box as {bit name: direction}."""
    bits = {}
    module = None
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if not stripped or stripped.startswith("//") or stripped.startswith("(*"):
                continue
            match = re.match(r"^module\s+(\w+)\s*\($", stripped)
            if match:
                module = match.group(1)
                continue
            if stripped in (");", "endmodule"):
                continue
            match = BLACKBOX_PORT.match(line)
            if not match or module is None:
                raise ViewError("%s: line not understood: %s" % (path, stripped))
            direction, high, low, name = match.groups()
            if high is None:
                bits[name] = direction
            else:
                step = 1 if int(high) >= int(low) else -1
                for index in range(int(low), int(high) + step, step):
                    bits["%s[%d]" % (name, index)] = direction
    if module is None or not bits:
        raise ViewError("%s: no module with ports" % path)
    return module, bits


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, macro):
    """Size and pins of MACRO: {name: {direction, use, shapes}} in microns."""
    pins = {}
    size = None
    units = None
    in_macro = False
    pin = None
    layer = None
    in_obs = False
    with open_text(path) as file:
        for number, line in enumerate(file, 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "DATABASE" and words[1:2] == ["MICRONS"]:
                units = float(words[2])
            elif key == "MACRO":
                in_macro = words[1] == macro
            elif not in_macro:
                continue
            elif key == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                if words[1] in pins:
                    raise ViewError("%s:%d: pin %s twice" % (path, number, words[1]))
                pins[words[1]] = pin
                layer = None
            elif key == "OBS":
                in_obs = True
                pin = None
            elif key == "END" and len(words) == 1:
                layer = None
                in_obs = False
            elif key == "END" and words[1] == macro:
                in_macro = False
                pin = None
            elif key == "END":
                pin = None
            elif in_obs:
                continue
            elif pin is None:
                if key not in ("CLASS", "FOREIGN", "ORIGIN", "SYMMETRY", "SITE", "PROPERTY"):
                    raise ViewError("%s:%d: %s outside a pin" % (path, number, key))
            elif key in ("DIRECTION", "USE"):
                pin[key.lower()] = words[1]
            elif key == "PORT":
                layer = None
            elif key == "LAYER":
                layer = words[1]
            elif key == "RECT":
                if layer is None:
                    raise ViewError("%s:%d: shape without a layer" % (path, number))
                try:
                    corners = [float(value) for value in words[1:5]]
                except ValueError:
                    raise ViewError("%s:%d: shape not understood" % (path, number)) from None
                pin["shapes"].append((layer,) + tuple(corners))
            elif key in ("SHAPE", "ANTENNAMODEL", "ANTENNAGATEAREA", "ANTENNADIFFAREA",
                         "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALCUTAREA"):
                continue
            else:
                raise ViewError("%s:%d: %s in a pin not understood" % (path, number, key))
    if size is None:
        raise ViewError("%s: no macro %s with a size" % (path, macro))
    for name, entry in pins.items():
        if entry["direction"] is None:
            raise ViewError("%s: pin %s has no direction" % (path, name))
    return size, units or 1000.0, pins


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[{}();:,]|[^\s{}();:,"]+', re.S)


def read_liberty(path, cell):
    """Pins of CELL as {bit name: direction}, and its supply pins."""
    with open_text(path) as file:
        text = file.read()
    tokens = [token for token in LIBERTY_TOKEN.findall(text)
              if not token.startswith("/*") and token != "\\\n"]
    pins = {}
    supplies = set()
    stack = []
    at = 0
    statement = []
    while at < len(tokens):
        token = tokens[at]
        at += 1
        if token == "{":
            name = statement[0] if statement else ""
            args = []
            if "(" in statement and ")" in statement:
                args = [word.strip('"') for word in
                        statement[statement.index("(") + 1:statement.index(")")] if word != ","]
            stack.append({"group": name, "args": args, "direction": None})
            statement = []
        elif token == "}":
            if not stack:
                raise ViewError("%s: unbalanced braces" % path)
            group = stack.pop()
            statement = []
            inside = [entry["group"] for entry in stack]
            if inside[:2] != ["library", "cell"] or stack[1]["args"] != [cell]:
                continue
            if group["group"] == "pin" and len(stack) in (2, 3):
                direction = group["direction"] or (stack[-1]["direction"] if len(stack) == 3 else None)
                if direction is None:
                    raise ViewError("%s: pin %s has no direction" % (path, group["args"]))
                for name in group["args"]:
                    pins[name] = direction
            elif group["group"] == "pg_pin" and len(stack) == 2:
                supplies.update(group["args"])
        elif token == ";":
            if len(statement) >= 3 and statement[1] == ":" and statement[0] == "direction" and stack:
                stack[-1]["direction"] = statement[2].strip('"')
            statement = []
        else:
            statement.append(token)
    if stack:
        raise ViewError("%s: file ends inside group %s" % (path, stack[-1]["group"]))
    if not pins:
        raise ViewError("%s: no cell %s with pins" % (path, cell))
    return pins, supplies


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def compare(label, expected, found, faults):
    for name in sorted(set(expected) - set(found)):
        faults.append("%s: missing %s" % (label, name))
    for name in sorted(set(found) - set(expected)):
        faults.append("%s: extra %s" % (label, name))
    for name in sorted(set(expected) & set(found)):
        if expected[name] != found[name]:
            faults.append("%s: %s is %s, not %s" % (label, name, found[name], expected[name]))


def check_ports(args):
    module, bits = read_blackbox(args.blackbox)
    faults = []
    _, _, lef_pins = read_lef(args.lef, module)
    lef_signals = {name: pin["direction"].lower() for name, pin in lef_pins.items()
                   if pin["use"] not in SUPPLY_USES}
    lef_supplies = sorted(name for name, pin in lef_pins.items() if pin["use"] in SUPPLY_USES)
    compare("LEF %s" % args.lef, bits, lef_signals, faults)
    for path in args.lib:
        pins, supplies = read_liberty(path, module)
        compare("Liberty %s" % path, bits, pins, faults)
        if sorted(supplies) != lef_supplies:
            faults.append("Liberty %s: supply pins %s, the LEF has %s" % (
                path, " ".join(sorted(supplies)), " ".join(lef_supplies)))
    print("check_views: %s, %d port bits and %d supply pins sought in the LEF and %d Liberty files" % (
        module, len(bits), len(lef_supplies), len(args.lib)))
    return faults


def check_shapes(args):
    layout = read_def(args.def_file)
    units = layout["units"]
    die = layout["die"]
    size, _, lef_pins = read_lef(args.lef, layout["design"])
    faults = []
    die_size = ((die[2] - die[0]) / units, (die[3] - die[1]) / units)
    if any(abs(a - b) > 0.5 / units for a, b in zip(size, die_size)):
        faults.append("LEF size %g x %g, DEF die %g x %g" % (size + die_size))
    def_pins = {pin["name"]: pin for pin in layout["pins"]}
    for name in sorted(set(def_pins) - set(lef_pins)):
        faults.append("pin %s is in the DEF only" % name)
    for name in sorted(set(lef_pins) - set(def_pins)):
        faults.append("pin %s is in the LEF only" % name)
    compared = 0
    for name in sorted(set(def_pins) & set(lef_pins)):
        def_pin = def_pins[name]
        lef_pin = lef_pins[name]
        if def_pin["direction"] != lef_pin["direction"]:
            faults.append("pin %s is %s in the DEF, %s in the LEF" % (
                name, def_pin["direction"], lef_pin["direction"]))
        def_shapes = {(layer, x0 - die[0], y0 - die[1], x1 - die[0], y1 - die[1])
                      for layer, x0, y0, x1, y1 in absolute_shapes(def_pin)}
        lef_shapes = {(layer,) + tuple(int(round(value * units)) for value in corners)
                      for layer, *corners in lef_pin["shapes"]}
        for shape in sorted(def_shapes - lef_shapes):
            faults.append("pin %s: DEF shape %s %s not in the LEF" % (name, shape[0], shape[1:]))
        for shape in sorted(lef_shapes - def_shapes):
            faults.append("pin %s: LEF shape %s %s not in the DEF" % (name, shape[0], shape[1:]))
        compared += len(def_shapes)
    print("check_views: %s, %d pins and %d shapes compared" % (layout["design"], len(def_pins), compared))
    return faults


def main():
    parser = argparse.ArgumentParser(description="Check the ports and pin shapes of a level's views.")
    commands = parser.add_subparsers(dest="command", required=True)
    ports = commands.add_parser("ports", help="every port bit in the LEF and in each Liberty file")
    ports.add_argument("--blackbox", required=True)
    ports.add_argument("--lef", required=True)
    ports.add_argument("--lib", action="append", required=True)
    shapes = commands.add_parser("shapes", help="LEF pins against the pins of the final DEF")
    shapes.add_argument("--def", dest="def_file", required=True)
    shapes.add_argument("--lef", required=True)
    args = parser.parse_args()
    try:
        faults = check_ports(args) if args.command == "ports" else check_shapes(args)
    except (OSError, ViewError, DefError, IndexError, ValueError) as error:
        print("check_views: cannot check: %s" % error, file=sys.stderr)
        return 2
    for fault in faults[:40]:
        print("  " + fault)
    if len(faults) > 40:
        print("  and %d more" % (len(faults) - 40))
    if faults:
        print("check_views: FAILED, %d faults" % len(faults))
        return 1
    print("check_views: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
