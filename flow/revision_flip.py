#!/usr/bin/env python3
# ============================================================================
# revision_flip.py: flip one revision bit by moving its V1 via
# ============================================================================

"""Copy a routed top DEF with one revision bit flipped in the metal layers.

The bit's net leaves the used tie cell of its pair for the other one: the
V1 via on the used cell's M1 pin moves onto the other cell's pin along the
M2 track that it already stands on, with a short M2 segment between the two
places. The open net of the other cell moves to the used one, so the pair
stays wired for a later change. Nothing else in the DEF changes.
"""

import argparse
import re
import sys

PAIR = r"u_revision\.g_bit\\\[%d\\\]\.u_%s"
PIN = {"low": "L", "high": "H"}

PIN_MARGIN = 18
WIDTH = {"M2": 18, "M3": 18}
PAD = {"M2": (27, 9), "M3": (9, 27)}
# Clearance to other nets along and across each layer's tracks
CLEARANCE = {"M2": (45, 18), "M3": (18, 45)}


def tracks_of(lines, axis, layer):
    tracks = []
    for line in lines:
        match = re.match(r"TRACKS %s (\d+) DO (\d+) STEP (\d+) LAYER %s ;" % (axis, layer), line)
        if match:
            first, count, step = (int(value) for value in match.groups())
            tracks += [first + k * step for k in range(count)]
    if not tracks:
        fail("no %s tracks on %s in the DEF" % (axis, layer))
    return sorted(set(tracks))


def segment(xa, ya, xb, yb, layer):
    half = WIDTH[layer] // 2
    return (min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half)


def pad(x, y, layer):
    half_x, half_y = PAD[layer]
    return (x - half_x, y - half_y, x + half_x, y + half_y)


def other_shapes(lines, blocks, own):
    """M2 and M3 shapes of every other net, with via pads, from the DEF."""
    shapes = {"M2": [], "M3": []}
    for block in blocks:
        if block == own:
            continue
        layer = None
        last = None
        text = " ".join(lines[block[0]:block[1] + 1])
        for token in re.finditer(r"(?:ROUTED|NEW) (M\d) ([^N;+]*)", text):
            layer, body = token.group(1), token.group(2)
            points = []
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", body):
                last_x = points[-1][0] if points else None
                last_y = points[-1][1] if points else None
                points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
            if not points:
                continue
            if layer in shapes and len(points) == 2:
                shapes[layer].append(segment(*points[0], *points[1], layer))
            via = re.search(r"\) (VIA(\d)(\d))", body)
            if via:
                x, y = points[-1]
                for metal in ("M%s" % via.group(2), "M%s" % via.group(3)):
                    if metal in shapes:
                        shapes[metal].append(pad(x, y, metal))
            rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", body)
            if rect and layer in shapes:
                x, y = points[0]
                a, b, c, d = (int(value) for value in rect.groups())
                shapes[layer].append((x + a, y + b, x + c, y + d))
    return shapes


def free_of(shapes, pieces):
    for layer, (x0, y0, x1, y1) in pieces:
        along_x, along_y = CLEARANCE[layer]
        for a0, b0, a1, b1 in shapes[layer]:
            if a0 < x1 + along_x and x0 - along_x < a1 and b0 < y1 + along_y and y0 - along_y < b1:
                return False
    return True


def fail(message):
    sys.exit("revision_flip: " + message)


def read_pin_rects(lef_files, masters):
    rects = {}
    for path in lef_files:
        macro = pin = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
            elif macro in masters and words[0] == "PIN":
                pin = words[1]
            elif macro in masters and words[0] == "LAYER":
                layer = words[1]
            elif macro in masters and words[0] == "RECT" and layer == "M1" and pin == masters[macro]:
                rects.setdefault(macro, []).append([float(value) for value in words[1:5]])
            elif macro in masters and words[0] == "SIZE":
                rects.setdefault(macro + ":size", [[float(words[1]), float(words[3])]])
    return rects


