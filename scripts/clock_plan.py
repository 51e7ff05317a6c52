#!/usr/bin/env python3
"""Planned clock paths at ss and planned clock power at tt, from the Liberty's tables."""

import argparse
import math
import re
import sys
from collections import defaultdict

from clock_budget import PREFIX, BudgetError, Model, Table, arc_of, attribute, children, closing, numbers, read_cells, rst_table

# a net that joins pins within a box of half-perimeter s is taken as 1.3 s of wire
SPREAD = 1.3

# sizes by load, as the clock stage sizes its cells
SIZES = {
    "clkbuf": [("clkbuf_4", 0.035), ("clkbuf_8", 0.070), ("clkbuf_16", math.inf)],
    "sdlclkp": [("sdlclkp_2", 0.030), ("sdlclkp_4", math.inf)],
}

CELLS = ["buf_4", "mux2_8", "clkbuf_4", "clkbuf_8", "clkbuf_16", "sdlclkp_2", "sdlclkp_4", "sdfxtp_1", "sdfxtp_4"]

# wires of the levels, um
PORT_WIRE = 20
ROOT_WIRE = 90
FAR_TRUNK = 1900
NEAR_TRUNK = 500
BRANCH_WIRE = 600
HUB_WIRE = SPREAD * 300
FIRST_WIRE = SPREAD * 400
GATED_LEAF_WIRE = SPREAD * 250
LEAF_WIRE = SPREAD * 150
DIVIDER_WIRE = 75
DIVIDER_BUFFER_WIRE = 60
REGION_ROOT_WIRE = 80
HALF_REGION_WIRE = 2300 + SPREAD * 600
HCLK_REGION_WIRE = 300 + SPREAD * 600

# cells and sinks of the clk_core tree
SECTORS = 8
HUBS = 131
FIRST_LEVEL = 64
RUNNING_GATES = 3 + 39
IDLE_GATES = 64 + 584
UNGATED_LEAVES = 165
RUNNING_LEAVES = 75
IDLE_LEAVES = 1180
UNGATED_REGISTERS = 1845
RUNNING_REGISTERS = 2 * 356 + 32
IDLE_REGISTERS = 64 * 114

# clk_half and hclk trees
REGIONS = 6
HALF_LEAVES = 19
HALF_REGISTERS = 170
HCLK_LEAVES = 22
HCLK_REGISTERS = 274

VOLTAGE = 1.8
MHZ = {"clk_core": 83.33, "clk_half": 41.67, "hclk": 50.0}


def sized(cell, load):
    if cell not in SIZES:
        return cell
    for size, limit in SIZES[cell]:
        if load <= limit:
            return size


def pins(item, masters, model):
    return sum(count * model.pin(PREFIX + masters.get(load, load)) for count, load in item["loads"])


def resolve(stages, model):
    # sizes from the leaves up, since each load is the input of the stage below
    masters = {}
    for item in reversed(stages):
        masters[item["name"]] = sized(item["cell"], item["wire"] * model.capacitance + pins(item, masters, model))
    return masters


def stage(name, cell, wire, loads, **extra):
    return dict(name=name, cell=cell, wire=wire, loads=loads, **extra)


