#!/usr/bin/env python3
# ============================================================================
# pin_table.py: placed pins of a level from its DEF
# ============================================================================

import argparse
import sys

SUPPLY_USES = {"POWER", "GROUND"}

# DEF orientation to the transform of a shape point (x, y)
ORIENTS = {
    "N": lambda x, y: (x, y),
    "W": lambda x, y: (-y, x),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FW": lambda x, y: (y, x),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (-y, -x),
}


class DefError(Exception):
    pass


# ----------------------------------------------------------------------------
# DEF reader
# ----------------------------------------------------------------------------

def statements(path):
    """DEF statements as token lists, read up to the end of the PINS section."""
    tokens = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.lstrip().startswith("#"):
                continue
            for token in line.split():
                if token == ";":
                    yield number, tokens
                    tokens = []
                elif token.endswith(";"):
                    tokens.append(token[:-1])
                    yield number, tokens
                    tokens = []
                else:
                    tokens.append(token)
            # END lines carry no semicolon
            if len(tokens) == 2 and tokens[0] == "END":
                yield number, tokens
                if tokens[1] == "PINS":
                    return
                tokens = []
    if tokens:
        raise DefError("file ends inside a statement")


def number(token, line):
    try:
        return int(token)
    except ValueError:
        try:
            return float(token)
        except ValueError:
            raise DefError("line %d: number expected, found %r" % (line, token)) from None


def point(tokens, at, line):
    if tokens[at:at + 1] != ["("] or tokens[at + 3:at + 4] != [")"]:
        raise DefError("line %d: point expected at %r" % (line, " ".join(tokens[at:at + 4])))
    return number(tokens[at + 1], line), number(tokens[at + 2], line)


def read_pin(tokens, line):
    pin = {"name": tokens[1], "direction": None, "use": "SIGNAL", "ports": []}
    port = None
    at = 2
    while at < len(tokens):
        if tokens[at] != "+":
            raise DefError("line %d: pin %s: '+' expected, found %r" % (line, pin["name"], tokens[at]))
        key = tokens[at + 1] if at + 1 < len(tokens) else ""
        at += 2
        if key in ("NET", "DIRECTION", "USE"):
            if at >= len(tokens):
                raise DefError("line %d: pin %s: %s without a value" % (line, pin["name"], key))
            if key != "NET":
                pin[key.lower()] = tokens[at]
            at += 1
        elif key == "SPECIAL":
            pass
        elif key == "PORT":
            port = {"shapes": [], "location": None}
            pin["ports"].append(port)
        elif key == "LAYER":
            if port is None:
                port = {"shapes": [], "location": None}
                pin["ports"].append(port)
            layer = tokens[at]
            at += 1
            while tokens[at] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                at += 2
            low = point(tokens, at, line)
            high = point(tokens, at + 4, line)
            port["shapes"].append((layer, low, high))
            at += 8
        elif key in ("PLACED", "FIXED", "COVER"):
            if port is None:
                raise DefError("line %d: pin %s placed before its shapes" % (line, pin["name"]))
            location = point(tokens, at, line)
            orient = tokens[at + 4] if at + 4 < len(tokens) else ""
            if orient not in ORIENTS:
                raise DefError("line %d: pin %s: orientation %r" % (line, pin["name"], orient))
            port["location"] = (location, orient)
            at += 5
        else:
            raise DefError("line %d: pin %s: '+ %s' not understood" % (line, pin["name"], key))
    if pin["direction"] is None:
        raise DefError("line %d: pin %s has no direction" % (line, pin["name"]))
    if not pin["ports"]:
        raise DefError("line %d: pin %s has no shape" % (line, pin["name"]))
    return pin


def absolute_shapes(pin):
    """Shapes of a pin as (layer, x0, y0, x1, y1) in database units."""
    shapes = []
    for port in pin["ports"]:
        if port["location"] is None:
            raise DefError("pin %s is not placed" % pin["name"])
        if not port["shapes"]:
            raise DefError("pin %s has a port without shapes" % pin["name"])
        (origin_x, origin_y), orient = port["location"]
        turn = ORIENTS[orient]
        for layer, low, high in port["shapes"]:
            corners = [turn(*low), turn(*high)]
            xs = [origin_x + x for x, _ in corners]
            ys = [origin_y + y for _, y in corners]
            shapes.append((layer, min(xs), min(ys), max(xs), max(ys)))
    return shapes