def place_rect(rect, x, y, orient, size, dbu):
    width, height = size
    x0, y0, x1, y1 = rect
    boxes = {
        "N":  (x0, y0, x1, y1),
        "FS": (x0, height - y1, x1, height - y0),
        "S":  (width - x1, height - y1, width - x0, height - y0),
        "FN": (width - x1, y0, width - x0, y1),
    }
    if orient not in boxes:
        fail("orientation %s not handled" % orient)
    box = boxes[orient]
    return (x + round(box[0] * dbu), y + round(box[1] * dbu),
            x + round(box[2] * dbu), y + round(box[3] * dbu))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--bit", type=int, required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--nets", required=True, help="file that gets the names of the changed nets")
    args = parser.parse_args()

    lines = open(args.def_file).read().split("\n")
    dbu = None
    for line in lines:
        match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
        if match:
            dbu = int(match.group(1))
            break
    if dbu is None:
        fail("no UNITS line")

    # Both cells of the pair
    cells = {}
    for line in lines:
        for side in ("low", "high"):
            match = re.match(r"\s*- (%s) (\S+) \+ (?:PLACED|FIXED) \( (\d+) (\d+) \) (\S+)"
                             % (PAIR % (args.bit, side)), line)
            if match:
                cells[side] = {"name": match.group(1), "master": match.group(2),
                               "x": int(match.group(3)), "y": int(match.group(4)),
                               "orient": match.group(5)}
    if set(cells) != {"low", "high"}:
        fail("bit %d has no placed tie-cell pair" % args.bit)
    masters = {cells[side]["master"]: PIN[side] for side in cells}
    rects = read_pin_rects(args.lef, masters)
    for side, cell in cells.items():
        master = cell["master"]
        if master not in rects or master + ":size" not in rects:
            fail("no M1 pin shapes for %s in the LEF files" % master)
        size = rects[master + ":size"][0]
        cell["rects"] = [place_rect(rect, cell["x"], cell["y"], cell["orient"], size, dbu)
                         for rect in rects[master]]

    # Nets on the two output pins
    try:
        first = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
        last = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    except StopIteration:
        fail("no NETS section")
    blocks = []
    index = first + 1
    while index < last:
        if re.match(r"\s*- \S+", lines[index]):
            end = index
            while not lines[end].rstrip().endswith(";"):
                end += 1
            blocks.append((index, end))
            index = end + 1
        else:
            index += 1

    def connections(block):
        text = " ".join(lines[block[0]:block[1] + 1])
        return text.split("+")[0]

    nets = {}
    for block in blocks:
        for side, cell in cells.items():
            if "( %s %s )" % (cell["name"], PIN[side]) in connections(block):
                nets[side] = block
    if set(nets) != {"low", "high"}:
        fail("bit %d: both cells of the pair must have a net" % args.bit)

    def pin_count(block):
        return len(re.findall(r"\( \S+ \S+ \)", connections(block)))

    used = [side for side in nets if pin_count(nets[side]) > 1]
    if len(used) != 1:
        fail("bit %d must drive its loads from exactly one cell of its pair" % args.bit)
    used = used[0]
    free = "high" if used == "low" else "low"

    # The via on the used pin
    start, end = nets[used]
    via_line = None
    for index in range(start, end + 1):
        match = re.search(r"NEW M1 \( (\d+) (\d+) \) VIA12", lines[index])
        if not match:
            continue
        x, y = int(match.group(1)), int(match.group(2))
        if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in cells[used]["rects"]):
            if via_line is not None:
                fail("two V1 vias on the used pin")
            via_line, via_x, via_y = index, x, y
    if via_line is None:
        fail("no V1 via on the pin of %s" % cells[used]["name"])

    # The new place is the other pin's upright bar. The via keeps its M2
    # track where the bar crosses it. Elsewhere the connection takes the
    # nearest track that the bar crosses, through a short M3 riser on a
    # free M3 track, because M2 and M3 run only along their tracks.
    bars = [rect for rect in cells[free]["rects"] if rect[3] - rect[1] > rect[2] - rect[0]]
    if not bars:
        fail("the pin of %s has no upright bar" % cells[free]["name"])
    x0, y0, x1, y1 = min(bars, key=lambda rect: abs((rect[0] + rect[2]) // 2 - via_x))
    new_x = (x0 + x1) // 2
    rows = tracks_of(lines, "Y", "M2")
    columns = tracks_of(lines, "X", "M3")
    inside = sorted((y for y in rows if y0 + PIN_MARGIN <= y <= y1 - PIN_MARGIN),
                    key=lambda y: abs(y - via_y))
    if not inside:
        fail("no M2 track crosses the pin of %s" % cells[free]["name"])
    shapes = other_shapes(lines, blocks, nets[used])

    # The M2 that already runs along the old via's track
    def reach_towards(target):
        reach = via_x
        for index in range(start, end + 1):
            match = re.search(r"M2 \( (\d+) (\d+) \) \( (\d+) \* \)", lines[index])
            if not match or int(match.group(2)) != via_y:
                continue
            low, high = sorted((int(match.group(1)), int(match.group(3))))
            if low <= via_x <= high:
                reach = max(reach, high) if target > via_x else min(reach, low)
        return reach

    # Where the old via ends its M2 with nothing above it, the new path must
    # leave from that end outwards, or the piece beyond would dangle.
    extent = [via_x, via_x]
    stacked = False
    for index in range(start, end + 1):
        match = re.search(r"M2 \( (\d+) (\d+) \) \( (\d+) \* \)", lines[index])
        if match and int(match.group(2)) == via_y:
            low, high = sorted((int(match.group(1)), int(match.group(3))))
            if low <= via_x <= high:
                extent = [min(extent[0], low), max(extent[1], high)]
        if re.search(r"M2 \( %d %d \) VIA23" % (via_x, via_y), lines[index]):
            stacked = True
    inner = extent[1] if via_x == extent[0] else extent[0]

    def leaves_no_stub(x):
        if stacked or extent[0] < via_x < extent[1] or inner == via_x:
            return True
        return (x - via_x) * (via_x - inner) >= 0

    plan = None
    for track in inside:
        if track == via_y:
            if not leaves_no_stub(new_x):
                continue
            reach = reach_towards(new_x)
            pieces = [("M2", pad(new_x, via_y, "M2"))]
            if (new_x - reach) * (new_x - via_x) > 0:
                pieces.append(("M2", segment(reach, via_y, new_x, via_y, "M2")))
            if free_of(shapes, pieces):
                plan = (track, None, reach)
                break
            continue
        span = sorted((via_x, new_x))
        for column in sorted((x for x in columns if span[0] - 72 <= x <= span[1] + 72),
                             key=lambda x: abs(x - via_x)):
            if not leaves_no_stub(column):
                continue
            reach = reach_towards(column)
            pieces = [("M2", pad(column, via_y, "M2")), ("M3", pad(column, via_y, "M3")),
                      ("M3", segment(column, via_y, column, track, "M3")),
                      ("M3", pad(column, track, "M3")), ("M2", pad(column, track, "M2")),
                      ("M2", segment(column, track, new_x, track, "M2")), ("M2", pad(new_x, track, "M2"))]
            if (column - reach) * (column - via_x) > 0:
                pieces.append(("M2", segment(reach, via_y, column, via_y, "M2")))
            if free_of(shapes, pieces):
                plan = (track, column, reach)
                break
        if plan:
            break
    if plan is None:
        fail("no free path from the old via to the pin of %s" % cells[free]["name"])
    new_y, column, reach = plan

    # Edit: connections swapped, via moved, the new path added
    ending = " ;" if lines[via_line].rstrip().endswith(";") else ""
    indent = re.match(r"\s*", lines[via_line]).group(0)
    path = []
    if column is None:
        if (new_x - reach) * (new_x - via_x) > 0:
            path.append("M2 ( %d %d ) ( %d * )" % (reach, via_y, new_x))
        added = abs(new_x - reach) if (new_x - reach) * (new_x - via_x) > 0 else 0
    else:
        if (column - reach) * (column - via_x) > 0:
            path.append("M2 ( %d %d ) ( %d * )" % (reach, via_y, column))
        path.append("M2 ( %d %d ) VIA23" % (column, via_y))
        path.append("M3 ( %d %d ) ( * %d )" % (column, via_y, new_y))
        path.append("M2 ( %d %d ) VIA23" % (column, new_y))
        path.append("M2 ( %d %d ) ( %d * )" % (column, new_y, new_x))
        added = (abs(column - reach) if (column - reach) * (column - via_x) > 0 else 0) \
            + abs(new_y - via_y) + abs(new_x - column)
    path.append("M1 ( %d %d ) VIA12" % (new_x, new_y))
    lines[via_line] = "\n".join(indent + "NEW " + piece for piece in path) + ending
    used_token = "( %s %s )" % (cells[used]["name"], PIN[used])
    free_token = "( %s %s )" % (cells[free]["name"], PIN[free])
    for side, old_token, new_token in ((used, used_token, free_token), (free, free_token, used_token)):
        start, end = nets[side]
        hits = [i for i in range(start, end + 1) if old_token in lines[i]]
        if len(hits) != 1:
            fail("pin %s found %d times in its net" % (old_token, len(hits)))
        lines[hits[0]] = lines[hits[0]].replace(old_token, new_token)

    with open(args.out, "w") as out:
        out.write("\n".join(lines))
    net_name = lines[nets[used][0]].split()[1]
    with open(args.nets, "w") as out:
        out.write(net_name + "\n")
    print("revision_flip: bit %d of net %s from %s to %s, V1 via moved from (%.3f %.3f) to (%.3f %.3f), "
          "%.3f um of M2 and M3 added" % (args.bit, net_name, cells[used]["name"], cells[free]["name"],
                                via_x / dbu, via_y / dbu, new_x / dbu, new_y / dbu, added / dbu))


if __name__ == "__main__":
    main()