def paths():
    core_root = [
        stage("port into the root mux", "buf_4", PORT_WIRE, [(1, "mux2_8")]),
        stage("root mux to the sector trunks and the divider", "mux2_8", ROOT_WIRE, [(SECTORS, "clkbuf_16"), (1, "sdfxtp_4")]),
    ]
    per_sector = math.ceil(HUBS / SECTORS)

    def sector(trunk):
        return [
            stage("sector trunk to the branch repeaters", "clkbuf_16", trunk, [(per_sector, "branch repeater to its hub")]),
            stage("branch repeater to its hub", "clkbuf_16", BRANCH_WIRE, [(1, "clkbuf_16")]),
        ]

    gated = [
        stage("hub to gate copies", "clkbuf_16", HUB_WIRE, [(12, "gate copy to its leaves")]),
        stage("gate copy to its leaves", "sdlclkp", FIRST_WIRE, [(2, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", GATED_LEAF_WIRE, [(12, "sdfxtp_1")]),
    ]
    ungated = [
        stage("hub to first-level buffers", "clkbuf_16", HUB_WIRE, [(12, "first-level buffer to leaves")]),
        stage("first-level buffer to leaves", "clkbuf", FIRST_WIRE, [(8, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", LEAF_WIRE, [(16, "sdfxtp_1")]),
    ]
    half = core_root + [
        stage("divider, clock to output", "sdfxtp_4", DIVIDER_WIRE, [(1, "clkbuf_8"), (2, "sdfxtp_1")]),
        stage("divider buffer to the clk_half root mux", "clkbuf_8", DIVIDER_BUFFER_WIRE, [(1, "mux2_8")]),
        stage("clk_half root mux to the region repeaters", "mux2_8", REGION_ROOT_WIRE, [(REGIONS, "clkbuf_16")]),
        stage("region repeater to its leaves", "clkbuf_16", HALF_REGION_WIRE, [(8, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", LEAF_WIRE, [(16, "sdfxtp_1")]),
    ]
    hclk = [
        stage("port into the root mux", "buf_4", PORT_WIRE, [(1, "mux2_8")]),
        stage("root mux to the region repeaters", "mux2_8", REGION_ROOT_WIRE, [(REGIONS, "clkbuf_16")]),
        stage("region repeater to its leaves", "clkbuf_16", HCLK_REGION_WIRE, [(8, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", LEAF_WIRE, [(16, "sdfxtp_1")]),
    ]
    return {
        f"clk_core, gated register, far sector ({FAR_TRUNK} um trunk)": core_root + sector(FAR_TRUNK) + gated,
        f"clk_core, ungated register, far sector ({FAR_TRUNK} um trunk)": core_root + sector(FAR_TRUNK) + ungated,
        f"clk_core, gated register, near sector ({NEAR_TRUNK} um trunk)": core_root + sector(NEAR_TRUNK) + gated,
        "clk_half, register": half,
        "hclk, register": hclk,
    }


def levels():
    # each level: its clock, cells, whether its output runs in the workload, average loads per cell,
    # and the level that drives it
    def level(clock, name, cell, count, wire, loads, parent, running=True, cycles=1):
        return stage(name, cell, wire, loads, clock=clock, count=count, parent=parent, running=running, cycles=cycles)

    return [
        level("clk_core", "root mux", "mux2_8", 1, ROOT_WIRE, [(SECTORS, "sector trunk"), (1, "sdfxtp_4")], "port"),
        # trunks at the mean of the far and near sectors
        level("clk_core", "sector trunk", "clkbuf_16", SECTORS, (FAR_TRUNK + NEAR_TRUNK) / 2,
              [(HUBS / SECTORS, "branch repeater")], "root mux"),
        level("clk_core", "branch repeater", "clkbuf_16", HUBS, BRANCH_WIRE, [(1, "hub")], "sector trunk"),
        level("clk_core", "hub", "clkbuf_16", HUBS, HUB_WIRE,
              [(FIRST_LEVEL / HUBS, "first-level buffer"), (RUNNING_GATES / HUBS, "gate, rotators and register file"),
               (IDLE_GATES / HUBS, "gate, sequence table")], "branch repeater"),
        level("clk_core", "first-level buffer", "clkbuf", FIRST_LEVEL, FIRST_WIRE,
              [(UNGATED_LEAVES / FIRST_LEVEL, "leaf, ungated")], "hub"),
        level("clk_core", "gate, rotators and register file", "sdlclkp", RUNNING_GATES, FIRST_WIRE,
              [(RUNNING_LEAVES / RUNNING_GATES, "leaf, rotators and register file")], "hub"),
        level("clk_core", "gate, sequence table", "sdlclkp", IDLE_GATES, FIRST_WIRE,
              [(IDLE_LEAVES / IDLE_GATES, "leaf, sequence table")], "hub", running=False),
        level("clk_core", "leaf, ungated", "clkbuf", UNGATED_LEAVES, LEAF_WIRE,
              [(UNGATED_REGISTERS / UNGATED_LEAVES, "sdfxtp_1")], "first-level buffer"),
        level("clk_core", "leaf, rotators and register file", "clkbuf", RUNNING_LEAVES, GATED_LEAF_WIRE,
              [(RUNNING_REGISTERS / RUNNING_LEAVES, "sdfxtp_1")], "gate, rotators and register file"),
        level("clk_core", "leaf, sequence table", "clkbuf", IDLE_LEAVES, GATED_LEAF_WIRE,
              [(IDLE_REGISTERS / IDLE_LEAVES, "sdfxtp_1")], "gate, sequence table", running=False),
        # the divider's clock pin runs at the clk_core rate, twice in each clk_half cycle
        level("clk_half", "divider", "sdfxtp_4", 1, DIVIDER_WIRE, [(1, "divider buffer"), (2, "sdfxtp_1")], "root mux",
              cycles=2),
        level("clk_half", "divider buffer", "clkbuf_8", 1, DIVIDER_BUFFER_WIRE, [(1, "clk_half root mux")], "divider"),
        level("clk_half", "clk_half root mux", "mux2_8", 1, REGION_ROOT_WIRE, [(REGIONS, "clk_half region repeater")],
              "divider buffer"),
        level("clk_half", "clk_half region repeater", "clkbuf_16", REGIONS, HALF_REGION_WIRE,
              [(HALF_LEAVES / REGIONS, "clk_half leaf")], "clk_half root mux"),
        level("clk_half", "clk_half leaf", "clkbuf", HALF_LEAVES, LEAF_WIRE, [(HALF_REGISTERS / HALF_LEAVES, "sdfxtp_1")],
              "clk_half region repeater"),
        level("hclk", "hclk root mux", "mux2_8", 1, REGION_ROOT_WIRE, [(REGIONS, "hclk region repeater")], "port"),
        level("hclk", "hclk region repeater", "clkbuf_16", REGIONS, HCLK_REGION_WIRE, [(HCLK_LEAVES / REGIONS, "hclk leaf")],
              "hclk root mux"),
        level("hclk", "hclk leaf", "clkbuf", HCLK_LEAVES, LEAF_WIRE, [(HCLK_REGISTERS / HCLK_LEAVES, "sdfxtp_1")],
              "hclk region repeater"),
    ]


# internal power
def power_table(body):
    if "index_2" in body:
        return Table(body)
    # a table of the input slew alone, held flat across the load
    index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
    values = re.search(r'values\s*\(\s*"([^"]*)"', body)
    if not (index_1 and values):
        raise BudgetError("power table without an index")
    table = Table.__new__(Table)
    table.slews = numbers(index_1.group(1))
    table.loads = [0.0, 1.0]
    table.values = [[value, value] for value in numbers(values.group(1))]
    if len(table.values) != len(table.slews):
        raise BudgetError("power table of the wrong size")
    return table


def read_energy(path, names):
    text = open(path).read()
    energy = {}
    for name in names:
        match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not match:
            raise BudgetError(f"{path}: no cell {name}")
        body = text[match.end():closing(text, match.end() - 1)]
        arcs = defaultdict(list)
        for kind, pin, pin_body in children(body)[0]:
            if kind != "pin":
                continue
            for group, _, group_body in children(pin_body)[0]:
                if group != "internal_power":
                    continue
                tables, own = children(group_body)
                tables = {table_kind: table_body for table_kind, _, table_body in tables}
                if "rise_power" not in tables or "fall_power" not in tables:
                    raise BudgetError(f"{name}: internal power of pin {pin} without rise and fall")
                related = attribute(own, "related_pin") or pin
                arcs[(related, pin)].append((power_table(tables["rise_power"]), power_table(tables["fall_power"])))
        energy[name] = arcs
    return energy


def cycle_energy(energy, master, slew, load, running, cycles):
    # The rise and fall tables of this library carry half the load's C V^2 each, with opposite
    # signs, so only their sum per cycle is the cell's own energy.
    source, target = arc_of(PREFIX + master)
    arcs = energy[PREFIX + master]

    def mean(key):
        groups = arcs[key]
        return sum(rise(slew, load) + fall(slew, load) for rise, fall in groups) / len(groups)

    total = cycles * mean((source, source)) if arcs.get((source, source)) else 0.0
    if running:
        if not arcs.get((source, target)):
            raise BudgetError(f"{master}: no internal power from {source} to {target}")
        total += mean((source, target))
    return total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--tt-liberty", required=True, help="typical-corner Liberty, for the power")
    parser.add_argument("--ohm-per-um", type=float, required=True, help="clock wire resistance")
    parser.add_argument("--ff-per-um", type=float, required=True, help="clock wire capacitance")
    arguments = parser.parse_args()

    names = [PREFIX + name for name in CELLS]
    slow = Model(read_cells(arguments.liberty, names), arguments.ohm_per_um, arguments.ff_per_um / 1000.0)
    typical = Model(read_cells(arguments.tt_liberty, names), arguments.ohm_per_um, arguments.ff_per_um / 1000.0)
    energy = read_energy(arguments.tt_liberty, names)

    # paths at ss
    for title, stages in paths().items():
        masters = resolve(stages, slow)
        rows = []
        slew = 0.0
        arrival = 0.0
        for item in stages:
            master = masters[item["name"]]
            if master == "buf_4":
                result = slow.port(PREFIX + master, item["wire"], pins(item, masters, slow))
            else:
                result = slow.stage(PREFIX + master, slew, item["wire"], pins(item, masters, slow))
            arrival += result["cell"] + result["net"]
            rows.append([item["name"], master, f"{item['wire']:.0f}", f"{result['load']:.4f}", f"{slew:.3f}",
                         f"{result['cell']:.3f}", f"{result['net']:.3f}", f"{result['slew']:.3f}", f"{arrival:.3f}"])
            slew = result["slew"]
        print(f".. table:: planned path, {title}, ss_100C_1v60\n")
        print(rst_table(["stage", "cell", "wire um", "load pF", "slew in", "cell", "wire", "slew", "arrival"], rows))
        print()

    # power at tt
    # Cells are sized by their loads at ss, as the clock stage sizes them. A level drives the
    # average of its loads, over the wire of a full group.
    stages = levels()
    masters = resolve(stages, slow)
    slews = {"port": typical.port(PREFIX + "buf_4", PORT_WIRE, typical.pin(PREFIX + "mux2_8"))["slew"]}
    rows = []
    totals = defaultdict(float)
    for item in stages:
        master = masters[item["name"]]
        slew = slews[item["parent"]]
        result = typical.stage(PREFIX + master, slew, item["wire"], pins(item, masters, typical))
        slews[item["name"]] = result["slew"]
        picojoules = cycle_energy(energy, master, slew, result["load"], item["running"], item["cycles"])
        megahertz = MHZ[item["clock"]]
        internal = item["count"] * picojoules * megahertz
        switching = item["count"] * result["load"] * VOLTAGE ** 2 * megahertz if item["running"] else 0.0
        totals[item["clock"]] += internal + switching
        fanout = sum(count for count, _ in item["loads"])
        rows.append([item["clock"], item["name"], master, f"{item['count']:,}", "yes" if item["running"] else "no",
                     f"{fanout:.1f}", f"{item['wire']:.0f}", f"{result['load']:.4f}", f"{slew:.3f}",
                     f"{picojoules * 1000:.1f}", f"{internal:.1f}", f"{switching:.1f}", f"{internal + switching:.1f}"])
    for clock, value in totals.items():
        rows.append([clock, "total", "", "", "", "", "", "", "", "", "", "", f"{value:.1f}"])
    rows.append(["all", "total", "", "", "", "", "", "", "", "", "", "", f"{sum(totals.values()):.1f}"])
    frequencies = ", ".join(f"{clock} {value:g} MHz" for clock, value in MHZ.items())
    print(f".. table:: planned clock power, tt_025C_1v80, {VOLTAGE:g} V, {frequencies}\n")
    print(rst_table(["clock", "level", "cell", "cells", "running", "fanout", "wire um", "load pF", "slew in",
                     "internal fJ/cycle", "internal uW", "switching uW", "total uW"], rows))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError) as error:
        print(f"clock_plan: {error}", file=sys.stderr)
        sys.exit(2)
