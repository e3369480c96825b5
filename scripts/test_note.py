#!/usr/bin/env python3
# ============================================================================
# test_note.py: test note tables from the build results
# ============================================================================

import argparse
import os
import re
import sys
import textwrap

CHAINS = 16
SLICE_CHAINS = 4
MEMORIES = 12

STD_OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
GATE = re.compile(r"^(AND|OR|NAND|NOR)\d")
SCAN_FLOP = re.compile(r"^SDF")
LOW_LATCH = re.compile(r"^DLL")
HIGH_LATCH = re.compile(r"^DHL")

TREE_NAMES = {
    "cell u_core_clock_mux.u_mux": "core tree",
    "cell u_fabric_clock_mux.u_mux": "fabric tree",
    "port tck": "TAP branch",
}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    with open(path, encoding="utf-8", errors="replace") as file:
        return file.read()


def number(value):
    return f"{value:,}"


# ----------------------------------------------------------------------------
# Netlist reader
# ----------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|[A-Za-z_][A-Za-z0-9_$]*|\d+|[()\[\]{}.,;:]|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.insts = {}
        self.driver = {}


def read_bits(tokens, position, module):
    """One connection expression, as a list of net bits, most significant first."""
    token = tokens[position]
    if token == "{":
        bits = []
        position += 1
        while tokens[position] != "}":
            part, position = read_bits(tokens, position, module)
            bits.extend(part)
            if tokens[position] == ",":
                position += 1
        return bits, position + 1
    if token == ")":
        return [], position
    if re.match(r"\d+'", token):
        return [token], position + 1
    name = token[1:] if token.startswith("\\") else token
    position += 1
    if position + 2 < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
        return [f"{name}[{tokens[position + 1]}]"], position + 3
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)], position
    return [name], position


def read_netlist(path, macro_ports=None):
    """Reads the one module of a netlist written by the router."""
    macro_ports = macro_ports or {}
    tokens = TOKEN.findall(read_text(path))
    if not tokens or tokens[0] != "module":
        fail(f"{path}: no module statement at the start")
    module = Module(tokens[1])
    position = tokens.index(";") + 1
    while position < len(tokens):
        keyword = tokens[position]
        if keyword == "endmodule":
            break
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = tokens[position].lstrip("\\")
                    if width:
                        module.ranges[name] = width
                    if keyword != "wire":
                        bits = [name]
                        if width:
                            high, low = width
                            step = -1 if high >= low else 1
                            bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
                        for bit in bits:
                            module.ports[bit] = keyword
                position += 1
            position += 1
            continue
        if keyword == "assign":
            fail(f"{path}: assign statements are not read")
        cell = keyword
        name = tokens[position + 1].lstrip("\\")
        if tokens[position + 2] != "(":
            fail(f"{path}: cannot read the statement at instance {name}")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: cannot read the pins of {name}")
            pin = tokens[position + 1]
            bits, position = read_bits(tokens, position + 3, module)
            if tokens[position] != ")":
                fail(f"{path}: cannot read pin {pin} of {name}")
            position += 1
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
        position += 2
        module.insts[name] = (cell, pins)
        directions = macro_ports.get(cell)
        for pin, net in pins.items():
            is_output = directions.get(pin) == "output" if directions else pin in STD_OUTPUTS
            if is_output:
                if net in module.driver:
                    fail(f"{path}: net {net} has two drivers")
                module.driver[net] = (name, pin)
    if not module.insts:
        fail(f"{path}: no instances read")
    return module


def final_latches(path):
    """Latch instance names of a final netlist."""
    names = set()
    for match in re.finditer(r"^\s*(D[LH]L\w*)\s+(\\\S+|\w+)\s*\(", read_text(path), re.M):
        names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{path}: no latch found")
    return names


# ----------------------------------------------------------------------------
# Chain tracing
# ----------------------------------------------------------------------------

def walk_back(module, net, limit=64):
    """Back from a net through buffers and inverters, to a port or a cell pin."""
    inverters = 0
    for _ in range(limit):
        if module.ports.get(net) == "input":
            return None, net, inverters
        if net not in module.driver:
            fail(f"{module.name}: net {net} has no driver")
        inst, pin = module.driver[net]
        cell, pins = module.insts[inst]
        if not (BUFFER.match(cell) or INVERTER.match(cell)):
            return inst, pin, inverters
        if sorted(pins) != ["A", "Y"]:
            fail(f"{module.name}: buffer {inst} ({cell}) has pins {', '.join(sorted(pins))}, not A and Y")
        inverters += INVERTER.match(cell) is not None
        net = pins["A"]
    fail(f"{module.name}: more than {limit} buffers behind net {net}")