def read_def(path):
    """Design name, units, die box and pins of a DEF file."""
    design = units = die = None
    declared = None
    pins = []
    in_pins = False
    ended = False
    for line, tokens in statements(path):
        if not tokens:
            continue
        head = tokens[0]
        if in_pins:
            if tokens[:2] == ["END", "PINS"]:
                ended = True
                break
            if head != "-" or len(tokens) < 2:
                raise DefError("line %d: pin statement expected" % line)
            pins.append(read_pin(tokens, line))
        elif head == "DESIGN":
            design = tokens[1]
        elif tokens[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = number(tokens[3], line)
        elif head == "DIEAREA":
            corners = []
            at = 1
            while at < len(tokens):
                corners.append(point(tokens, at, line))
                at += 4
            if len(corners) < 2:
                raise DefError("line %d: die area with fewer than two points" % line)
            xs = [x for x, _ in corners]
            ys = [y for _, y in corners]
            die = (min(xs), min(ys), max(xs), max(ys))
        elif head == "PINS":
            declared = int(number(tokens[1], line))
            in_pins = True
    for value, name in ((design, "DESIGN"), (units, "UNITS"), (die, "DIEAREA"), (declared, "PINS")):
        if value is None:
            raise DefError("no %s statement" % name)
    if not ended:
        raise DefError("no END PINS")
    if len(pins) != declared:
        raise DefError("PINS %d declared, %d read" % (declared, len(pins)))
    return {"design": design, "units": units, "die": die, "pins": pins}


# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

def edge_of(shape, die):
    _, x0, y0, x1, y1 = shape
    edges = []
    if x0 <= die[0]:
        edges.append("left")
    if x1 >= die[2]:
        edges.append("right")
    if y0 <= die[1]:
        edges.append("bottom")
    if y1 >= die[3]:
        edges.append("top")
    return edges


def table_rows(layout):
    die = layout["die"]
    units = layout["units"]
    rows = []
    for pin in layout["pins"]:
        shapes = absolute_shapes(pin)
        direction = pin["direction"].lower()
        if pin["use"] in SUPPLY_USES:
            layers = sorted({shape[0] for shape in shapes}, key=lambda name: (len(name), name))
            rows.append((pin["name"], "grid", ",".join(layers), "-", direction))
            continue
        for shape in shapes:
            edges = edge_of(shape, die)
            if len(edges) != 1:
                where = "no die edge" if not edges else "edges " + " and ".join(edges)
                raise DefError("pin %s touches %s" % (pin["name"], where))
            edge = edges[0]
            _, x0, y0, x1, y1 = shape
            if edge in ("left", "right"):
                offset = (y0 + y1) / 2 - die[1]
            else:
                offset = (x0 + x1) / 2 - die[0]
            rows.append((pin["name"], edge, shape[0], "%.3f" % (offset / units), direction))
    return rows


def write_table(layout, rows, source, out):
    edge_order = {"left": 0, "bottom": 1, "right": 2, "top": 3, "grid": 4}
    rows = sorted(rows, key=lambda row: (edge_order[row[1]], float(row[3]) if row[3] != "-" else 0.0,
                                         row[0]))
    die = layout["die"]
    units = layout["units"]
    header = ("name", "edge", "layer", "offset_um", "direction")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(5)]
    out.write("# Generated by scripts/pin_table.py from %s; do not edit.\n" % source)
    out.write("# %s, die %.3f x %.3f um. Offsets run from the south-west corner, along x on\n"
              "# the bottom and top edges and along y on the left and right edges, to the\n"
              "# centre of the pin. Supply pins are listed by layer only.\n"
              % (layout["design"], (die[2] - die[0]) / units, (die[3] - die[1]) / units))
    for row in [header] + rows:
        cells = []
        for column, value in enumerate(row):
            if column == 3:
                cells.append("%*s" % (widths[column], value))
            else:
                cells.append("%-*s" % (widths[column], value))
        out.write("  ".join(cells).rstrip() + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the table of a level's placed pins.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--source-name", help="name of the DEF in the written comment")
    args = parser.parse_args()
    try:
        layout = read_def(args.def_file)
        rows = table_rows(layout)
    except (OSError, DefError, IndexError) as error:
        kind = "a statement ends early" if isinstance(error, IndexError) else error
        print("pin_table: %s: %s" % (args.def_file, kind), file=sys.stderr)
        return 1
    with open(args.output, "w") as out:
        write_table(layout, rows, args.source_name or args.def_file, out)
    signal = sum(1 for pin in layout["pins"] if pin["use"] not in SUPPLY_USES)
    print("pin_table: %s, %d signal pins, %d supply pins" % (
        layout["design"], signal, len(layout["pins"]) - signal))
    return 0


if __name__ == "__main__":
    sys.exit(main())
