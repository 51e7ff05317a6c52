#!/usr/bin/env python3
"""Merge the layout's clock-gate copies back into their gates, in a copy of the routed netlist for the equivalence check."""

import argparse
import re
import sys

GATE = re.compile(r"^ sky130_fd_sc_hd__(sdlclkp_\d+) (\S+)\s+\((.*)\);$")
CELL = re.compile(r"^ (sky130_fd_sc_hd__\S+) (\S+)\s+\((.*)\);$")
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")
COPY = re.compile(r"^gate_copy_\d+_(\S+)$")
# cells that pass a signal on from A, unchanged to X or inverted to Y
PASSING = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkdlybuf4s\d+|buf|dlygate4sd\d|dlymetal6s\ds)_\d+$")
INVERTING = re.compile(r"^sky130_fd_sc_hd__(inv|clkinv)_\d+$")
# AND and OR gates and their inverting twins, which the repairs may swap with an inverter
TWINS = re.compile(r"^sky130_fd_sc_hd__(n?)(and|or)([234])_\d+$")


class MergeError(Exception):
    pass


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
    arguments = parser.parse_args()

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
                driver[net.strip()] = name

    def root(net):
        # follow a net back through buffers and inverters to the net that none of them drives,
        # counting the inversions
        seen = set()
        inverted = False
        while net in driver and net not in seen:
            seen.add(net)
            name = driver[net]
            _, master, pins = cells[name]
            if INVERTING.match(master):
                inverted = not inverted
            elif not PASSING.match(master):
                break
            net = pins["A"].strip()
        return net, inverted

    def alike(first, second):
        # two roots carry the same signal: the same net in the same sense, or an AND (OR) and
        # its inverting twin of the same inputs, in the opposite sense
        if first == second:
            return True
        (first_net, first_inverted), (second_net, second_inverted) = first, second
        if first_net not in driver or second_net not in driver:
            return False
        first_cell, second_cell = cells[driver[first_net]], cells[driver[second_net]]
        first_kind, second_kind = TWINS.match(first_cell[1]), TWINS.match(second_cell[1])
        if not first_kind or not second_kind or first_kind.group(2, 3) != second_kind.group(2, 3):
            return False
        if (first_inverted != second_inverted) != (first_kind.group(1) != second_kind.group(1)):
            return False
        inputs = lambda pins: sorted(root(net.strip()) for pin, net in pins.items() if pin in "ABCD")
        return inputs(first_cell[2]) == inputs(second_cell[2])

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
        # inverters, or from the inverting twin of the gate's driver
        for pin in ("GATE", "SCE", "CLK"):
            copy_root, gate_root = root(copy_pins[pin].strip()), root(gate_pins[pin].strip())
            if not alike(copy_root, gate_root):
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
