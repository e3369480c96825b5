#!/usr/bin/env python3
# ============================================================================
# tap_nets.py: find released nets that carry wanted functions
# ============================================================================
"""Lists the nets of a flat netlist whose logic function equals a target.

Every register, latch and macro output is a free variable, and the logic
between them is simulated over random patterns, many at once in one
integer per net. A target is a Python expression over register states,
written as state("instance") for the value held by a register (Q, or the
complement of QN) and port("name") for an input. A net matches when its patterns equal the target's or
their complement. With --describe, the script prints for a named register
its state net, the net at its D pin and the net at its clock pin.
"""

import argparse
import gzip
import random
import re
import sys

# ----------------------------------------------------------------------------
# Cell functions from Liberty
# ----------------------------------------------------------------------------


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth and position < len(text):
                character = text[position]
                if character == "{":
                    depth += 1
                elif character == "}":
                    depth -= 1
                position += 1
            body = text[start:position]
            sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
            outputs = {}
            inputs = []
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                pin_body = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    inputs.append(pin.group(1))
                elif direction.group(1) == "output":
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body[:2000])
                    outputs[pin.group(1)] = function.group(1) if function else None
            cells[name] = {"sequential": sequential, "outputs": outputs, "inputs": inputs}
    return cells


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b1\b", "ALL", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    return compile(expression.strip(), text, "eval")


# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------


def read_netlist(path, top):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"\bmodule\s+%s\b(.*?)\bendmodule" % re.escape(top), text, re.S)
    if not module:
        sys.exit("tap_nets: no module %s in %s" % (top, path))
    body = module.group(1)
    assigns = []
    for lhs, rhs in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", body):
        assigns.append((lhs, rhs))
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
    for cell, name, pins in pattern.findall(body):
        if cell in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        connections = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", pins):
            if net:
                connections[pin] = net
        instances.append((cell, name.lstrip("\\"), connections))
    return instances, assigns


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------


def simulate(cells, instances, assigns, width, seed, bias):
    mask = (1 << width) - 1
    generator = random.Random(seed)
    values = {"1'b1": mask, "1'b0": 0}
    drivers = {}
    states = {}
    for cell, name, connections in instances:
        library = cells.get(cell)
        if library is None:
            # Macros and blocks: their outputs are driven by no known cell,
            # so they become free variables when first read.
            continue
        if library["sequential"] or not library["outputs"] or \
                any(function is None for function in library["outputs"].values()):
            for pin, net in connections.items():
                if pin in library["outputs"]:
                    probability = next((p for key, p in bias if re.fullmatch(key, name)), 0.5)
                    if pin == "QN":
                        probability = 1.0 - probability
                    word = 0
                    for bit in range(width):
                        if generator.random() < probability:
                            word |= 1 << bit
                    values[net] = word
                    states[(name, pin)] = net
            continue
        for pin, function in library["outputs"].items():
            if pin in connections:
                drivers[connections[pin]] = (cell, name, connections, pin)

    code = {}
    def evaluate(net, stack):
        if net in values:
            return values[net]
        if net not in drivers:
            word = generator.getrandbits(width)
            values[net] = word
            return word
        if net in stack:
            raise RuntimeError("combinational loop at %s" % net)
        stack.add(net)
        cell, name, connections, pin = drivers[net]
        scope = {"ALL": mask}
        for input_pin in cells[cell]["inputs"]:
            scope[input_pin] = evaluate(connections.get(input_pin, "1'b0"), stack)
        function = cells[cell]["outputs"][pin]
        if function not in code:
            code[function] = compile_function(function)
        values[net] = eval(code[function], {}, scope) & mask
        stack.discard(net)
        return values[net]

    sys.setrecursionlimit(100000)
    for net in list(drivers):
        evaluate(net, set())
    for lhs, rhs in assigns:
        values[lhs] = values.get(rhs, 0)
    return values, states, mask


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser(fromfile_prefix_chars="@")
    parser.convert_arg_line_to_args = lambda line: [] if line.startswith("#") or not line.strip() else [line.strip()]
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--target", action="append", default=[], help="NAME=EXPRESSION")
    parser.add_argument("--check", action="append", default=[], help="NET=EXPRESSION that the net must carry")
    parser.add_argument("--describe", action="append", default=[], help="register instance")
    parser.add_argument("--bias", action="append", default=[], help="INSTANCE_REGEX=PROBABILITY of a held one")
    parser.add_argument("--width", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    instances, assigns = read_netlist(arguments.netlist, arguments.top)
    bias = [(key, float(value)) for key, value in (item.rsplit("=", 1) for item in arguments.bias)]
    values, states, mask = simulate(cells, instances, assigns, arguments.width, arguments.seed, bias)
    by_name = {name: (cell, connections) for cell, name, connections in instances}

    def state(name):
        if name not in by_name:
            raise KeyError("no instance %s" % name)
        cell, connections = by_name[name]
        if "Q" in connections:
            return values[connections["Q"]]
        if "QN" in connections:
            return ~values[connections["QN"]] & mask
        raise KeyError("register %s has no Q or QN" % name)

    failed = False
    for name in arguments.describe:
        if name not in by_name:
            print("register %s: no such instance" % name)
            failed = True
            continue
        cell, connections = by_name[name]
        print("register %s (%s)" % (name, cell))
        for pin in ("Q", "QN", "D", "CLK", "SE", "SI"):
            if pin in connections:
                print("  %-4s %s" % (pin, connections[pin]))

    def port(name):
        if name not in values:
            raise KeyError("no net %s" % name)
        return values[name]

    for item in arguments.check:
        net, expression = item.split("=", 1)
        target = eval(expression, {"state": state, "port": port, "net": port, "mask": mask}) & mask
        if net not in values:
            print("check %s: no such net" % net)
            failed = True
        elif target in (0, mask):
            print("check %s: the patterns never vary" % net)
            failed = True
        elif values[net] == target:
            print("check %s: carries %s" % (net, expression))
        else:
            print("check %s: FAIL, does not carry %s" % (net, expression))
            failed = True

    for item in arguments.target:
        label, expression = item.split("=", 1)
        target = eval(expression, {"state": state, "port": port, "net": port, "mask": mask}) & mask
        ones = bin(target).count("1")
        print("target %s: %d of %d patterns high" % (label, ones, arguments.width))
        if ones in (0, arguments.width):
            print("  the patterns never vary, so no net can be told apart")
            failed = True
            continue
        found = 0
        for net, word in sorted(values.items()):
            if net.startswith("1'b"):
                continue
            if word == target:
                print("  true        %s" % net)
                found += 1
            elif word == (~target & mask):
                print("  complement  %s" % net)
                found += 1
        if not found:
            print("  no net")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