def clock_root(module, net):
    inversions = 0
    for _ in range(64):
        if module.ports.get(net) == "input":
            return f"port {net}", inversions
        if net not in module.driver:
            fail(f"{module.name}: clock net {net} has no driver")
        inst, _ = module.driver[net]
        cell, pins = module.insts[inst]
        if cell.startswith("ICG"):
            net = pins["CLK"]
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inversions += INVERTER.match(cell) is not None
            net = pins["A"]
        else:
            return f"cell {inst}", inversions
    fail(f"{module.name}: clock net {net} has no root within 64 cells")


def is_scan_element(module, inst, pin):
    cell = module.insts[inst][0]
    if SCAN_FLOP.match(cell):
        return not inst.startswith("u_tap.")
    if LOW_LATCH.match(cell) or HIGH_LATCH.match(cell):
        return True
    return cell == "rneq_slice" and pin.startswith("scan_out[")


def element(module, inst, level, tree_name):
    cell, pins = module.insts[inst]
    root, inversions = clock_root(module, pins["CLK"])
    return {"kind": "flop" if SCAN_FLOP.match(cell) else "latch", "name": inst, "cell": cell,
            "level": level, "tree": tree_name(root), "clock_inversions": inversions}


def trace_back(module, net, level, tree_name, stop, crossing=None):
    """Scan elements from the start port to net, in shift order, with the inversions."""
    elements = []
    inversions = 0
    inverters = 0
    for _ in range(10000):
        inst, pin, walked = walk_back(module, net)
        inversions += walked
        inverters += walked
        if inst is None:
            if pin != stop:
                fail(f"{module.name}: chain ending at {stop} starts at port {pin}")
            elements.reverse()
            return {"elements": elements, "inversions": inversions, "inverters": inverters}
        cell, pins = module.insts[inst]
        if SCAN_FLOP.match(cell):
            if pin != "QN":
                fail(f"{module.name}: scan path leaves {inst} at {pin}, not QN")
            elements.append(element(module, inst, level, tree_name))
            inversions += 1
            net = pins["SI"]
        elif LOW_LATCH.match(cell) or HIGH_LATCH.match(cell):
            elements.append(element(module, inst, level, tree_name))
            net = pins["D"]
        elif cell == "rneq_slice" and crossing:
            inner, inner_path, net = crossing(inst, pin)
            elements.extend(inner)
            inversions += inner_path["inversions"]
            inverters += inner_path["inverters"]
        elif GATE.match(cell):
            inputs = [name for name in pins if name != "Y"]
            found = []
            for name in inputs:
                behind, behind_pin, _ = walk_back(module, pins[name])
                if behind is not None and is_scan_element(module, behind, behind_pin):
                    found.append(name)
            if len(found) != 1:
                fail(f"{module.name}: gate {inst} ({cell}) has {len(found)} scan inputs, not one")
            elements.append({"kind": "gate", "name": inst, "cell": cell, "level": level})
            inversions += cell.startswith(("NAND", "NOR"))
            net = pins[found[0]]
        else:
            fail(f"{module.name}: cell {inst} ({cell}) on a scan path is not understood")
    fail(f"{module.name}: scan path to {stop} does not end")


def trace_chains(top, slice_module):
    def slice_tree(root):
        return "clk" if root == "port clk" else root

    def top_tree(root):
        return TREE_NAMES.get(root, root)

    slice_paths = {}
    for index in range(SLICE_CHAINS):
        slice_paths[index] = trace_back(slice_module, f"scan_out[{index}]", "slice", slice_tree,
                                        f"scan_in[{index}]")

    def crossing(inst, pin):
        index = int(re.match(r"scan_out\[(\d+)\]", pin).group(1))
        path = slice_paths[index]
        placed = [dict(item, level=inst, name=f"{inst}.{item['name']}", chain=index)
                  for item in path["elements"]]
        return list(reversed(placed)), path, top.insts[inst][1][f"scan_in[{index}]"]

    chains = {}
    for chain in range(CHAINS):
        chains[chain] = trace_back(top, f"scan_out[{chain}]", "top", top_tree, f"scan_in[{chain}]", crossing)
    return slice_paths, chains


# ----------------------------------------------------------------------------
# Chain tables
# ----------------------------------------------------------------------------

