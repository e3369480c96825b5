#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py: placed level held to floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import math
import os
import re
import sys
import tkinter

import numpy

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------

SLICE_UTILIZATION = 54.0
SLICE_UTILIZATION_TOLERANCE = 3.0
CHANNEL_MAX = 10.0
SLVT_LIMIT = 35.0
GRID_X = 0.576
GRID_Y = 0.54
KEEPOUT_SIZE = 40.0
LEGAL_ORIENTS = {"N", "S", "FN", "FS"}
TOP_LAYER = {"rneq_slice": "M6", "rneq_top": "M7"}
SLICE_PIN_LAYERS = {"M3", "M5"}
TOP_PIN_SIDES = [
    ("W", ["rx_*", "clk", "rst_n"]),
    ("E", ["sym_*"]),
    ("S", ["ahb_*", "hclk", "hresetn", "tck", "trst_n", "tms", "tdi", "tdo", "scan_*"]),
]
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EDGE_SIDES = {"left": "W", "right": "E", "bottom": "S", "top": "N"}
PIN_SPAN_TOLERANCE = 1.0
GRID_NEAR_EDGE = 2.0
GRID_STRAP_WIDTH = 0.1
PLAIN_FLOPS = re.compile(r"^DFF[HL]QNx\d_ASAP7_75t_")
SPARE_FLOPS = re.compile(r"^spare_g\d\d_dffr_\d+$")
SPARE_PREFIX = "spare_"
SPARE_SITE_DISTANCE = 8.0
SPARE_COUNT_MIN = 1.0
SPARE_AREA_MAX = 3.0
SPARE_HIGH_PINS = {"SETN", "RESETN"}
ROW_SAMPLE_STEP = 0.5
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
REVISION_BITS = 4
REVISION_PAIR_DISTANCE = 3.0
REVISION_CELLS = {"high": (r"^TIEHIx1_ASAP7_75t_", "H"), "low": (r"^TIELOx1_ASAP7_75t_", "L")}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    interp = tkinter.Tcl()
    interp.eval("source {%s}" % path)
    settings = {}
    for name in interp.eval("info vars").split():
        if interp.eval("array exists %s" % name) == "1":
            for key in interp.eval("array names %s" % name).split():
                settings["%s(%s)" % (name, key)] = interp.eval("set %s(%s)" % (name, key))
        else:
            settings[name] = interp.eval("set %s" % name)
    settings["_interp"] = interp
    return settings


def tcl_list(settings, text):
    interp = settings["_interp"]
    return list(interp.splitlist(text))


def expand_ports(item):
    match = re.fullmatch(r"([A-Za-z_][\w+]*)\[(\d+):(\d+)\]", item)
    if match:
        first, last = int(match.group(2)), int(match.group(3))
        step = 1 if last >= first else -1
        return ["%s[%d]" % (name, bit) for bit in range(first, last + step, step)
                for name in match.group(1).split("+")]
    match = re.fullmatch(r"([A-Za-z_][\w+]*)\[(\d+)\]", item)
    if match:
        return ["%s[%s]" % (name, match.group(2)) for name in match.group(1).split("+")]
    if re.fullmatch(r"[A-Za-z_]\w*", item):
        return [item]
    raise SystemExit("pin order: cannot read port item %r" % item)


