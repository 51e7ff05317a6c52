#!/usr/bin/env python3
"""Spare islands of a final DEF: where they stand, the units within their reach and their cells."""

import argparse
import collections
import re
import sys
import textwrap

REACH_UM = 300.0
TIE = "sky130_fd_sc_hd__conb_1"
CLOCK_GATE = re.compile(r"^sky130_fd_sc_hd__sdlclkp_\d+$")
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "LO", "HI"}
SPARE = re.compile(r"^spare_([a-z0-9]+)_([a-z0-9]+)_(\d+)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
BEGIN = ".. spare islands: generated text begins"
END = ".. spare islands: generated text ends"


class DefError(Exception):
    pass


def read_def(path):
    """Components as name: (master, x, y) in um, and nets as name: (use, [(instance, pin)])."""
    units = None
    components = {}
    nets = {}
    section = None
    statement = ""
    with open(path) as file:
        for line in file:
            if units is None:
                match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = int(match.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END "):
                section = None
                continue
            if section == "components":
                match = COMPONENT.match(line)
                if match:
                    name, master, x, y = match.groups()
                    components[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
            elif section == "nets":
                if line.lstrip().startswith("- "):
                    statement = line
                else:
                    statement += line
                if statement and statement.rstrip().endswith(";"):
                    head = statement.strip()[2:]
                    name, _, rest = head.partition(" ")
                    pins, _, properties = rest.partition("+")
                    use = re.search(r"\+ USE (\w+)", "+" + properties)
                    nets[name.replace("\\", "")] = (use.group(1) if use else "SIGNAL",
                                                    [(inst.replace("\\", ""), pin) for inst, pin in CONNECTION.findall(pins)])
                    statement = ""
    if units is None or not components:
        raise DefError(f"{path}: no units or no components")
    return components, nets


def clock_cells(components, nets):
    """The clock muxes and the divider with the buffers between it and the clk_half mux."""
    cells = {name for name in components if name.startswith("u_clk_mux_")}
    pin_net = {}
    driver = {}
    for net, (_, connections) in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
            if pin in OUTPUTS:
                driver[net] = (inst, pin)
    half = [name for name in cells if name.startswith("u_clk_mux_half.")]
    if len(half) != 1:
        raise DefError(f"{len(half)} cells in u_clk_mux_half, where one is expected")
    inst, pin = half[0], "A0"
    for _ in range(8):
        net = pin_net.get((inst, pin))
        if net not in driver:
            raise DefError(f"nothing drives {inst}/{pin} on the way to the divider")
        inst, out = driver[net]
        cells.add(inst)
        if out == "Q":
            return cells
        pin = "A"
    raise DefError("no divider within eight cells of the clk_half mux")


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--doc", help="reStructuredText file whose generated block is written again")
    parser.add_argument("--commit", default="", help="commit of the flow that built the DEF")
    arguments = parser.parse_args()
    try:
        components, nets = read_def(arguments.def_file)
        clocks = clock_cells(components, nets)
    except (DefError, OSError) as error:
        print(f"spare_islands: {error}", file=sys.stderr)
        return 2

    faults = []
    islands = collections.defaultdict(list)
    kinds = collections.defaultdict(collections.Counter)
    for name, (master, x, y) in components.items():
        match = SPARE.match(name)
        if match:
            islands[match.group(1)].append((x, y))
            kinds[match.group(1)][(match.group(2), master.replace("sky130_fd_sc_hd__", ""))] += 1
        elif name.startswith("spare_"):
            faults.append(f"{name} does not follow spare_<island>_<kind>_<n>")
    if not islands:
        print(f"spare_islands: no spare cells in {arguments.def_file}", file=sys.stderr)
        return 2
    masters = collections.defaultdict(set)
    for counts in kinds.values():
        for kind, cell in counts:
            masters[kind].add(cell)
    for kind, cells in sorted(masters.items()):
        if len(cells) > 1:
            faults.append(f"spare kind {kind} stands as {', '.join(sorted(cells))}, so a repair resized one")
    centres = {name: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for name, points in islands.items()}
    spreads = {name: max(manhattan(point, centres[name]) for point in points) for name, points in islands.items()}

    # every spare input on a net of its island's tie cells, no output on a net
    for net, (_, connections) in nets.items():
        spares = [(inst, pin) for inst, pin in connections if inst.startswith("spare_")]
        if not spares:
            continue
        others = [f"{inst}/{pin}" for inst, pin in connections if not inst.startswith("spare_")]
        drivers = [(inst, pin) for inst, pin in spares if pin in OUTPUTS]
        if others or len(drivers) != 1 or drivers[0][1] != "LO" or components[drivers[0][0]][0] != TIE:
            faults.append(f"net {net} joins the spares {', '.join(f'{i}/{p}' for i, p in spares[:3])}"
                          + (f" to {', '.join(others[:3])}" if others else " without a single spare tie cell driving it"))

    # the units' cells, each against its nearest island
    unit_points = collections.defaultdict(list)
    for name, (master, x, y) in components.items():
        match = re.match(r"^(u_[^.]+)\.", name)
        if not match or master.startswith("sky130_sram_") or master == TIE or name in clocks or CLOCK_GATE.match(master):
            continue
        unit_points[match.group(1)].append((x, y))
    serves = collections.defaultdict(dict)
    farthest = {}
    nearest = {}
    for unit, points in sorted(unit_points.items()):
        farthest[unit] = (0.0, "")
        for point in points:
            island = min(centres, key=lambda name: manhattan(point, centres[name]))
            distance = manhattan(point, centres[island])
            serves[island][unit] = max(serves[island].get(unit, 0.0), distance)
            farthest[unit] = max(farthest[unit], (distance, island))
        centroid = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        island = min(centres, key=lambda name: manhattan(centroid, centres[name]))
        nearest[unit] = (island, manhattan(centroid, centres[island]))
        if farthest[unit][0] > REACH_UM:
            faults.append(f"{unit}: a cell {farthest[unit][0]:.0f} um from the nearest island, over {REACH_UM:.0f} um")

    order = sorted(centres, key=lambda name: (centres[name][0], centres[name][1]))
    mix = collections.Counter()
    for name in order:
        for key, count in kinds[name].items():
            mix[key] = min(mix[key], count) if key in mix else count
    count = sum(len(points) for points in islands.values())
    lines = textwrap.wrap(f"Generated by ``scripts/spare_islands.py`` from ``{arguments.def_file}``"
                          + (f", built by the flow of commit ``{arguments.commit}``" if arguments.commit else "")
                          + f": {count} spare cells in {len(islands)} island{'s' if len(islands) > 1 else ''}.", 100)
    lines.append("")
    header = ("island", "centre x, y (um)", "cells", "spread (um)", "units served, farthest cell (um)")
    rows = []
    for name in order:
        served = ", ".join(f"{unit} {distance:.0f}" for unit, distance in
                           sorted(serves[name].items(), key=lambda item: -item[1]))
        rows.append((f"``{name}``", f"{centres[name][0]:.1f}, {centres[name][1]:.1f}", str(len(islands[name])),
                     f"{spreads[name]:.1f}", served or "none"))
    lines += table(header, rows)
    lines.append("")
    header = ("kind", "cell", "each island", "islands with more")
    rows = []
    for (kind, cell), count in sorted(mix.items(), key=lambda item: (item[0][0] == "tie", item[0][0])):
        more = ", ".join(f"``{name}`` {kinds[name][(kind, cell)]}" for name in order if kinds[name][(kind, cell)] > count)
        rows.append((f"``{kind}``", f"``{cell}``", str(count), more or "none"))
    lines += table(header, rows)
    lines.append("")
    header = ("unit", "cells", "island nearest the centroid", "centroid to it (um)", "farthest cell (um)", "its island")
    rows = [(f"``{unit}``", str(len(unit_points[unit])), f"``{nearest[unit][0]}``", f"{nearest[unit][1]:.0f}",
             f"{farthest[unit][0]:.0f}", f"``{farthest[unit][1]}``") for unit in sorted(unit_points)]
    lines += table(header, rows, last_width=20)
    print("\n".join(lines))

    for fault in faults:
        print(f"FAIL  {fault}")
    if faults:
        return 1
    print(f"PASS  every unit within {REACH_UM:.0f} um of an island, every spare input tied, no spare output used")

    if arguments.doc:
        with open(arguments.doc) as file:
            text = file.read()
        if text.count(BEGIN) != 1 or text.count(END) != 1:
            print(f"spare_islands: {arguments.doc} has no single generated block", file=sys.stderr)
            return 2
        start = text.index(BEGIN) + len(BEGIN)
        stop = text.index(END)
        with open(arguments.doc, "w") as file:
            file.write(text[:start] + "\n\n" + "\n".join(lines) + "\n\n" + text[stop:])
    return 0


def table(header, rows, last_width=60):
    """A simple reStructuredText table whose last column runs on in lines of its own."""
    wrapped = []
    for row in rows:
        pieces = textwrap.wrap(row[-1], last_width) or [""]
        wrapped.append((*row[:-1], pieces[0]))
        wrapped += [("",) * (len(row) - 1) + (piece,) for piece in pieces[1:]]
    widths = [max(len(row[column]) for row in [header, *wrapped]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return [rule, line(header), rule, *[line(row) for row in wrapped], rule]


if __name__ == "__main__":
    sys.exit(main())