TOP_ROW = re.compile(r"^\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
SLICE_ROW = re.compile(r"^\s+(\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$")
TRAILER = re.compile(r"^# chains (\d+), shortest (\d+), longest (\d+), lockups added (\d+)$")


def read_chain_table(path, row, count):
    rows = {}
    trailer = None
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        if line.startswith("#"):
            match = TRAILER.match(line)
            if match:
                trailer = [int(value) for value in match.groups()]
            continue
        match = row.match(line)
        if not match:
            fail(f"{path}: unparsable line: {line.strip()}")
        fields = match.groups()
        index = int(fields[0])
        if index in rows:
            fail(f"{path}: chain {index} listed twice")
        rows[index] = fields
    if sorted(rows) != list(range(count)):
        fail(f"{path}: chains {sorted(rows)} listed, not 0 to {count - 1}")
    if trailer is None:
        fail(f"{path}: no closing line with the chain count and lockups added")
    if trailer[0] != count:
        fail(f"{path}: closing line gives {trailer[0]} chains, not {count}")
    return rows, trailer


def compare(what, table, netlist):
    if table != netlist:
        fail(f"{what}: chain table gives {table}, final netlist gives {netlist}")


def check_slice(slice_rows, slice_paths):
    for index, path in slice_paths.items():
        fields = slice_rows[index]
        flops = [item for item in path["elements"] if item["kind"] == "flop"]
        latches = [item["name"] for item in path["elements"] if item["kind"] == "latch"]
        compare(f"slice chain {index} length", int(fields[1]), len(flops))
        compare(f"slice chain {index} inversion parity", int(fields[2]) % 2, path["inversions"] % 2)
        compare(f"slice chain {index} first", fields[4], flops[0]["name"])
        compare(f"slice chain {index} last", fields[5], flops[-1]["name"])
        compare(f"slice chain {index} lockups", sorted(fields[6].split(",")), sorted(latches))


def split_chain(chain, info, fields):
    elements = info["elements"]
    inside = [position for position, item in enumerate(elements) if item["level"] != "top"]
    if not inside:
        fail(f"chain {chain} passes through no slice")
    levels = {elements[position]["level"] for position in inside}
    if len(levels) != 1 or inside != list(range(inside[0], inside[-1] + 1)):
        fail(f"chain {chain} passes through more than one slice segment")
    head = [item for item in elements[:inside[0]] if item["kind"] == "flop"]
    body = [item for item in elements[inside[0]:inside[-1] + 1] if item["kind"] == "flop"]
    tail = [item for item in elements[inside[-1] + 1:] if item["kind"] == "flop"]
    latches = [item["name"] for item in elements if item["kind"] == "latch" and item["level"] == "top"]
    if not head or not body or not tail:
        fail(f"chain {chain} has an empty head, slice or tail segment")
    segment = {"head": head, "slice": body, "tail": tail, "slice_instance": levels.pop(),
               "slice_chain": elements[inside[0]]["chain"]}
    compare(f"chain {chain} length", int(fields[1]), len(head) + len(body) + len(tail))
    compare(f"chain {chain} inversion parity", int(fields[2]) % 2, info["inversions"] % 2)
    compare(f"chain {chain} head", int(fields[3]), len(head))
    compare(f"chain {chain} slice", int(fields[4]), len(body))
    compare(f"chain {chain} tail", int(fields[5]), len(tail))
    compare(f"chain {chain} first", fields[7], head[0]["name"])
    compare(f"chain {chain} last", fields[8], tail[-1]["name"])
    compare(f"chain {chain} lockups", sorted(fields[9].split(",")), sorted(latches))
    return segment


# ----------------------------------------------------------------------------
# Scan order after the tree
# ----------------------------------------------------------------------------

ORDER_ROW = re.compile(r"^\s+(\S+)\s+(\S+)\s+(\d+)\s+(\d+\.\d)\s+(\d+\.\d)\s+(\d+)\s+(\d+)\s*$")
ORDER_TRAILER = re.compile(r"^# runs (\d+), reordered (\d+), leaf changes (\d+) -> (\d+), "
                           r"wire (\d+\.\d) -> (\d+\.\d) um$")
REORDER_LOG = re.compile(r"^scan order by leaf: (\d+) runs, (\d+) reordered, leaf changes (\d+) -> (\d+), "
                         r"chain wire (\d+) -> (\d+) um$", re.M)
SHORT_RUN = 6


def read_order(path):
    """Runs of the clock-tree stage's scan order report, with the closing totals."""
    runs = []
    trailer = None
    for line in read_text(path).splitlines():
        if not line.strip():
            continue
        if line.startswith("#"):
            match = ORDER_TRAILER.match(line)
            if match:
                trailer = match.groups()
            continue
        match = ORDER_ROW.match(line)
        if not match:
            fail(f"{path}: unparsable line: {line.strip()}")
        first, last, flops, before, after, changes_before, changes_after = match.groups()
        run = {"first": first.replace("\\", ""), "last": last.replace("\\", ""), "flops": int(flops),
               "before": float(before), "after": float(after)}
        if run["flops"] < SHORT_RUN and (before != after or changes_before != changes_after):
            fail(f"{path}: run {run['first']} of {flops} flops is too short to reorder but changed")
        runs.append(run)
    if trailer is None:
        fail(f"{path}: no closing line with the run count and wire")
    if int(trailer[0]) != len(runs):
        fail(f"{path}: closing line gives {trailer[0]} runs, the file lists {len(runs)}")

    # Every row is rounded to 0.1 um, so the sums may differ from the totals by that much each.
    margin = 0.05 * (len(runs) + 1)
    for index, key in ((4, "before"), (5, "after")):
        total = sum(run[key] for run in runs)
        if abs(total - float(trailer[index])) > margin:
            fail(f"{path}: runs add up to {total:.1f} um of wire {key}, "
                 f"the closing line gives {trailer[index]}")
    return runs, trailer


def check_reorder_log(log, order, trailer):
    """The clock-tree log must show the same reorder as the report, or none without one."""
    if not os.path.isfile(log):
        return
    found = REORDER_LOG.findall(read_text(log))
    if order is None:
        if found:
            fail(f"{log} reports a reorder by clock leaf, but there is no scan order report beside it")
        return
    if not found:
        fail(f"{order}: {log} reports no reorder by clock leaf")
    counts, wire = found[-1][:4], found[-1][4:]
    if counts != trailer[:4] or any(abs(float(a) - float(b)) > 1 for a, b in zip(wire, trailer[4:])):
        fail(f"{order}: closing line differs from the reorder line of {log}, so the two come from "
             f"different runs of the clock-tree stage")


def match_runs(path, runs, flop_lists, what):
    """Runs of each chain, found by their first flop. A run must lie whole in its chain."""
    place = {}
    for chain, flops in flop_lists.items():
        for position, name in enumerate(flops):
            if name in place:
                fail(f"{name} stands in {what} {place[name][0]} and {chain}")
            place[name] = (chain, position)
    matched = {chain: [] for chain in flop_lists}
    for run in runs:
        if run["first"] not in place:
            fail(f"{path}: run from {run['first']} matches no {what} of the final netlist")
        chain, position = place[run["first"]]
        end = position + run["flops"] - 1
        flops = flop_lists[chain]
        if end >= len(flops) or flops[end] != run["last"]:
            fail(f"{path}: run from {run['first']} to {run['last']} ({run['flops']} flops) is not "
                 f"a stretch of {what} {chain} in the final netlist")
        matched[chain].append(run)
    return matched


def reordered_wire(stitch_wire, order):
    """Stitch wire of each chain less the savings that the report gives for its runs."""
    if order is None:
        return None
    return [wire - sum(run["before"] - run["after"] for run in order[chain])
            for chain, wire in enumerate(stitch_wire)]


def check_newer(newer, older, hint):
    if os.path.getmtime(newer) < os.path.getmtime(older):
        fail(f"{newer} is older than {older}: {hint}")


# ----------------------------------------------------------------------------
# Simulation logs
# ----------------------------------------------------------------------------

SUMMARY = re.compile(r"^(\d+) passed, (\d+) failed$")


def check_run(log, netlists, role):
    """The run's file list must name the present netlists, and the log must be newer."""
    text = read_text(log)
    file_list = os.path.join(os.path.dirname(log), "files.f")
    listed = [line.strip() for line in read_text(file_list).splitlines() if line.strip()]
    for netlist in netlists:
        if not os.path.isfile(netlist):
            fail(f"missing input {netlist}")
        if os.path.getmtime(log) < os.path.getmtime(netlist):
            fail(f"{log} is older than {netlist}: run {role} again")
    summaries = [SUMMARY.match(line) for line in text.splitlines() if SUMMARY.match(line)]
    if not summaries:
        fail(f"{log}: no closing line 'N passed, N failed'")
    passed, failed = (int(value) for value in summaries[-1].groups())
    return text, listed, passed, failed


def same_file(listed, path):
    return any(os.path.isfile(entry) and os.path.samefile(entry, path) for entry in listed)


MEMORY_LINE = re.compile(r"^MEMORY\s+(\d+)\s+(\S+)\s+fail (\S)\s+accesses (\d+)\s+writes (\d+)\s+"
                         r"cycles (-?\d+) to (-?\d+)$")
STATUS_LINE = re.compile(r"^TAP BIST_STATUS done (\S) fail bits ([01xXzZ]{12})$")
CYCLES_LINE = re.compile(r"^CYCLES BIST_RUN loaded at clk cycle (\d+), done seen at clk cycle (\d+)$")
DONE_LINE = re.compile(r"^AHB BIST done\s+(PASS|FAIL)\s+run ended (\d+) ns after Update-IR, register ([0-9a-fA-FxXzZ]{8})$")


def read_bist(log, build, role):
    netlists = [os.path.join(build, level, "8_final.v") for level in ("rneq_top", "rneq_slice")]
    text, listed, passed, failed = check_run(log, netlists, role)
    for netlist in netlists:
        if not same_file(listed, netlist):
            fail(f"{log}: the run did not read {netlist}")
    models = [entry for entry in listed if "fakeram" in os.path.basename(entry)]
    if len(models) != 1:
        fail(f"{log}: {len(models)} memory models in the file list, not one")
    lines = text.splitlines()
    memories = {}
    status = cycles = done = None
    for line in lines:
        match = MEMORY_LINE.match(line)
        if match:
            memories[int(match.group(1))] = match.groups()
        elif STATUS_LINE.match(line):
            status = STATUS_LINE.match(line).groups()
        elif CYCLES_LINE.match(line):
            cycles = [int(value) for value in CYCLES_LINE.match(line).groups()]
        elif DONE_LINE.match(line):
            done = DONE_LINE.match(line).groups()
    if not memories:
        fail(f"{log}: no MEMORY lines, so the run predates the bench that prints them: run {role} again")
    if sorted(memories) != list(range(MEMORIES)):
        fail(f"{log}: MEMORY lines for {sorted(memories)}, not 0 to {MEMORIES - 1}")
    if status is None or cycles is None or done is None:
        fail(f"{log}: no BIST_STATUS, CYCLES or AHB done line")
    for index, fields in memories.items():
        if fields[2] != status[1][MEMORIES - 1 - index]:
            fail(f"{log}: memory {index} fail bit {fields[2]} differs from BIST_STATUS {status[1]}")
    return {"log": log, "model": models[0], "memories": memories, "status": status, "cycles": cycles,
            "done": done, "passed": passed, "failed": failed, "role": role}


CHAIN_LINE = re.compile(r"^chain\s+(\d+)\s+length\s+(\d+)\s+inverted (\d)\s+checked\s+(\d+)\s+(PASS|FAIL)(?:\s+(\d+) wrong from cycle (\d+))?$")


def read_shift(log, build, role):
    netlists = [os.path.join(build, level, "8_final.v") for level in ("rneq_top", "rneq_slice")]
    netlists.append(os.path.join(build, "rneq_top", "scan_chains.txt"))
    text, listed, passed, failed = check_run(log, netlists, role)
    if not same_file(listed, netlists[1]):
        fail(f"{log}: the run did not read {netlists[1]}")
    top_copy = [entry for entry in listed if entry.endswith(".v") and "fakeram" not in entry
                and os.path.basename(os.path.dirname(entry)) != "models" and not same_file([entry], netlists[1])]
    if len(top_copy) != 1:
        fail(f"{log}: {len(top_copy)} top netlists in the file list, not one")
    chains = {}
    for line in text.splitlines():
        match = CHAIN_LINE.match(line)
        if match:
            chains[int(match.group(1))] = match.groups()
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{log}: results for chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    if passed + failed != CHAINS:
        fail(f"{log}: closing line counts {passed + failed} chains, not {CHAINS}")
    loaded = re.search(r"^TAP in Run-Test/Idle with SCAN_MODE loaded at (\d+)$", text, re.M)
    if not loaded:
        fail(f"{log}: no line on the SCAN_MODE load")
    return {"log": log, "chains": chains, "passed": passed, "failed": failed,
            "netlist": top_copy[0], "role": role}


# ----------------------------------------------------------------------------
# Writers
# ----------------------------------------------------------------------------

def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(headers), rule] + [line(row) for row in rows] + [rule]) + "\n"


