#!/usr/bin/env python3
# ============================================================================
# rneq_top_nets.py: net checks on the elaborated top
# ============================================================================

import json
import os
import shutil
import subprocess
import sys
import tempfile

CELLS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "rneq_top_cells.sv")
YOSYS_LIMIT_S = 300


class CannotRun(Exception):
    pass


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

def elaborate(top, sources):
    if shutil.which("yosys") is None:
        raise CannotRun("yosys not found")
    for source in [CELLS] + sources:
        if not os.path.isfile(source):
            raise CannotRun(f"missing source {source}")
    with tempfile.TemporaryDirectory() as scratch:
        netlist = os.path.join(scratch, "top.json")
        script = (f"read_slang --top {top} --keep-hierarchy --empty-blackboxes {CELLS} "
                  f"{' '.join(sources)}; hierarchy -check -top {top}; opt_clean; "
                  f"write_json {netlist}")
        try:
            result = subprocess.run(["yosys", "-p", script], capture_output=True,
                                    text=True, timeout=YOSYS_LIMIT_S)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"yosys took more than {YOSYS_LIMIT_S} s")
        if result.returncode != 0:
            lines = (result.stdout + result.stderr).strip().splitlines()
            first = [line for line in lines if "error" in line.lower()][:2] or lines[-2:]
            raise CannotRun("yosys failed: " + " | ".join(first))
        try:
            with open(netlist) as stream:
                design = json.load(stream)
        except (OSError, ValueError) as error:
            raise CannotRun(f"no netlist from yosys: {error}")
    modules = design.get("modules", {})
    if top not in modules:
        raise CannotRun(f"module {top} not in the netlist")
    return modules[top], modules


def module_of(cell):
    return cell["type"].split("$")[0]


def instance(top, name, module):
    cell = top.get("cells", {}).get(name)
    if cell is None:
        raise CannotRun(f"no instance {name} in the top (hierarchy flattened?)")
    # Controls place the mutated copy of a unit, renamed by the proof script
    if module_of(cell) not in (module, module + "_mutant"):
        raise CannotRun(f"{name} is a {module_of(cell)}, not a {module}")
    if "port_directions" not in cell:
        raise CannotRun(f"{name} has no port directions")
    return cell


def port_bits(cell, name, port, direction, width):
    if cell["port_directions"].get(port) != direction:
        raise CannotRun(f"{name}.{port} is not an {direction}")
    bits = cell["connections"].get(port)
    if bits is None or len(bits) != width:
        raise CannotRun(f"{name}.{port} is not {width} bits wide")
    return bits


def nets(bits):
    return all(isinstance(bit, int) for bit in bits)


def net_name(top, bit):
    names = sorted(name for name, entry in top.get("netnames", {}).items()
                   if bit in entry["bits"] and not entry.get("hide_name"))
    return names[0] if names else f"net {bit}"


def loads(top, bits):
    """Every (instance, port) that reads one of bits, and top outputs as ('top', port)."""
    wanted = set(bits)
    found = set()
    for name, cell in top.get("cells", {}).items():
        directions = cell.get("port_directions")
        for port, connected in cell["connections"].items():
            if not wanted.intersection(b for b in connected if isinstance(b, int)):
                continue
            if directions is None or port not in directions:
                raise CannotRun(f"direction of {name}.{port} unknown")
            if directions[port] in ("input", "inout"):
                found.add((name, port))
    for port, entry in top.get("ports", {}).items():
        if entry["direction"] != "input" and wanted.intersection(entry["bits"]):
            found.add(("top", port))
    return found


def named(pairs):
    return ", ".join(f"{name}.{port}" for name, port in sorted(pairs))


STORAGE = {"$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff",
           "$aldffe", "$dffsr", "$dffsre", "$ff", "$dlatch", "$adlatch", "$dlatchsr", "$sr"}


def cone(module, bits):
    """Registers, instances and output ports that bits reach through logic."""
    reached = set(bits)
    registers = {}
    instances = set()
    changed = True
    while changed:
        changed = False
        for name, cell in module.get("cells", {}).items():
            directions = cell.get("port_directions")
            if directions is None:
                raise CannotRun(f"direction of the ports of {name} unknown")
            inputs = [b for port, connected in cell["connections"].items()
                      if directions.get(port) != "output" for b in connected]
            if not reached.intersection(inputs):
                continue
            if cell["type"] in STORAGE:
                registers[name] = cell["connections"]["Q"]
            elif not cell["type"].startswith("$"):
                instances.add(name)
            else:
                for port, connected in cell["connections"].items():
                    if directions.get(port) == "output":
                        new = set(b for b in connected if isinstance(b, int)) - reached
                        if new:
                            reached |= new
                            changed = True
    outputs = {port for port, entry in module.get("ports", {}).items()
               if entry["direction"] != "input" and reached.intersection(entry["bits"])}
    return registers, instances, outputs


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

SLICES = [f"u_slice{k}" for k in range(4)]