def read_pin_order(settings, settings_path):
    if "pin_order_file" not in settings:
        raise SystemExit("settings name no pin_order_file")
    path = os.path.join(os.path.dirname(os.path.abspath(settings_path)), settings["pin_order_file"])
    groups = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = tcl_list(settings, line)
            if len(words) < 5 or words[0] not in EDGE_SIDES:
                raise SystemExit("%s line %d: edge, from, to, layers and ports expected" % (path, number))
            ports = []
            for item in words[4:]:
                ports.extend(expand_ports(item))
            groups.append({"line": number, "edge": words[0], "from": float(words[1]), "to": float(words[2]),
                           "layers": tcl_list(settings, words[3]), "ports": ports})
    return path, groups


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def read_lef_pins(paths):
    pins = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                    pins[macro] = {}
                elif macro and len(words) >= 2 and words[0] == "PIN":
                    pin = words[1]
                    pins[macro][pin] = None
                elif macro and pin and len(words) >= 2 and words[0] == "DIRECTION":
                    pins[macro][pin] = words[1]
                elif macro and pin and len(words) >= 2 and words[0] == "USE" and words[1] in ("POWER", "GROUND"):
                    del pins[macro][pin]
                    pin = None
                elif macro and pin and words[:2] == ["END", pin]:
                    pin = None
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return pins


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        raise SystemExit("DEF has no %s section" % section)
    return [part.strip() for part in match.group(1).split(";") if part.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit("DEF has no UNITS")
    scale = float(units.group(1))
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die:
        raise SystemExit("DEF has no rectangular DIEAREA")
    design["die"] = tuple(int(value) / scale for value in die.groups())
    design["scale"] = scale
    tracks = {}
    for axis, start, count, step, layer in re.findall(
            r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\w+)", text, re.M):
        tracks.setdefault((layer, axis), []).append((int(start), int(count), int(step)))
    design["tracks"] = tracks

    components = []
    for item in statements(text, "COMPONENTS"):
        words = item.split()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        components.append({
            "name": words[1],
            "master": words[2],
            "placed": bool(place),
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    design["components"] = components

    pins = []
    for item in statements(text, "PINS"):
        name = item.split()[1]
        use = re.search(r"\+\s+USE\s+(\w+)", item)
        layer = re.search(r"\+\s+LAYER\s+(\w+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", item)
        pins.append({
            "name": name,
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "shape": tuple(int(value) / scale for value in layer.groups()[1:]) if layer else None,
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else None,
        })
    design["pins"] = pins

    blockages = []
    if re.search(r"^BLOCKAGES\s+\d+", text, re.M):
        for item in statements(text, "BLOCKAGES"):
            kind = "placement" if item.startswith("- PLACEMENT") else "routing"
            layer = re.search(r"- LAYER\s+(\w+)", item)
            rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", item)
            if rect:
                blockages.append({
                    "kind": kind,
                    "layer": layer.group(1) if layer else None,
                    "rect": tuple(int(value) / scale for value in rect.groups()),
                })
    design["blockages"] = blockages

    wires = []
    for section in ("SPECIALNETS", "NETS"):
        if not re.search(r"^%s\s+\d+" % section, text, re.M):
            continue
        for item in statements(text, section):
            net = item.split()[1]
            for match in re.finditer(r"(?:ROUTED|FIXED|COVER|SHIELD|NEW)\s+(\w+)\s+(\d+)?(.*?)(?=\bNEW\b|$)",
                                     item, re.S):
                layer = match.group(1)
                width = int(match.group(2)) / scale if match.group(2) else 0.0
                points = []
                last = [None, None]
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", match.group(3)):
                    last[0] = last[0] if x == "*" else int(x) / scale
                    last[1] = last[1] if y == "*" else int(y) / scale
                    points.append(tuple(last))
                rect = re.search(r"RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", match.group(3))
                if rect:
                    points = [(int(rect.group(1)) / scale, int(rect.group(2)) / scale),
                              (int(rect.group(3)) / scale, int(rect.group(4)) / scale)]
                via = re.search(r"\)\s+(\w+)\s*$", match.group(3).strip())
                wires.append({"net": net, "special": section == "SPECIALNETS", "layer": layer,
                              "width": width, "points": points, "via": via.group(1) if via else None})
    design["wires"] = wires

    rows = []
    unparsed = []
    for line in re.findall(r"^ROW\s.*$", text, re.M):
        row = re.fullmatch(r"ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)"
                           r"\s+STEP\s+(\d+)\s+(\d+)\s*;", line.strip())
        if not row or row.group(7) != "1":
            unparsed.append(line.strip())
            continue
        rows.append({"name": row.group(1), "x": int(row.group(3)) / scale, "y": int(row.group(4)) / scale,
                     "length": int(row.group(6)) * int(row.group(8)) / scale})
    design["rows"] = rows
    design["unparsed_rows"] = unparsed

    # Nets hold names without their escapes, unlike the components above.
    nets = None
    if re.search(r"^NETS\s+\d+", text, re.M):
        nets = {}
        for item in statements(text, "NETS"):
            head = re.split(r"\s\+\s", item, maxsplit=1)[0]
            name = head.split()[1].replace("\\", "")
            nets[name] = [(inst.replace("\\", ""), pin.replace("\\", ""))
                          for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        design["nets_declared"] = int(re.search(r"^NETS\s+(\d+)", text, re.M).group(1))
    design["nets"] = nets
    return design


# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

def on_grid(value, step):
    ratio = value / step
    return abs(ratio - round(ratio)) < 1e-6


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def component_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def wire_box(wire):
    xs = [point[0] for point in wire["points"]]
    ys = [point[1] for point in wire["points"]]
    half = wire["width"] / 2.0
    return (min(xs) - half, min(ys) - half, max(xs) + half, max(ys) + half)


def pin_box(pin):
    x0, y0, x1, y1 = pin["shape"]
    if pin["orient"] in ("S", "FS"):
        y0, y1 = -y1, -y0
    if pin["orient"] in ("S", "FN"):
        x0, x1 = -x1, -x0
    if pin["orient"] in ("E", "W", "FE", "FW"):
        x0, y0, x1, y1 = y0, x0, y1, x1
    return (pin["x"] + x0, pin["y"] + y0, pin["x"] + x1, pin["y"] + y1)


def pin_side(pin, die):
    box = pin_box(pin)
    sides = []
    if abs(box[0] - die[0]) < 1e-6:
        sides.append("W")
    if abs(box[2] - die[2]) < 1e-6:
        sides.append("E")
    if abs(box[1] - die[1]) < 1e-6:
        sides.append("S")
    if abs(box[3] - die[3]) < 1e-6:
        sides.append("N")
    return sides


def layer_above(layer, top):
    if layer not in LAYER_ORDER:
        return False
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(top)


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Report:
    def __init__(self):
        self.failures = []

    def check(self, condition, text):
        print("%-4s %s" % ("ok" if condition else "FAIL", text))
        if not condition:
            self.failures.append(text)

    def note(self, text):
        print("%-4s %s" % ("", text))


def check_macros(report, design, sizes, level):
    macros = [c for c in design["components"] if c["master"] in sizes and sizes[c["master"]][0] > 10.0]
    report.check(len(macros) > 0, "%s has %d macros" % (level, len(macros)))
    die = design["die"]
    for macro in macros:
        report.check(macro["placed"] and macro["orient"] in LEGAL_ORIENTS,
                     "macro %s orientation %s is R0, R180, MX or MY" % (macro["name"], macro["orient"]))
        box = component_box(macro, sizes)
        inside = box[0] >= die[0] and box[1] >= die[1] and box[2] <= die[2] and box[3] <= die[3]
        report.check(inside, "macro %s lies inside the die" % macro["name"])
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            report.check(not overlaps(component_box(first, sizes), component_box(second, sizes)),
                         "macros %s and %s do not overlap" % (first["name"], second["name"]))
    return macros


def check_layers(report, design, settings, level):
    top = TOP_LAYER[level]
    configured = settings["routing_layers"].split("-")[-1]
    report.check(configured == top, "%s routes signals up to %s (settings: %s)" % (level, top, configured))
    high = [w for w in design["wires"] if not w["special"] and layer_above(w["layer"], top)]
    report.check(not high, "%s has no signal wire above %s (%d found)" % (level, top, len(high)))
    high_pins = [p for p in design["pins"] if p["use"] == "SIGNAL" and p["layer"] and layer_above(p["layer"], top)]
    report.check(not high_pins, "%s has no signal pin above %s (%d found)" % (level, top, len(high_pins)))
    if level == "rneq_slice":
        grid = [w for w in design["wires"] if w["special"] and layer_above(w["layer"], "M6")]
        report.check(not grid, "slice grid stays at or below M6 (%d shapes above)" % len(grid))


def check_scan(report, design, settings):
    excluded = tcl_list(settings, settings.get("scan_exclude", ""))
    plain = []
    spares = 0
    for component in design["components"]:
        if SPARE_FLOPS.match(component["name"]):
            spares += 1
            continue
        if PLAIN_FLOPS.match(component["master"]):
            if not any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), component["name"])
                       for pattern in excluded):
                plain.append(component["name"])
    scan = [c for c in design["components"] if c["master"].startswith("SDF")]
    report.check(len(scan) > 0 and not plain,
                 "%d scan flops, %d plain flops left outside the exclusions, %d spare flops left out by name%s"
                 % (len(scan), len(plain), spares, (": " + " ".join(plain[:5])) if plain else ""))


def check_threshold_mix(report, design, level):
    flavours = {"R": 0, "L": 0, "SL": 0}
    for component in design["components"]:
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", component["master"])
        if match:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    share = 100.0 * flavours["SL"] / cells if cells else 100.0
    report.check(cells > 0 and share <= SLVT_LIMIT,
                 "%s SLVT cells %d of %d (%.1f%%), at most %.0f%%" % (level, flavours["SL"], cells, share, SLVT_LIMIT))


def check_slice(report, design, settings, sizes, final=False):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check(on_grid(width, GRID_X) and on_grid(height, GRID_Y),
                 "slice outline %.3f x %.3f um lies on the %.3f x %.2f um grid" % (width, height, GRID_X, GRID_Y))
    core = (die[0] + float(settings["core_margin(left)"]), die[1] + float(settings["core_margin(bottom)"]),
            die[2] - float(settings["core_margin(right)"]), die[3] - float(settings["core_margin(top)"]))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    missing = sorted({c["master"] for c in design["components"] if c["master"] not in sizes})
    report.check(not missing, "every master has a LEF size%s" % ((": " + " ".join(missing[:5])) if missing else ""))
    used = sum(sizes[c["master"]][0] * sizes[c["master"]][1]
               for c in design["components"] if c["master"] in sizes)
    utilization = 100.0 * used / core_area
    # The starting utilization is a placement figure; fill takes a final
    # layout to nearly 100%.
    if final:
        report.note("slice utilization %.1f%% of a final layout, fill included, not judged" % utilization)
    else:
        report.check(abs(utilization - SLICE_UTILIZATION) <= SLICE_UTILIZATION_TOLERANCE,
                     "slice utilization %.1f%% within %.0f +- %.0f points (cells, taps and memories over %.0f um2 of core)"
                     % (utilization, SLICE_UTILIZATION, SLICE_UTILIZATION_TOLERANCE, core_area))
    signal_pins = [p for p in design["pins"] if p["use"] == "SIGNAL"]
    report.check(len(signal_pins) > 0, "slice has %d signal pins" % len(signal_pins))
    for pin in signal_pins:
        good = pin["x"] is not None and pin_side(pin, die) == ["S"] and pin["layer"] in SLICE_PIN_LAYERS
        if not good:
            report.check(False, "slice pin %s on the south edge on M3 or M5 (%s, %s)"
                         % (pin["name"], pin["layer"], pin_side(pin, die) if pin["x"] is not None else "unplaced"))
    report.check(all(p["x"] is not None and pin_side(p, die) == ["S"] and p["layer"] in SLICE_PIN_LAYERS
                     for p in signal_pins), "every slice pin is on the south edge on M3 or M5")


def check_top(report, design, settings, sizes, macros):
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    report.check(abs(width - 2.0 * height) <= GRID_X,
                 "top outline %.3f x %.3f um is 2:1 within one grid step" % (width, height))

    keepout = (die[0], die[3] - KEEPOUT_SIZE, die[0] + KEEPOUT_SIZE, die[3])
    cells = [c["name"] for c in design["components"]
             if c["placed"] and c["master"] in sizes and overlaps(component_box(c, sizes), keepout)]
    report.check(not cells, "no cell in the keep-out (%d found%s)"
                 % (len(cells), (": " + " ".join(cells[:5])) if cells else ""))
    pins = [p["name"] for p in design["pins"] if p["x"] is not None and p["shape"] and overlaps(pin_box(p), keepout)]
    report.check(not pins, "no pin in the keep-out (%d found)" % len(pins))
    wires = [w for w in design["wires"] if w["points"] and overlaps(wire_box(w), keepout)]
    report.check(not wires, "no wire or grid shape in the keep-out on any layer (%d found%s)"
                 % (len(wires), (", first %s on %s" % (wires[0]["net"], wires[0]["layer"])) if wires else ""))
    placement = [b for b in design["blockages"] if b["kind"] == "placement" and b["rect"] == keepout]
    report.check(bool(placement), "keep-out holds a placement blockage")
    layers = {b["layer"] for b in design["blockages"] if b["kind"] == "routing" and b["rect"] == keepout}
    report.check(set(LAYER_ORDER[:9]) <= layers,
                 "keep-out holds a routing blockage on M1 to M9 (missing %s)"
                 % " ".join(sorted(set(LAYER_ORDER[:9]) - layers)))

    slices = sorted([m for m in macros if m["master"] == "rneq_slice"], key=lambda m: m["x"])
    report.check(len(slices) == 4, "top holds four slices (%d found)" % len(slices))
    for item in slices:
        report.check(item["orient"] == "N", "slice %s is R0 (%s)" % (item["name"], item["orient"]))
        report.check(on_grid(item["x"], GRID_X) and on_grid(item["y"], GRID_Y),
                     "slice %s origin (%.3f, %.3f) lies on the %.3f x %.2f um grid"
                     % (item["name"], item["x"], item["y"], GRID_X, GRID_Y))
        report.check(not overlaps(component_box(item, sizes), keepout), "slice %s clears the keep-out" % item["name"])
    for left, right in zip(slices, slices[1:]):
        gap = right["x"] - component_box(left, sizes)[2]
        report.check(0.0 <= gap <= CHANNEL_MAX + 1e-6,
                     "channel %s to %s is %.3f um, at most %.0f" % (left["name"], right["name"], gap, CHANNEL_MAX))

    signal_pins = [p for p in design["pins"] if p["use"] == "SIGNAL"]
    wrong = []
    for pin in signal_pins:
        expected = None
        for side, patterns in TOP_PIN_SIDES:
            if any(re.fullmatch(pattern.replace("*", ".*"), re.sub(r"\[\d+\]$", "", pin["name"]))
                   or re.fullmatch(pattern.replace("*", ".*"), pin["name"]) for pattern in patterns):
                expected = side
                break
        if expected is None or pin["x"] is None or pin_side(pin, die) != [expected]:
            wrong.append("%s(%s)" % (pin["name"], expected))
            continue
        if expected == "W" and pin_box(pin)[3] > keepout[1] + 1e-6:
            wrong.append("%s(above the keep-out)" % pin["name"])
    report.check(len(signal_pins) > 0 and not wrong,
                 "%d top pins on their edges%s" % (len(signal_pins),
                                                  (", wrong: " + " ".join(wrong[:8])) if wrong else ""))


def on_track(design, layer, axis, position):
    units = round(position * design["scale"])
    for start, count, step in design["tracks"].get((layer, axis), []):
        if start <= units <= start + (count - 1) * step and (units - start) % step == 0:
            return True
    return False


def check_pin_order(report, design, settings, settings_path):
    path, groups = read_pin_order(settings, settings_path)
    die = design["die"]
    pins = {p["name"]: p for p in design["pins"] if p["use"] == "SIGNAL"}
    listed = set()
    for group in groups:
        edge = group["edge"]
        axis = "Y" if edge in ("left", "right") else "X"
        label = "%s line %d (%s, %s)" % (os.path.basename(path), group["line"], edge, group["ports"][0])
        missing = [name for name in group["ports"] if name not in pins or pins[name]["x"] is None]
        report.check(not missing, "%s: %d ports placed%s" % (label, len(group["ports"]) - len(missing),
                     (", missing " + " ".join(missing[:5])) if missing else ""))
        listed.update(group["ports"])
        placed = [pins[name] for name in group["ports"] if name not in missing]
        faults = []
        positions = []
        for index, pin in enumerate(placed):
            box = pin_box(pin)
            along = (box[1] + box[3]) / 2.0 if axis == "Y" else (box[0] + box[2]) / 2.0
            positions.append(along)
            if pin_side(pin, die) != [EDGE_SIDES[edge]]:
                faults.append("%s off the %s edge" % (pin["name"], edge))
            if pin["layer"] not in group["layers"]:
                faults.append("%s on %s, not %s" % (pin["name"], pin["layer"], " or ".join(group["layers"])))
            if not on_track(design, pin["layer"], axis, along):
                faults.append("%s at %.3f off the %s tracks" % (pin["name"], along, pin["layer"]))
            low, high = sorted((group["from"], group["to"]))
            if not low - PIN_SPAN_TOLERANCE <= along <= high + PIN_SPAN_TOLERANCE:
                faults.append("%s at %.3f outside %.3f to %.3f" % (pin["name"], along, low, high))
        report.check(not faults, "%s: edge, layer, tracks and span%s"
                     % (label, (": " + "; ".join(faults[:4])) if faults else ""))
        sign = 1.0 if group["to"] >= group["from"] else -1.0
        swapped = ["%s before %s" % (second["name"], first["name"])
                   for first, second, a, b in zip(placed, placed[1:], positions, positions[1:])
                   if sign * (b - a) <= 0.0]
        report.check(not swapped, "%s: %d ports in order%s" % (label, len(placed),
                     (", out of order: " + "; ".join(swapped[:4])) if swapped else ""))
    stray = sorted(set(pins) - listed)
    report.check(not stray, "every signal pin is in %s%s" % (os.path.basename(path),
                 (", not listed: " + " ".join(stray[:5])) if stray else ""))

    # Straps that reach within a few um of an edge must leave the pins of
    # their layer one track clear.
    grid = [w for w in design["wires"] if w["special"] and w["points"] and not w["via"]
            and w["width"] >= GRID_STRAP_WIDTH]
    clashes = []
    for name in listed & set(pins):
        pin = pins[name]
        if pin["x"] is None or not pin["shape"]:
            continue
        box = pin_box(pin)
        vertical = pin_side(pin, die) in (["S"], ["N"])
        pitch = 0.048
        reach = (box[0] - pitch, box[1] - GRID_NEAR_EDGE, box[2] + pitch, box[3] + GRID_NEAR_EDGE) if vertical \
            else (box[0] - GRID_NEAR_EDGE, box[1] - pitch, box[2] + GRID_NEAR_EDGE, box[3] + pitch)
        for wire in grid:
            if wire["layer"] == pin["layer"] and overlaps(wire_box(wire), reach):
                clashes.append("%s and %s on %s" % (name, wire["net"], pin["layer"]))
                break
    report.check(not clashes, "pins stand clear of the grid's straps (%d too close%s)"
                 % (len(clashes), (": " + "; ".join(clashes[:3])) if clashes else ""))


# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

def component_centre(component, sizes):
    box = component_box(component, sizes)
    return (box[0] + box[2]) / 2.0, (box[1] + box[3]) / 2.0


def listing(items, limit=4):
    if not items:
        return ""
    more = " and %d more" % (len(items) - limit) if len(items) > limit else ""
    return ": " + "; ".join(items[:limit]) + more


def read_spare_plan(report, settings, settings_path):
    kit_path = os.path.join(os.path.dirname(os.path.abspath(settings_path)), "kit.tcl")

    # kit.tcl builds its file names from PLATFORM_DIR, which none of the
    # values read here needs, so an empty one lets the check run outside make.
    os.environ.setdefault("PLATFORM_DIR", "")
    interp = tkinter.Tcl()
    try:
        interp.eval("source {%s}" % kit_path)
        cells = interp.splitlist(interp.eval("set spare_cells"))
        reach = float(interp.eval("set spare_reach"))
        tie_high = interp.splitlist(interp.eval("set tie_high"))[0]
        tie_low = interp.splitlist(interp.eval("set tie_low"))[0]
        tap = interp.eval("set tap_cell")
        row_height = float(interp.eval("set row_height"))
    except (tkinter.TclError, ValueError, IndexError) as error:
        report.check(False, "spare settings read from %s (%s)" % (kit_path, error))
        return None
    if not cells or len(cells) % 3:
        report.check(False, "spare_cells of %s holds kind, cell and count triples" % kit_path)
        return None
    kinds = []
    for index in range(0, len(cells), 3):
        kind, master, count = cells[index:index + 3]
        if not count.isdigit() or int(count) < 1:
            report.check(False, "spare_cells of %s: count %r of %s" % (kit_path, count, kind))
            return None
        kinds.append((kind, master, int(count)))

    if "spare_sites" not in settings:
        report.check(False, "%s sets spare_sites" % settings_path)
        return None
    try:
        numbers = [float(word) for word in tcl_list(settings, settings["spare_sites"])]
    except ValueError as error:
        report.check(False, "spare_sites of %s holds numbers (%s)" % (settings_path, error))
        return None
    if not numbers or len(numbers) % 2:
        report.check(False, "spare_sites of %s holds x y pairs (%d values)" % (settings_path, len(numbers)))
        return None

    groups = []
    for index in range(len(numbers) // 2):
        tag = "spare_g%02d" % index
        members = {}
        for kind, master, count in kinds:
            for number in range(count):
                members["%s_%s_%d" % (tag, kind, number)] = (kind, master)
        members[tag + "_tiehi"] = ("tiehi", tie_high)
        members[tag + "_tielo"] = ("tielo", tie_low)
        groups.append({"index": index, "site": (numbers[2 * index], numbers[2 * index + 1]),
                       "cells": members, "high": tag + "_high", "low": tag + "_low"})
    report.note("spare plan: %d groups of %d gates and two ties, reach %.1f um"
                % (len(groups), sum(count for _, _, count in kinds), reach))
    return {"kinds": kinds, "reach": reach, "tap": tap, "row_height": row_height, "groups": groups}


def check_spare_groups(report, design, plan, sizes):
    components = {c["name"].replace("\\", ""): c for c in design["components"]}
    planned = set()
    for group in plan["groups"]:
        faults = []
        farthest = 0.0
        found = 0
        for name, (_, master) in sorted(group["cells"].items()):
            planned.add(name)
            cell = components.get(name)
            if cell is None:
                faults.append("%s missing" % name)
                continue
            found += 1
            if cell["master"] != master:
                faults.append("%s is %s, not %s" % (name, cell["master"], master))
                continue
            if not cell["placed"] or master not in sizes:
                faults.append("%s unplaced or without a LEF size" % name)
                continue
            x, y = component_centre(cell, sizes)
            distance = math.hypot(x - group["site"][0], y - group["site"][1])
            farthest = max(farthest, distance)
            if distance > SPARE_SITE_DISTANCE:
                faults.append("%s %.1f um away" % (name, distance))
        spread = "the farthest %.1f um from the site" % farthest if found else "none placed"
        report.check(not faults, "spare group %02d at (%.1f, %.1f): %d of %d cells, %s (at most %.0f)%s"
                     % (group["index"], group["site"][0], group["site"][1], found, len(group["cells"]), spread,
                        SPARE_SITE_DISTANCE, listing(faults)))
    stray = sorted(name for name in components if name.startswith(SPARE_PREFIX) and name not in planned)
    report.check(not stray, "no spare cell outside the %d planned groups (%d found%s)"
                 % (len(plan["groups"]), len(stray), listing(stray)))


def check_spare_nets(report, design, plan, pins, pin_net):
    nets = design["nets"]
    components = {c["name"].replace("\\", "") for c in design["components"]}
    for group in plan["groups"]:
        faults = []
        for name, (role, master) in sorted(group["cells"].items()):
            if name not in components:
                faults.append("%s absent" % name)
                continue
            if master not in pins:
                faults.append("%s has no LEF pins" % master)
                continue
            for pin, direction in sorted(pins[master].items()):
                if direction == "OUTPUT":
                    expected = {"tiehi": group["high"], "tielo": group["low"]}.get(role)
                elif direction == "INPUT":
                    expected = group["high"] if pin in SPARE_HIGH_PINS else group["low"]
                else:
                    faults.append("%s/%s has direction %s" % (master, pin, direction))
                    continue
                net = pin_net.get((name, pin))
                if net != expected and expected is None:
                    faults.append("%s/%s on %s, not open" % (name, pin, net))
                elif net != expected:
                    faults.append("%s/%s on %s, not %s" % (name, pin, net or "no net", expected))
        terminals = 0
        for net in (group["high"], group["low"]):
            if net not in nets:
                faults.append("net %s missing" % net)
                continue
            terminals += len(nets[net])
            outside = ["%s/%s" % terminal for terminal in nets[net] if terminal[0] not in group["cells"]]
            if outside:
                faults.append("%s reaches %s" % (net, " ".join(outside[:3])))
        report.check(not faults, "spare group %02d: inputs on its tie nets alone, outputs open, %d pins on %s "
                     "and %s, none of another cell%s" % (group["index"], terminals, group["high"], group["low"],
                                                        listing(faults)))
    planned = {group[side] for group in plan["groups"] for side in ("high", "low")}
    stray = sorted(net for net in nets if net.startswith(SPARE_PREFIX) and net not in planned)
    report.check(not stray, "no spare net outside the planned groups (%d found%s)" % (len(stray), listing(stray)))


def check_spare_reach(report, design, plan, sizes):
    if design["unparsed_rows"]:
        report.check(False, "every ROW is a horizontal row the check reads (%d not read%s)"
                     % (len(design["unparsed_rows"]), listing(design["unparsed_rows"], 1)))
        return
    xs = []
    ys = []
    for row in design["rows"]:
        steps = max(1, math.ceil(row["length"] / ROW_SAMPLE_STEP))
        along = numpy.linspace(row["x"], row["x"] + row["length"], steps + 1)
        xs.append(along)
        ys.append(numpy.full(along.shape, row["y"] + plan["row_height"] / 2.0))
    if not xs:
        report.check(False, "DEF holds rows to measure the spare reach on")
        return
    x = numpy.concatenate(xs)
    y = numpy.concatenate(ys)
    keep = numpy.ones(x.shape, dtype=bool)
    for x0, y0, x1, y1 in [b["rect"] for b in design["blockages"] if b["kind"] == "placement"]:
        keep &= ~((x >= x0) & (x <= x1) & (y >= y0) & (y <= y1))
    report.check(bool(keep.any()), "spare reach sampled on %d rows: %d points at most %.1f um apart, "
                 "%d in placement blockages left out" % (len(xs), int(keep.sum()), ROW_SAMPLE_STEP,
                                                         int((~keep).sum())))
    x = x[keep]
    y = y[keep]
    if not x.size:
        return

    components = {c["name"].replace("\\", ""): c for c in design["components"]}
    for kind, master, _ in plan["kinds"]:
        centres = [component_centre(components[name], sizes)
                   for group in plan["groups"] for name, (role, _) in group["cells"].items()
                   if role == kind and name in components and components[name]["placed"]
                   and components[name]["master"] in sizes]
        if not centres:
            report.check(False, "spare reach of %s: no %s placed" % (kind, master))
            continue
        nearest = numpy.full(x.shape, numpy.inf)
        for cx, cy in centres:
            numpy.minimum(nearest, (x - cx) ** 2 + (y - cy) ** 2, out=nearest)
        worst = int(numpy.argmax(nearest))
        distance = math.sqrt(nearest[worst])
        report.check(distance <= plan["reach"], "spare reach of %s: %d cells, farthest row point (%.1f, %.2f) "
                     "%.1f um from the nearest, at most %.1f" % (kind, len(centres), x[worst], y[worst],
                                                               distance, plan["reach"]))


def check_spare_share(report, design, plan, sizes, settings):
    if "fill_cells" not in settings:
        report.check(False, "settings give fill_cells to tell fillers and decaps from placed cells")
        return
    physical = tcl_list(settings, settings["fill_cells"]) + [plan["tap"]]
    gates = {name for group in plan["groups"] for name, (role, _) in group["cells"].items()
             if role not in ("tiehi", "tielo")}
    spares = {name for group in plan["groups"] for name in group["cells"]}
    counts = {"spare": 0, "gate": 0, "placed": 0}
    areas = {"spare": 0.0, "gate": 0.0, "placed": 0.0}
    missing = set()
    for component in design["components"]:
        master = component["master"]
        if not STANDARD_CELL.search(master) or any(fnmatch.fnmatchcase(master, p) for p in physical):
            continue
        if master not in sizes:
            missing.add(master)
            continue
        area = sizes[master][0] * sizes[master][1]
        name = component["name"].replace("\\", "")
        kinds = ["spare", "gate"] if name in gates else ["spare"] if name in spares else ["placed"]
        for kind in kinds:
            counts[kind] += 1
            areas[kind] += area
    if missing or not counts["placed"]:
        report.check(False, "placed cells with LEF sizes to weigh spares against (%d cells, no size for %s)"
                     % (counts["placed"], " ".join(sorted(missing)[:5])))
        return
    count_share = 100.0 * counts["spare"] / counts["placed"]
    area_share = 100.0 * areas["spare"] / areas["placed"]
    report.check(count_share >= SPARE_COUNT_MIN,
                 "spare cells %d (gates and ties) against %d placed cells: %.2f%%, at least %.0f%%"
                 % (counts["spare"], counts["placed"], count_share, SPARE_COUNT_MIN))
    report.check(area_share <= SPARE_AREA_MAX,
                 "spare cell area %.2f um2 against %.2f um2 of placed cells: %.2f%%, at most %.0f%%"
                 % (areas["spare"], areas["placed"], area_share, SPARE_AREA_MAX))
    report.note("spare gates alone: %d cells (%.2f%%), %.2f um2 (%.2f%%)"
                % (counts["gate"], 100.0 * counts["gate"] / counts["placed"], areas["gate"],
                   100.0 * areas["gate"] / areas["placed"]))


def check_revision(report, design, sizes, pin_net):
    components = {c["name"].replace("\\", ""): c for c in design["components"]}
    nets = design["nets"] or {}
    planned = set()
    bits = ""
    for bit in range(REVISION_BITS):
        faults = []
        centres = {}
        drivers = []
        for side in ("high", "low"):
            name = "u_revision.g_bit[%d].u_%s" % (bit, side)
            planned.add(name)
            pattern, pin = REVISION_CELLS[side]
            cell = components.get(name)
            if cell is None:
                faults.append("%s missing" % name)
                continue
            if not re.match(pattern, cell["master"]) or not cell["placed"] or cell["master"] not in sizes:
                faults.append("%s is an unplaced or unknown %s" % (name, cell["master"]))
                continue
            centres[side] = component_centre(cell, sizes)
            net = pin_net.get((name, pin))
            if net and len(nets.get(net, [])) > 1:
                drivers.append(side)
        gap = "not measured"
        if len(centres) == 2:
            distance = math.dist(centres["high"], centres["low"])
            gap = "%.2f um apart" % distance
            if distance > REVISION_PAIR_DISTANCE:
                faults.append("pair %s" % gap)
        if len(drivers) != 1:
            faults.append("%d of the pair drive a net" % len(drivers))
        value = {("high",): "1", ("low",): "0"}.get(tuple(drivers), "?")
        bits = value + bits
        driver = "u_%s drives" % drivers[0] if len(drivers) == 1 else "%d cells drive" % len(drivers)
        report.check(not faults, "revision bit %d: pair %s (at most %.0f), %s, reads %s%s"
                     % (bit, gap, REVISION_PAIR_DISTANCE, driver, value, listing(faults)))
    stray = sorted(name for name in components if name.startswith("u_revision.") and name not in planned)
    report.check(not stray, "no revision cell outside the %d pairs (%d found%s)"
                 % (REVISION_BITS, len(stray), listing(stray)))
    report.check("?" not in bits, "revision %s (bits %d..0 = %s)"
                 % (int(bits, 2) if "?" not in bits else "unknown", REVISION_BITS - 1, bits))


def check_spares(report, design, settings, settings_path, sizes, pins, level):
    pin_net = {}
    if design["nets"] is None:
        report.check(False, "DEF has a NETS section for the spare and revision connections")
    else:
        report.check(len(design["nets"]) == design["nets_declared"], "NETS declares %d nets, %d read"
                     % (design["nets_declared"], len(design["nets"])))
        for net, terminals in design["nets"].items():
            for terminal in terminals:
                pin_net[terminal] = net

    plan = read_spare_plan(report, settings, settings_path)
    if plan:
        check_spare_groups(report, design, plan, sizes)
        if design["nets"] is not None:
            check_spare_nets(report, design, plan, pins, pin_net)
        check_spare_reach(report, design, plan, sizes)
        check_spare_share(report, design, plan, sizes, settings)
    if level == "rneq_top":
        check_revision(report, design, sizes, pin_net)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=sorted(TOP_LAYER))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--final", action="store_true", help="the DEF is a final layout, fill included")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    sizes = read_lef_sizes(arguments.lef)
    pins = read_lef_pins(arguments.lef)
    design = read_def(arguments.def_file)
    report = Report()
    report.check(bool(design["components"]), "%s DEF holds %d components" % (arguments.level, len(design["components"])))
    macros = check_macros(report, design, sizes, arguments.level)
    check_layers(report, design, settings, arguments.level)
    check_scan(report, design, settings)
    check_threshold_mix(report, design, arguments.level)
    if arguments.level == "rneq_slice":
        check_slice(report, design, settings, sizes, arguments.final)
    else:
        check_top(report, design, settings, sizes, macros)
    check_pin_order(report, design, settings, arguments.settings)
    check_spares(report, design, settings, arguments.settings, sizes, pins, arguments.level)

    if report.failures:
        print("%s: %d checks failed" % (arguments.level, len(report.failures)))
        return 1
    print("%s: all checks passed" % arguments.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