def prose(text):
    return "\n\n".join(textwrap.fill(part, 76, break_on_hyphens=False, break_long_words=False)
                       for part in text.strip().split("\n\n")) + "\n\n"


def literal(name):
    return f"``{name}``"


def header(inputs):
    lines = [".. Generated by scripts/test_note.py (make test-note) from the files below. Do not edit.", ".."]
    lines += [f"..    {path}" for path in inputs]
    return "\n".join(lines) + "\n\n"


def wire_text(level, order, stitch_wire, reordered):
    if order is None:
        return (f"The wire column gives the {level} wire between cell centres as stitching measured it. "
                f"The build has no scan order report from the clock-tree stage, so the table has no "
                f"column for the wire after reordering.")
    runs = sum(len(chain_runs) for chain_runs in order.values())
    saved = sum(stitch_wire) - sum(reordered)
    return (f"The wire column gives the {level} wire between cell centres as stitching measured it. "
            f"The clock-tree stage then reorders every run of directly linked registers by clock leaf, "
            f"keeping the run's first and last register. The reordered column is the stitch wire less "
            f"what the scan order report gives as saved on the chain's runs ({number(runs)} runs, "
            f"{number(round(saved))} um in all).")


def chains_page(top_rows, trailer, segments, chains, order):
    stitch_wire = [float(top_rows[chain][6]) for chain in range(CHAINS)]
    reordered = reordered_wire(stitch_wire, order)
    rows = []
    for chain in range(CHAINS):
        segment = segments[chain]
        latches = [item["name"] for item in chains[chain]["elements"]
                   if item["kind"] == "latch" and item["level"] == "top"]
        row = [chain, literal(f"scan_in[{chain}]"), literal(f"scan_out[{chain}]"),
               number(int(top_rows[chain][1])), len(segment["head"]),
               f"{segment['slice_instance']} chain {segment['slice_chain']}",
               number(len(segment["slice"])), len(segment["tail"]),
               number(chains[chain]["inversions"]),
               "inverted" if chains[chain]["inversions"] % 2 else "true",
               len(latches), number(round(stitch_wire[chain]))]
        if reordered:
            row.append(number(round(reordered[chain])))
        rows.append(row)
    lengths = [int(top_rows[chain][1]) for chain in range(CHAINS)]
    if min(lengths) == max(lengths):
        size = f"of {number(lengths[0])} registers each"
    else:
        size = f"of {number(min(lengths))} to {number(max(lengths))} registers"
    reported = sorted({int(top_rows[chain][2]) for chain in range(CHAINS)})
    inverters = sorted({chains[chain]["inverters"] for chain in range(CHAINS)})
    if inverters[-1]:
        counted = (f"one for every inverting gate, the output gate of ``scan_out`` among them, and one for "
                   f"every inverter that buffering in the layout placed on the path ({number(inverters[0])} "
                   f"to {number(inverters[-1])} on a chain)")
        because = ("it takes the output gate as undoing the tail register's inversion and was written "
                   "before those inverters were placed")
    else:
        counted = "one for every inverting gate, the output gate of ``scan_out`` among them"
        because = "it takes the output gate as undoing the tail register's inversion"
    text = prose(f"The final netlists hold {CHAINS} chains {size}, {number(sum(lengths))} in all. "
                 f"The table gives the registers of each segment, the inverting cells on the path from "
                 f"``scan_in`` to ``scan_out`` and the polarity that ``scan_out`` shows. The top lockup "
                 f"column counts the head lockup and the latches added by stitching "
                 f"({trailer[3]} in this build).\n\n"
                 f"The inversions are counted in the final netlist, one for every register (from ``QN`` "
                 f"to the next ``SI``), {counted}. The chain table gives "
                 f"{' or '.join(number(value) for value in reported)} instead, because {because}. Both "
                 f"counts have the same parity on every chain, which the script checks. Buffers on the "
                 f"path (hold, port and repair buffers) are passed through and not counted.\n\n"
                 f"{wire_text('top', order, stitch_wire, reordered)} The slice chains' own wire is given "
                 f"with their segment ends.\n\n")
    headers = ["Chain", "Input", "Output", "Length", "Head", "Slice segment", "Slice", "Tail",
               "Inversions", "Polarity", "Top lockups", "Wire (um)"]
    if reordered:
        headers.append("Reordered (um)")
    return text + table(headers, rows)


