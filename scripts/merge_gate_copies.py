#!/usr/bin/env python3
"""Merge the layout's clock-gate copies back into their gates, in a copy of the routed netlist for the equivalence check."""

import argparse
import itertools
import re
import sys

GATE = re.compile(r"^ sky130_fd_sc_hd__(sdlclkp_\d+) (\S+)\s+\((.*)\);$")
CELL = re.compile(r"^ (sky130_fd_sc_hd__\S+) (\S+)\s+\((.*)\);$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COPY = re.compile(r"^gate_copy_\d+_(\S+)$")
# cells that pass a signal on from A, unchanged to X or inverted to Y
PASSING = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s\d+|buf|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")


LIBERTY_ITEM = re.compile(r'cell \("([^"]+)"\)|pin \("([^"]+)"\)|(?<![\w])function\s*:\s*"([^"]+)"|\b(ff|latch|statetable)\s*\(')
# cones are compared over this many gates beyond the buffers and inverters, and this many inputs
CONE_DEPTH = 3
CONE_INPUTS = 10


class MergeError(Exception):
    pass


def read_functions(path):
    """The Boolean function of every output pin of the library's combinational cells."""
    functions = {}
    sequential = set()
    cell = pin = None
    with open(path) as file:
        for match in LIBERTY_ITEM.finditer(file.read()):
            if match.group(1):
                cell, pin = match.group(1), None
            elif match.group(2):
                pin = match.group(2)
            elif match.group(3) and cell and pin:
                try:
                    functions[(cell, pin)] = parse_function(match.group(3))
                except MergeError:
                    # a cell whose function this reader cannot take stays a cone's input
                    pass
            elif match.group(4) and cell:
                sequential.add(cell)
    return {key: value for key, value in functions.items() if key[0] not in sequential}


def parse_function(text):
    """A Liberty function as a tree of ("or"|"and", parts), ("not", part), ("pin", name) and ("const", value)."""
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!&|+*()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        parts = [both()]
        while peek() in ("|", "+"):
            take()
            parts.append(both())
        return parts[0] if len(parts) == 1 else ("or", parts)

    def both():
        parts = [single()]
        while peek() in ("&", "*") or (peek() is not None and peek() not in ("|", "+", ")")):
            if peek() in ("&", "*"):
                take()
            parts.append(single())
        return parts[0] if len(parts) == 1 else ("and", parts)

    def single():
        if peek() is None:
            raise MergeError(f"cannot read the function '{text}' in the Liberty")
        token = take()
        if token in ("0", "1"):
            node = ("const", token == "1")
        elif token == "!":
            node = ("not", single())
        elif token == "(":
            node = either()
            if take() != ")":
                raise MergeError(f"unbalanced function '{text}' in the Liberty")
        else:
            node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = either()
    if position != len(tokens):
        raise MergeError(f"cannot read the function '{text}' in the Liberty")
    return tree


def instances(lines):
    # every cell of the netlist sits on one line, which the writer's layout gives
    joined, pending = [], None
    for line in lines:
        if pending is not None:
            pending += " " + line.strip()
            if line.rstrip().endswith(");"):
                joined.append(pending)
                pending = None
            continue
        if line.startswith(" sky130_fd_sc_hd__") and not line.rstrip().endswith(");"):
            pending = line.rstrip()
            continue
        joined.append(line.rstrip("\n"))
    if pending is not None:
        raise MergeError("netlist ends inside a cell")
    return joined


def flat(name):
    return re.sub(r"[.\[\]]", "_", name.replace("\\", ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--liberty", help="Liberty whose functions let a copy's enable be a rebuilt cone of its gate's")
    arguments = parser.parse_args()
    functions = read_functions(arguments.liberty) if arguments.liberty else {}

    lines = instances(open(arguments.netlist).read().splitlines())
    driver = {}
    cells = {}
    for index, line in enumerate(lines):
        match = CELL.match(line)
        if not match:
            continue
        master, name, body = match.groups()
        pins = dict(PIN.findall(body))
        cells[name] = (index, master, pins)
        for pin, net in pins.items():
            if pin in ("X", "Q", "GCLK", "Y"):
                driver[net.strip()] = (name, pin)

    def root(net):
        # follow a net back through buffers and inverters to the net that none of them drives,
        # counting the inversions
        seen = set()
        inverted = False
        while net in driver and net not in seen:
            seen.add(net)
            name, _ = driver[net]
            _, master, pins = cells[name]
            if INVERTING.match(master):
                inverted = not inverted
            elif not PASSING.match(master):
                break
            net = pins["A"].strip()
        return net, inverted

    def cone(net, depth):
        # the net as a function of the nets this many gates back, through buffers and inverters
        net, inverted = root(net)
        node = ("pin", net)
        if depth and net in driver:
            name, output = driver[net]
            _, master, pins = cells[name]
            function = functions.get((master, output))
            if function is not None:
                node = ("cell", function, {pin: cone(value.strip(), depth - 1) for pin, value in pins.items()})
        return ("not", node) if inverted else node

    def inputs(node, found):
        if node[0] == "pin":
            found.add(node[1])
        elif node[0] == "const":
            pass
        elif node[0] == "not":
            inputs(node[1], found)
        else:
            for part in node[2].values():
                inputs(part, found)
        return found

    def value(node, assignment, pins=None):
        kind = node[0]
        if kind == "const":
            return node[1]
        if kind == "pin":
            return value(pins[node[1]], assignment) if pins is not None else assignment[node[1]]
        if kind == "not":
            return not value(node[1], assignment, pins)
        if kind == "and":
            return all(value(part, assignment, pins) for part in node[1])
        if kind == "or":
            return any(value(part, assignment, pins) for part in node[1])
        return value(node[1], assignment, node[2])

    def same_function(copy_net, gate_net):
        # equal over every value of the nets that the two cones stop at, each cone taken to its
        # own depth, since a repair may have rebuilt either side
        for copy_depth, gate_depth in itertools.product(range(CONE_DEPTH + 1), repeat=2):
            copy_cone, gate_cone = cone(copy_net, copy_depth), cone(gate_net, gate_depth)
            names = sorted(inputs(copy_cone, set()) | inputs(gate_cone, set()))
            if len(names) > CONE_INPUTS:
                continue
            if all(value(copy_cone, assignment) == value(gate_cone, assignment)
                   for assignment in (dict(zip(names, bits)) for bits in itertools.product((False, True), repeat=len(names)))):
                return True
        return False

    gates = {}
    copies = {}
    for name, (index, master, pins) in cells.items():
        if not master.startswith("sky130_fd_sc_hd__sdlclkp_"):
            continue
        copy = COPY.match(name)
        if copy:
            copies[name] = copy.group(1)
        else:
            gates[flat(name)] = name
    if not copies:
        raise MergeError("no gate copies in the netlist")

    merged = {}
    for name, original_flat in copies.items():
        if original_flat not in gates:
            raise MergeError(f"{name}: no gate {original_flat}")
        original = gates[original_flat]
        _, _, copy_pins = cells[name]
        _, _, gate_pins = cells[original]
        # the enable, test enable and clock of a copy are its gate's, through buffers and pairs of
        # inverters, or through a cone that the repairs rebuilt from the same nets
        for pin in ("GATE", "SCE", "CLK"):
            if not same_function(copy_pins[pin].strip(), gate_pins[pin].strip()):
                copy_root, gate_root = root(copy_pins[pin].strip()), root(gate_pins[pin].strip())
                raise MergeError(f"{name}: {pin} from {copy_root}, its gate's from {gate_root}")
        merged[cells[name][0]] = f" assign {copy_pins['GCLK'].strip()} = {gate_pins['GCLK'].strip()};"

    with open(arguments.output, "w") as output:
        for index, line in enumerate(lines):
            output.write(merged.get(index, line) + "\n")
    print(f"merged {len(merged)} gate copies into {len(set(copies.values()))} gates")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except MergeError as error:
        print(f"merge_gate_copies: {error}", file=sys.stderr)
        sys.exit(2)