def slice_nets(top, modules):
    """The four slices share clk and rst_n, and slice k takes window tag k."""
    faults = []
    window = instance(top, "u_window", "rneq_window")
    tags = port_bits(window, "u_window", "win_valid", "output", 4)
    if not nets(tags):
        faults.append("u_window.win_valid is tied to a constant")
    for port in ("clk", "rst_n"):
        seen = {}
        for name in SLICES:
            bits = port_bits(instance(top, name, "rneq_slice"), name, port, "input", 1)
            seen[name] = bits[0]
        if len(set(seen.values())) != 1:
            faults.append(f"{port} of the slices comes from more than one net: " +
                          ", ".join(f"{name} from {net_name(top, bit)}"
                                    for name, bit in seen.items()))
        elif not isinstance(seen[SLICES[0]], int):
            faults.append(f"{port} of the slices is tied to a constant")
    for k, name in enumerate(SLICES):
        bits = port_bits(instance(top, name, "rneq_slice"), name, "win_valid", "input", 1)
        if bits[0] != tags[k]:
            faults.append(f"{name}.win_valid is not u_window.win_valid[{k}]")
    return faults, "the slices share clk and rst_n, and slice k takes u_window.win_valid[k]"


def soft_loads(top, modules):
    """soft_data of every slice is read by the slicer alone."""
    instance(top, "u_slicer", "rneq_slicer")
    bits = []
    for name in SLICES:
        bits += port_bits(instance(top, name, "rneq_slice"), name, "soft_data", "output", 80)
    if not nets(bits):
        raise CannotRun("a soft_data bit of a slice is a constant")
    found = loads(top, bits)
    if not found:
        raise CannotRun("soft_data of the slices has no load")
    others = found - {("u_slicer", "soft_data")}
    faults = [f"soft_data of a slice is also read by {named(others)}"] if others else []
    return faults, f"{len(bits)} soft_data bits are read by {named(found)}"


def read_loads(top, modules):
    """Memory words of the slices pass the capture control only in its read_data
    register, and read_data goes to the register file and the trainer only,
    each with the capture control's own read_valid."""
    capture = instance(top, "u_capture", "rneq_capture")
    returned = port_bits(capture, "u_capture", "cap_rdata", "input", 256)
    bits = port_bits(capture, "u_capture", "read_data", "output", 64)
    valid = port_bits(capture, "u_capture", "read_valid", "output", 1)
    if not nets(returned + bits + valid):
        raise CannotRun("cap_rdata, read_data or read_valid of u_capture is a constant")
    faults = []

    # slice words into the capture control
    for k, name in enumerate(SLICES):
        words = port_bits(instance(top, name, "rneq_slice"), name, "cap_rdata", "output", 64)
        if words != returned[64 * k:64 * (k + 1)]:
            faults.append(f"{name}.cap_rdata is not u_capture.cap_rdata[{k}]")
        others = loads(top, words) - {("u_capture", "cap_rdata")}
        if others:
            faults.append(f"cap_rdata of {name} is also read by {named(others)}")

    # inside the capture control
    inside = modules.get(capture["type"])
    if inside is None or "read_data" not in inside.get("ports", {}):
        raise CannotRun("capture control module not in the netlist")
    port = inside["ports"]
    registers, instances, outputs = cone(inside, port["cap_rdata"]["bits"])
    if not registers:
        raise CannotRun("cap_rdata reaches no register in the capture control")
    for name, q in registers.items():
        if not set(q) <= set(port["read_data"]["bits"]):
            faults.append(f"cap_rdata reaches register {net_name(inside, q[0])} of the capture control")
    if instances or outputs:
        faults.append("cap_rdata reaches " + ", ".join(sorted(instances | outputs)) +
                      " of the capture control through logic")
    inner = [(name, port_name) for name, cell in inside["cells"].items()
             for port_name, connected in cell["connections"].items()
             if cell["port_directions"].get(port_name) != "output"
             and set(connected) & set(port["read_data"]["bits"])]
    if inner:
        faults.append(f"read_data is read inside the capture control by {named(inner)}")

    # users of read_data in the top
    found = loads(top, bits)
    if not found:
        raise CannotRun("read_data of u_capture has no load")
    users = {("u_regs", "read_data"): "rneq_regs", ("u_trainer", "read_data"): "rneq_trainer"}
    others = found - set(users)
    if others:
        faults.append(f"read_data of u_capture is also read by {named(others)}")
    for (name, port_name), module in users.items():
        if (name, port_name) not in found:
            continue
        cell = instance(top, name, module)
        if port_bits(cell, name, port_name, "input", 64) != bits:
            faults.append(f"{name}.read_data is not exactly u_capture.read_data")
        if port_bits(cell, name, "read_valid", "input", 1) != valid:
            faults.append(f"{name}.read_valid is not u_capture.read_valid")
    return faults, (f"cap_rdata reaches only read_data in u_capture, and read_data is read by "
                    f"{named(found)}, each with u_capture.read_valid")


CHECKS = {"slice_nets": slice_nets, "soft_loads": soft_loads, "read_loads": read_loads}


def main(arguments):
    if len(arguments) < 3 or arguments[0] not in CHECKS:
        print(f"usage: rneq_top_nets.py {{{'|'.join(CHECKS)}}} TOP SOURCE...")
        return 2
    check, top_name, sources = arguments[0], arguments[1], arguments[2:]
    try:
        faults, summary = CHECKS[check](*elaborate(top_name, sources))
    except CannotRun as reason:
        print(f"ERROR {check} on {top_name}: {reason}")
        return 2
    except Exception as error:
        print(f"ERROR {check} on {top_name}: unexpected netlist ({error!r})")
        return 2
    if faults:
        for fault in faults:
            print(f"FAIL {check} on {top_name}: {fault}")
        return 1
    print(f"PASS {check} on {top_name}: {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