def segments_page(segments, slice_rows, order):
    rows = []
    for chain in range(CHAINS):
        segment = segments[chain]
        rows.append([chain, literal(segment["head"][0]["name"]), literal(segment["head"][-1]["name"]),
                     literal(segment["tail"][0]["name"]), literal(segment["tail"][-1]["name"])])
    text = prose("The first and last registers of each top segment are listed below.\n\n")
    text += table(["Chain", "Head first", "Head last", "Tail first", "Tail last"], rows)
    stitch_wire = [float(slice_rows[index][3]) for index in range(SLICE_CHAINS)]
    reordered = reordered_wire(stitch_wire, order)
    rows = []
    for index in range(SLICE_CHAINS):
        fields = slice_rows[index]
        row = [index, number(int(fields[1])), literal(fields[4]), literal(fields[5]),
               number(round(stitch_wire[index]))]
        if reordered:
            row.append(number(round(reordered[index])))
        rows.append(row)
    text += "\n" + prose("Every slice instance holds the same four chains. Top chain j runs through chain "
                         "j mod 4 of ``u_slice`` j/4, and its registers carry that instance name in front of "
                         "the names below. " + wire_text("slice", order, stitch_wire, reordered) + "\n\n")
    headers = ["Slice chain", "Length", "First", "Last", "Wire (um)"]
    if reordered:
        headers.append("Reordered (um)")
    text += table(headers, rows)
    return text


def opens(item):
    low = LOW_LATCH.match(item["cell"]) is not None
    if item["clock_inversions"] % 2:
        low = not low
    return "falling edge" if low else "rising edge"


def lockups_page(chains, final_top, final_slice):
    rows = []
    seen = set()
    for chain in range(CHAINS):
        elements = chains[chain]["elements"]
        for position, item in enumerate(elements):
            if item["kind"] != "latch":
                continue
            before = next((entry for entry in reversed(elements[:position]) if entry["kind"] == "flop"), None)
            after = next((entry for entry in elements[position + 1:] if entry["kind"] == "flop"), None)
            if before is None or after is None:
                fail(f"chain {chain}: lockup {item['name']} has no register on one side")
            if item["level"] == "top":
                if item["name"] not in final_top:
                    fail(f"lockup {item['name']} is missing from the final top netlist")
                clock = item["tree"]
            else:
                inner = item["name"].split(".", 1)[1]
                if inner not in final_slice:
                    fail(f"lockup {inner} is missing from the final slice netlist")
                clock = f"{item['level']} {item['tree']}"
            source = before["tree"] if before["level"] == "top" else f"{before['level']} {before['tree']}"
            target = after["tree"] if after["level"] == "top" else f"{after['level']} {after['tree']}"
            if before["level"] != after["level"]:
                bridge = f"{source} to {target}, across the slice boundary"
            elif source != target:
                bridge = f"{source} to {target}"
            else:
                bridge = f"{source}, no change"
            if item["name"] in seen:
                fail(f"lockup {item['name']} stands in two chains")
            seen.add(item["name"])
            rows.append([literal(item["name"]), chain, clock, opens(item), bridge])
    order = {"head": 0, "added": 1, "slice": 2}
    def kind(row):
        name = row[0]
        return "head" if "u_head_lockup" in name else ("slice" if name.startswith("``u_slice") else "added")
    rows.sort(key=lambda row: (order[kind(row)], row[1]))
    counts = {key: sum(kind(row) == key for row in rows) for key in order}
    text = prose(f"The chains hold {len(rows)} lockup latches: {counts['head']} head lockups, "
                 f"{counts['added']} added by stitching and {counts['slice']} slice end latches "
                 f"(four in each slice instance). Every one is present under the same name in the final "
                 f"netlist of its level. The clock column gives the tree on which each latch stands, "
                 f"and the last column the trees of the registers before and after it.\n\n")
    return text + table(["Latch", "Chain", "Clock", "Opens on", "Bridges"], rows)


def bist_page(good, broken):
    rows = []
    for index in range(MEMORIES):
        fields = good["memories"][index]
        broken_fields = broken["memories"][index]
        first, last = int(fields[5]), int(fields[6])
        rows.append([index, literal(fields[1]), fields[2], "pass" if fields[2] == "0" else "fail",
                     number(int(fields[3])), number(int(fields[4])),
                     f"{number(first)} to {number(last)}", broken_fields[2]])
    text = prose(f"The table gives each memory's fail bit as read through BIST_STATUS, the clock cycles "
                 f"in which the BIST enabled the memory (with the writes among them) and the span of "
                 f"those cycles, counted in ``clk`` cycles from the start of the simulation. The last "
                 f"column gives the fail bit of the run with the OR-write model.\n\n")
    text += table(["Memory", "Instance", "Fail", "Result", "Cycles", "Writes", "Span (clk cycle)",
                   "OR-write fail"], rows)
    runs = []
    for run in (good, broken):
        done_ns = int(run["done"][1])
        runs.append([run["role"], literal(os.path.basename(run["model"])),
                     f"done {run['status'][0]}, fail {run['status'][1]}",
                     f"0x{run['done'][2].upper()}", f"{number(done_ns)} ns",
                     f"{run['passed']} passed, {run['failed']} failed",
                     literal(run["log"])])
    text += "\n" + prose("The runs are listed below. Both read the final netlists of the present build. The "
                         "done time is that of the first AHB poll that saw done, so it is resolved to the poll "
                         "interval.\n\n")
    text += table(["Run", "Memory model", "BIST_STATUS", "BIST register", "Done seen",
                   "Result", "Log"], runs)
    loaded, seen = good["cycles"]
    last = max(int(fields[6]) for fields in good["memories"].values())
    text += "\n" + prose(f"In the {good['role']} run BIST_RUN was loaded at ``clk`` cycle {number(loaded)}, "
                         f"the last memory access fell in cycle {number(last)}, {number(last - loaded)} cycles "
                         f"later, and the poll saw done in cycle {number(seen)}.\n")
    return text


def shift_page(good, broken):
    rows = []
    for run in (good, broken):
        failing = [f"{chain} ({fields[5]} wrong from cycle {number(int(fields[6]))})"
                   for chain, fields in sorted(run["chains"].items()) if fields[4] == "FAIL"]
        checked = sorted({int(fields[3]) for fields in run["chains"].values()})
        rows.append([run["role"], literal(run["netlist"]), f"{run['passed']} passed, {run['failed']} failed",
                     ", ".join(failing) if failing else "none",
                     " to ".join(str(value) for value in dict.fromkeys([checked[0], checked[-1]])),
                     literal(run["log"])])
    text = prose("The shift runs are listed below, each on the final netlists of the present build. "
                 "The checked column gives the bits compared on each chain.\n\n")
    return text + table(["Run", "Top netlist", "Result", "Failing chains", "Checked", "Log"], rows)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Writes the test note tables from the build results.")
    parser.add_argument("--build", default="build")
    parser.add_argument("--top-chains")
    parser.add_argument("--slice-chains")
    parser.add_argument("--top-order", help="scan order report of the top, if not the build's own")
    parser.add_argument("--slice-order", help="scan order report of the slice, if not the build's own")
    parser.add_argument("--bist", help="log of the BIST run on the final netlists")
    parser.add_argument("--bist-broken", help="log of the BIST run with the OR-write model")
    parser.add_argument("--shift", help="log of the shift run")
    parser.add_argument("--shift-broken", help="log of the shift run with one chain cut")
    parser.add_argument("--out", default="doc/test_note")
    args = parser.parse_args()

    build = args.build
    top_chains = args.top_chains or os.path.join(build, "rneq_top", "scan_chains.txt")
    slice_chains = args.slice_chains or os.path.join(build, "rneq_slice", "scan_chains.txt")
    bist_log = args.bist or os.path.join(build, "bist_final", "run.log")
    bist_broken_log = args.bist_broken or os.path.join(build, "bist_final_broken", "run.log")
    shift_log = args.shift or os.path.join(build, "scan_shift", "run.log")
    shift_broken_log = args.shift_broken or os.path.join(build, "scan_shift_broken", "run.log")
    top_final = os.path.join(build, "rneq_top", "8_final.v")
    slice_final = os.path.join(build, "rneq_slice", "8_final.v")

    # The clock-tree stage writes a scan order report only where it reorders the chains.
    top_order = args.top_order or os.path.join(build, "rneq_top", "scan_order.txt")
    slice_order = args.slice_order or os.path.join(build, "rneq_slice", "scan_order.txt")
    if not args.top_order and not os.path.exists(top_order):
        top_order = None
    if not args.slice_order and not os.path.exists(slice_order):
        slice_order = None

    try:
        top_rows, top_trailer = read_chain_table(top_chains, TOP_ROW, CHAINS)
        slice_rows, _ = read_chain_table(slice_chains, SLICE_ROW, SLICE_CHAINS)
        top_runs, top_totals = read_order(top_order) if top_order else (None, None)
        slice_runs, slice_totals = read_order(slice_order) if slice_order else (None, None)
        slice_module = read_netlist(slice_final)
        if slice_module.name != "rneq_slice":
            fail(f"{slice_final}: module {slice_module.name}, not rneq_slice")
        macros = {"rneq_slice": slice_module.ports,
                  "fakeram_256x64": {f"rd_out[{bit}]": "output" for bit in range(64)}}
        top = read_netlist(top_final, macros)
        if top.name != "rneq_top":
            fail(f"{top_final}: module {top.name}, not rneq_top")
        slice_paths, chains = trace_chains(top, slice_module)
        check_slice(slice_rows, slice_paths)
        segments = {chain: split_chain(chain, chains[chain], top_rows[chain]) for chain in range(CHAINS)}
        added = sum(1 for chain in chains.values() for item in chain["elements"]
                    if item["kind"] == "latch" and item["name"].startswith("scan_lockup_"))
        compare("lockups added", top_trailer[3], added)
        final_top = final_latches(top_final)
        final_slice = final_latches(slice_final)

        top_order_runs = slice_order_runs = None
        if top_order:
            top_flops = {chain: [item["name"] for item in chains[chain]["elements"]
                                 if item["kind"] == "flop" and item["level"] == "top"] for chain in range(CHAINS)}
            top_order_runs = match_runs(top_order, top_runs, top_flops, "chain")
        if slice_order:
            slice_flops = {index: [item["name"] for item in slice_paths[index]["elements"]
                                   if item["kind"] == "flop"] for index in range(SLICE_CHAINS)}
            slice_order_runs = match_runs(slice_order, slice_runs, slice_flops, "slice chain")

        # A final netlist older than its chain table or its scan order report
        # comes from an earlier pass of the flow. A build copied without its
        # clock-tree log is checked by the dates alone.
        for level, chain_table, order, totals, final in (
                ("rneq_top", top_chains, top_order, top_totals, top_final),
                ("rneq_slice", slice_chains, slice_order, slice_totals, slice_final)):
            check_newer(final, chain_table, "the layout was not run to the end after stitching")
            if order:
                check_newer(order, chain_table, "the report predates stitching")
                check_newer(final, order, "the layout was not run to the end after the tree")
            check_reorder_log(os.path.join(build, level, "cts.log"), order, totals)

        bist = read_bist(bist_log, build, "bist-final")
        bist_broken = read_bist(bist_broken_log, build, "bist-final-broken")
        shift = read_shift(shift_log, build, "scan-shift-check")
        shift_broken = read_shift(shift_broken_log, build, "scan-shift-broken")

        chain_inputs = [top_chains, slice_chains, top_final, slice_final]
        chain_inputs += [path for path in (top_order, slice_order) if path]
        pages = {
            "chains.rst": header(chain_inputs)
            + chains_page(top_rows, top_trailer, segments, chains, top_order_runs),
            "segments.rst": header(chain_inputs)
            + segments_page(segments, slice_rows, slice_order_runs),
            "lockups.rst": header([top_final, slice_final])
            + lockups_page(chains, final_top, final_slice),
            "bist.rst": header([bist_log, bist_broken_log]) + bist_page(bist, bist_broken),
            "shift.rst": header([shift_log, shift_broken_log]) + shift_page(shift, shift_broken),
        }
    except InputError as error:
        print(f"test_note: {error}", file=sys.stderr)
        return 1

    os.makedirs(args.out, exist_ok=True)
    for name, text in pages.items():
        with open(os.path.join(args.out, name), "w", encoding="utf-8") as file:
            file.write(text.rstrip("\n") + "\n")
    print(f"test_note: {len(pages)} tables written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
