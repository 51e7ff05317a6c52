#!/usr/bin/env python3
"""Planned clock paths and clock power."""

import argparse
import json
import math
import re
import statistics
import sys
from collections import defaultdict

from clock_budget import LN9, PREFIX, BudgetError, Model, Table, arc_of, attribute, children, closing, numbers, read_cells, rst_table

# the late derate on cells and wires of the built layout's arrivals
DERATE = 1.05

# nets shorter than this carry too little wire to calibrate on, um
CALIBRATION_LENGTH = 100.0

# nets from this length on run on the upper layers with less coupling per um, um
LONG_NET = 1000.0

# sizes by load, as the clock stage sizes its cells
SIZES = {
    "clkbuf": [("clkbuf_4", 0.035), ("clkbuf_8", 0.070), ("clkbuf_16", math.inf)],
    "sdlclkp": [("sdlclkp_2", 0.030), ("sdlclkp_4", math.inf)],
}

CELLS = ["buf_4", "mux2_8", "clkbuf_4", "clkbuf_8", "clkbuf_16", "sdlclkp_2", "sdlclkp_4", "sdfxtp_1", "sdfxtp_4"]

# wires of the levels that the built layout does not show, um
PORT_WIRE = 20
ROOT_WIRE = 90
DIVIDER_WIRE = 75
DIVIDER_BUFFER_WIRE = 60
REGION_ROOT_WIRE = 80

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


def frequencies(path):
    """Clock frequencies in MHz from design.json's periods; clk_half is clk_core divided by two."""
    periods = {clock["port"]: float(clock["period_ns"]) for clock in json.load(open(path))["clocks"]}
    return {"clk_core": 1e3 / periods["clk_core"], "clk_half": 1e3 / (2 * periods["clk_core"]),
            "hclk": 1e3 / periods["hclk"]}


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


def paths(wires):
    core_root = [
        stage("port into the root mux", "buf_4", PORT_WIRE, [(1, "mux2_8")]),
        stage("root mux to the sector trunks and the divider", "mux2_8", ROOT_WIRE, [(SECTORS, "clkbuf_16"), (1, "sdfxtp_4")]),
    ]
    per_sector = math.ceil(HUBS / SECTORS)

    def sector(trunk, hub):
        return [
            stage("sector trunk to the branch repeaters", "clkbuf_16", trunk, [(per_sector, "branch repeater to its hub")]),
            stage("branch repeater to its hub", "clkbuf", wires["branch"], [(1, hub)]),
        ]

    gated = [
        stage("hub to gate copies", "clkbuf", wires["hub"], [(12, "gate copy to its leaves")]),
        stage("gate copy to its leaves", "sdlclkp", wires["gate copy"], [(2, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", wires["leaf, gated"], [(12, "sdfxtp_1")]),
    ]
    ungated = [
        stage("hub to first-level buffers", "clkbuf", wires["hub"], [(12, "first-level buffer to leaves")]),
        stage("first-level buffer to leaves", "clkbuf", wires["first-level"], [(8, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", wires["leaf, ungated"], [(16, "sdfxtp_1")]),
    ]
    half = core_root + [
        stage("divider, clock to output", "sdfxtp_4", DIVIDER_WIRE, [(1, "clkbuf_8"), (2, "sdfxtp_1")]),
        stage("divider buffer to the clk_half root mux", "clkbuf_8", DIVIDER_BUFFER_WIRE, [(1, "mux2_8")]),
        stage("clk_half root mux to the region repeaters", "mux2_8", REGION_ROOT_WIRE, [(REGIONS, "clkbuf_16")]),
        stage("region repeater to its leaves", "clkbuf_16", wires["clk_half trunk, longest"], [(8, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", wires["clk_half leaf"], [(16, "sdfxtp_1")]),
    ]
    hclk = [
        stage("port into the root mux", "buf_4", PORT_WIRE, [(1, "mux2_8")]),
        stage("root mux to the region repeaters", "mux2_8", REGION_ROOT_WIRE, [(REGIONS, "clkbuf_16")]),
        stage("region repeater to its leaves", "clkbuf_16", wires["hclk trunk, longest"], [(8, "leaf to its registers")]),
        stage("leaf to its registers", "clkbuf", wires["hclk leaf"], [(16, "sdfxtp_1")]),
    ]
    far = wires["sector trunk, longest"]
    near = wires["sector trunk, shortest"]
    return {
        f"clk_core, gated register, far sector ({far:.0f} um trunk)": core_root + sector(far, "hub to gate copies") + gated,
        f"clk_core, ungated register, far sector ({far:.0f} um trunk)": core_root + sector(far, "hub to first-level buffers") + ungated,
        f"clk_core, gated register, near sector ({near:.0f} um trunk)": core_root + sector(near, "hub to gate copies") + gated,
        f"clk_half, register, longest region ({wires['clk_half trunk, longest']:.0f} um)": half,
        f"hclk, register, longest region ({wires['hclk trunk, longest']:.0f} um)": hclk,
    }


def levels(wires):
    # each level: its clock, cells, whether its output runs in the workload, average loads per cell,
    # and the level that drives it
    def level(clock, name, cell, count, wire, loads, parent, running=True, cycles=1):
        return stage(name, cell, wire, loads, clock=clock, count=count, parent=parent, running=running, cycles=cycles)

    return [
        level("clk_core", "root mux", "mux2_8", 1, ROOT_WIRE, [(SECTORS, "sector trunk"), (1, "sdfxtp_4")], "port"),
        level("clk_core", "sector trunk", "clkbuf_16", SECTORS, wires["sector trunk"],
              [(HUBS / SECTORS, "branch repeater")], "root mux"),
        level("clk_core", "branch repeater", "clkbuf", HUBS, wires["branch"], [(1, "hub")], "sector trunk"),
        level("clk_core", "hub", "clkbuf", HUBS, wires["hub"],
              [(FIRST_LEVEL / HUBS, "first-level buffer"), (RUNNING_GATES / HUBS, "gate, rotators and register file"),
               (IDLE_GATES / HUBS, "gate, sequence table")], "branch repeater"),
        level("clk_core", "first-level buffer", "clkbuf", FIRST_LEVEL, wires["first-level"],
              [(UNGATED_LEAVES / FIRST_LEVEL, "leaf, ungated")], "hub"),
        level("clk_core", "gate, rotators and register file", "sdlclkp", RUNNING_GATES, wires["gate copy"],
              [(RUNNING_LEAVES / RUNNING_GATES, "leaf, rotators and register file")], "hub"),
        level("clk_core", "gate, sequence table", "sdlclkp", IDLE_GATES, wires["gate copy"],
              [(IDLE_LEAVES / IDLE_GATES, "leaf, sequence table")], "hub", running=False),
        level("clk_core", "leaf, ungated", "clkbuf", UNGATED_LEAVES, wires["leaf, ungated"],
              [(UNGATED_REGISTERS / UNGATED_LEAVES, "sdfxtp_1")], "first-level buffer"),
        level("clk_core", "leaf, rotators and register file", "clkbuf", RUNNING_LEAVES, wires["leaf, gated"],
              [(RUNNING_REGISTERS / RUNNING_LEAVES, "sdfxtp_1")], "gate, rotators and register file"),
        level("clk_core", "leaf, sequence table", "clkbuf", IDLE_LEAVES, wires["leaf, gated"],
              [(IDLE_REGISTERS / IDLE_LEAVES, "sdfxtp_1")], "gate, sequence table", running=False),
        # the divider's clock pin runs at the clk_core rate, twice in each clk_half cycle
        level("clk_half", "divider", "sdfxtp_4", 1, DIVIDER_WIRE, [(1, "divider buffer"), (2, "sdfxtp_1")], "root mux",
              cycles=2),
        level("clk_half", "divider buffer", "clkbuf_8", 1, DIVIDER_BUFFER_WIRE, [(1, "clk_half root mux")], "divider"),
        level("clk_half", "clk_half root mux", "mux2_8", 1, REGION_ROOT_WIRE, [(REGIONS, "clk_half region repeater")],
              "divider buffer"),
        level("clk_half", "clk_half region repeater", "clkbuf_16", REGIONS, wires["clk_half trunk"],
              [(HALF_LEAVES / REGIONS, "clk_half leaf")], "clk_half root mux"),
        level("clk_half", "clk_half leaf", "clkbuf", HALF_LEAVES, wires["clk_half leaf"],
              [(HALF_REGISTERS / HALF_LEAVES, "sdfxtp_1")], "clk_half region repeater"),
        level("hclk", "hclk root mux", "mux2_8", 1, REGION_ROOT_WIRE, [(REGIONS, "hclk region repeater")], "port"),
        level("hclk", "hclk region repeater", "clkbuf_16", REGIONS, wires["hclk trunk"], [(HCLK_LEAVES / REGIONS, "hclk leaf")],
              "hclk root mux"),
        level("hclk", "hclk leaf", "clkbuf", HCLK_LEAVES, wires["hclk leaf"], [(HCLK_REGISTERS / HCLK_LEAVES, "sdfxtp_1")],
              "hclk region repeater"),
    ]


# the built layout
LEVELS = [
    ("core", r"_trunk_\d+_\d+$", "sector trunk"), ("core", r"_branch_", "branch"), ("core", r"_hub_", "hub"),
    ("core", r"^gate_copy", "gate copy"), ("core", r"u_icg", "netlist gate"), ("core", r"_first", "first-level"),
    ("core", r"_leaf_", "leaf"), ("core", r"_tree_delay", "tree-stage delay"), ("core", r"^clock_delay", "ECO delay"),
    ("half", r"_trunk_\d+$", "clk_half trunk"), ("half", r"_leaf_", "clk_half leaf"),
    ("half", r"_tree_delay", "clk_half delay"), ("hclk", r"_trunk_\d+$", "hclk trunk"), ("hclk", r"_leaf_", "hclk leaf"),
]


def read_built(path):
    # cells and sinks of flow/clock_arrivals.tcl, delays and arrivals without the late derate
    cells, sinks = {}, {}
    for line in open(path):
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "cell" and len(words) >= 13 and words[7] != "-" and words[8] != "-":
            cells[words[2]] = {"tree": words[1], "master": words[3].replace(PREFIX, ""), "slew_in": float(words[4]),
                               "slew_out": float(words[5]), "load": float(words[6]), "delay": float(words[7]) / DERATE,
                               "arrival": float(words[8]) / DERATE, "parent": words[9], "length": float(words[12])}
        elif words[0] == "sink":
            sinks[words[2]] = {"tree": words[1], "arrival": float(words[3]) / DERATE, "slew": float(words[4]),
                               "parent": words[5]}
    if not cells or not sinks:
        raise BudgetError(f"{path}: no cells with their nets, or no sinks (flow/clock_arrivals.tcl writes them)")
    loads = defaultdict(list)
    for name, cell in cells.items():
        loads[cell["parent"]].append(("cell", name))
    for name, sink in sinks.items():
        loads[sink["parent"]].append(("sink", name))
    for name, cell in cells.items():
        cell["level"] = next((level for tree, pattern, level in LEVELS
                              if tree == cell["tree"] and re.search(pattern, name)), "other")
        # the far end of the net: its latest load input and its slowest edge
        ends = []
        for kind, load in loads[name]:
            if kind == "cell":
                ends.append((cells[load]["arrival"] - cells[load]["delay"], cells[load]["slew_in"]))
            else:
                ends.append((sinks[load]["arrival"], sinks[load]["slew"]))
        cell["far_arrival"] = max((end[0] for end in ends), default=None)
        cell["far_slew"] = max((end[1] for end in ends), default=None)
    # gated leaves hang below a gate, past any delay cells
    for name, cell in cells.items():
        if cell["level"] != "leaf":
            continue
        parent = cell["parent"]
        while parent in cells and cells[parent]["level"] in ("tree-stage delay", "ECO delay"):
            parent = cells[parent]["parent"]
        gated = parent in cells and cells[parent]["level"] in ("gate copy", "netlist gate")
        cell["level"] = "leaf, gated" if gated else "leaf, ungated"
    return cells, sinks


def clock_arc(master):
    # the delay cells are plain buffers, which the budget's table of arcs leaves out
    if master.startswith(PREFIX + "clkdlybuf4s"):
        return ("A", "X")
    return arc_of(master)


class PlanModel(Model):
    """The load of a net is its pins and its wire, at one capacitance per um under LONG_NET and another
    from there on. The cell's output slew takes the whole load, its delay the load less the wire's
    shielded share, and the Elmore delay is scaled for the wire delay and for the far-end slew. The
    figures are fitted to a built layout."""

    def __init__(self, cells, resistance, capacitance, long_capacitance=None, wire_scale=1.0, slew_scale=LN9,
                 shield=math.inf):
        super().__init__(cells, resistance, capacitance)
        self.long_capacitance = capacitance if long_capacitance is None else long_capacitance
        self.wire_scale = wire_scale
        self.slew_scale = slew_scale
        self.shield = shield

    def wire_load(self, wire):
        return wire * (self.long_capacitance if wire >= LONG_NET else self.capacitance)

    def split(self, wire, load):
        # a built net's measured load as pins and wire
        pins = max(load - self.wire_load(wire), 0.0)
        return pins, load - pins

    def stage(self, master, slew, wire, pins, wire_cap=None):
        wire_cap = self.wire_load(wire) if wire_cap is None else wire_cap
        delay_table, slew_table = self.cells[master].arc(*clock_arc(master))
        effective = pins + wire_cap / (1 + (wire / self.shield) ** 2)
        elmore = wire * self.resistance * (wire_cap / 2 + pins) / 1000.0
        return {"master": master, "slew_in": slew, "wire": wire, "pins": pins, "load": wire_cap + pins,
                "cell": delay_table(slew, effective), "net": self.wire_scale * elmore,
                "slew": math.hypot(slew_table(slew, wire_cap + pins), self.slew_scale * elmore)}

    def built(self, cell, slew=None):
        pins, wire_cap = self.split(cell["length"], cell["load"])
        return self.stage(PREFIX + cell["master"], cell["slew_in"] if slew is None else slew, cell["length"], pins,
                          wire_cap)


def fit(cells, sinks, liberty, resistance):
    # the wire's capacitance per um on the nets whose loads are all tree cells, under LONG_NET and
    # from there on, then the scales of the Elmore delay for the wire delay and the far-end slew,
    # then the shielding length
    masters = sorted({cell["master"] for cell in cells.values()})
    library = read_cells(liberty, [PREFIX + master for master in masters])
    inputs = defaultdict(float)
    for name, cell in cells.items():
        inputs[cell["parent"]] += library[PREFIX + cell["master"]].pin(clock_arc(PREFIX + cell["master"])[0])
    for sink in sinks.values():
        inputs.pop(sink["parent"], None)
    long_nets = [cell for cell in cells.values()
                 if cell["length"] >= CALIBRATION_LENGTH and cell["far_arrival"] is not None]
    sample = [(cell["length"], cell["load"] - inputs[name]) for name, cell in cells.items()
              if cell["length"] >= CALIBRATION_LENGTH and name in inputs]
    short = [item for item in sample if item[0] < LONG_NET]
    long = [item for item in sample if item[0] >= LONG_NET]
    if not long_nets or not short or not long:
        raise BudgetError(f"the built layout lacks clock nets of {CALIBRATION_LENGTH:.0f} um to {LONG_NET:.0f} um "
                          f"or of {LONG_NET:.0f} um and more")

    def per_um(items):
        return sum(length * wire for length, wire in items) / sum(length * length for length, _ in items)

    model = PlanModel(library, resistance, per_um(short), per_um(long))
    elmores = []
    for cell in long_nets:
        pins, wire_cap = model.split(cell["length"], cell["load"])
        elmores.append(cell["length"] * resistance * (wire_cap / 2 + pins) / 1000.0)
    wire_scale = (sum((cell["far_arrival"] - cell["arrival"]) * elmore for cell, elmore in zip(long_nets, elmores))
                  / sum(elmore ** 2 for elmore in elmores))
    slew_scale = (sum(math.sqrt(max(cell["far_slew"] ** 2 - cell["slew_out"] ** 2, 0.0)) * elmore
                      for cell, elmore in zip(long_nets, elmores)) / sum(elmore ** 2 for elmore in elmores))

    def delay_error(shield):
        model.shield = shield
        return sum((model.built(cell)["cell"] - cell["delay"]) ** 2 for cell in long_nets)

    shield = min(range(500, 10001, 100), key=delay_error)
    model = PlanModel(library, resistance, model.capacitance, model.long_capacitance, wire_scale, slew_scale,
                      float(shield))
    return model, len(long_nets)


def built_wires(cells):
    # mean routed length of each level, and the longest and shortest trunks
    lengths = defaultdict(list)
    for cell in cells.values():
        lengths[cell["level"]].append(cell["length"])
    for needed in ("sector trunk", "branch", "hub", "gate copy", "first-level", "leaf, gated", "leaf, ungated",
                   "clk_half trunk", "clk_half leaf", "hclk trunk", "hclk leaf"):
        if not lengths[needed]:
            raise BudgetError(f"the built layout has no cells of the level {needed}")
    wires = {level: statistics.mean(values) for level, values in lengths.items()}
    wires["sector trunk, longest"] = max(lengths["sector trunk"])
    wires["sector trunk, shortest"] = min(lengths["sector trunk"])
    wires["clk_half trunk, longest"] = max(lengths["clk_half trunk"])
    wires["hclk trunk, longest"] = max(lengths["hclk trunk"])
    return wires


def show(caption, headers, rows):
    print(f".. table:: {caption}\n")
    print("\n".join("   " + line for line in rst_table(headers, rows).splitlines()))
    print()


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


def replay(model, cells, chain):
    # a chain of built cells from the root down, its wires and loads as built, slews by the model
    top = cells[chain[0]]
    arrival = top["arrival"] - top["delay"]
    slew = top["slew_in"]
    for name in chain:
        result = model.built(cells[name], slew)
        arrival += result["cell"] + result["net"]
        slew = result["slew"]
    return arrival, slew


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--tt-liberty", required=True, help="typical-corner Liberty, for the power")
    parser.add_argument("--ohm-per-um", type=float, required=True, help="clock wire resistance")
    parser.add_argument("--ff-per-um", type=float, required=True,
                        help="clock wire capacitance of the uncalibrated model, for the comparison")
    parser.add_argument("--built", required=True,
                        help="cells and sinks of a built layout at ss, as flow/clock_arrivals.tcl writes them")
    parser.add_argument("--design", default="design.json", help="design.json, for the clock periods")
    arguments = parser.parse_args()
    megahertz_of = frequencies(arguments.design)

    cells, sinks = read_built(arguments.built)
    calibrated, count = fit(cells, sinks, arguments.liberty, arguments.ohm_per_um)
    plain = PlanModel(calibrated.cells, arguments.ohm_per_um, arguments.ff_per_um / 1000.0)
    show(f"wire model fitted to the {count:,} clock nets of {CALIBRATION_LENGTH:.0f} um or more of the built layout",
         ["figure", "uncalibrated", "calibrated"],
         [[f"wire capacitance under {LONG_NET:.0f} um, fF/um", f"{arguments.ff_per_um:.3f}",
           f"{calibrated.capacitance * 1000:.3f}"],
          [f"wire capacitance from {LONG_NET:.0f} um on, fF/um", f"{arguments.ff_per_um:.3f}",
           f"{calibrated.long_capacitance * 1000:.3f}"],
          ["wire delay, times the Elmore delay", "1.000", f"{calibrated.wire_scale:.3f}"],
          ["far-end slew term, times the Elmore delay", f"{LN9:.3f}", f"{calibrated.slew_scale:.3f}"],
          ["shielding length, um", "none", f"{calibrated.shield:.0f}"]])

    # each level of the built trees, each net with the timer's input slew and its built wire and loads
    by_level = defaultdict(list)
    for cell in cells.values():
        if cell["far_arrival"] is None or cell["level"] == "other":
            continue
        timer_delay = cell["far_arrival"] - (cell["arrival"] - cell["delay"])
        errors = []
        for model in (plain, calibrated):
            result = model.built(cell)
            errors.append((result["cell"] + result["net"] - timer_delay, result["slew"] - cell["far_slew"]))
        by_level[(cell["tree"], cell["level"])].append((cell, timer_delay, errors))
    rows = []
    for (tree, level), items in sorted(by_level.items(), key=lambda item: (("core", "half", "hclk").index(item[0][0]),
                                                                            item[0][1])):
        def worst(index, part):
            return max((entry[2][index][part] for entry in items), key=abs)
        rows.append([level, str(len(items)), f"{statistics.mean(entry[0]['length'] for entry in items):.0f}",
                     f"{statistics.median(entry[1] for entry in items):.3f}",
                     f"{statistics.median(entry[0]['far_slew'] for entry in items):.3f}",
                     f"{worst(0, 0):+.3f}", f"{worst(0, 1):+.3f}", f"{worst(1, 0):+.3f}", f"{worst(1, 1):+.3f}"])
    show("each level of the built trees, stage delay (cell and wire) and far-end slew at ss without the derate, "
         "timer against the model on the same slew in, wire and loads, worst error",
         ["level", "nets", "wire um, mean", "delay, median", "slew, median", "delay error, uncalibrated",
          "slew error, uncalibrated", "delay error, calibrated", "slew error, calibrated"], rows)

    # the latest sink of each tree, its built path replayed by the model from the root net down
    rows = []
    for tree in ("core", "half", "hclk"):
        pin = max((name for name, sink in sinks.items() if sink["tree"] == tree), key=lambda name: sinks[name]["arrival"])
        chain = []
        parent = sinks[pin]["parent"]
        while parent in cells:
            chain.insert(0, parent)
            parent = cells[parent]["parent"]
        timer = sinks[pin]["arrival"]
        figures = [replay(model, cells, chain) for model in (plain, calibrated)]
        rows.append([{"core": "clk_core", "half": "clk_half", "hclk": "hclk"}[tree], pin.replace("\\", ""),
                     str(len(chain)), f"{timer:.3f}", f"{sinks[pin]['slew']:.3f}",
                     f"{figures[0][0] - timer:+.3f}", f"{figures[0][1] - sinks[pin]['slew']:+.3f}",
                     f"{figures[1][0] - timer:+.3f}", f"{figures[1][1] - sinks[pin]['slew']:+.3f}"])
    show("latest sink of each tree, built path from the root net down replayed by the model, arrival at ss without "
         "the derate",
         ["tree", "sink", "cells", "arrival", "slew", "arrival error, uncalibrated", "slew error, uncalibrated",
          "arrival error, calibrated", "slew error, calibrated"], rows)

    names = [PREFIX + name for name in CELLS]
    scales = (calibrated.capacitance, calibrated.long_capacitance, calibrated.wire_scale, calibrated.slew_scale,
              calibrated.shield)
    slow = PlanModel(read_cells(arguments.liberty, names), arguments.ohm_per_um, *scales)
    typical = PlanModel(read_cells(arguments.tt_liberty, names), arguments.ohm_per_um, *scales)
    energy = read_energy(arguments.tt_liberty, names)
    wires = built_wires(cells)

    # sinks behind each trunk of the built layout
    trunks = defaultdict(list)
    for sink in sinks.values():
        parent = sink["parent"]
        while parent in cells and cells[parent]["level"] not in ("sector trunk", "clk_half trunk", "hclk trunk"):
            parent = cells[parent]["parent"]
        if parent in cells:
            trunks[parent].append(sink["arrival"])

    def built_trunk(level, length):
        return next(name for name, cell in cells.items() if cell["level"] == level and cell["length"] == length)

    # paths at ss
    compared = []
    for (title, stages), (level, length) in zip(paths(wires).items(), [
            ("sector trunk", wires["sector trunk, longest"]), ("sector trunk", wires["sector trunk, longest"]),
            ("sector trunk", wires["sector trunk, shortest"]), ("clk_half trunk", wires["clk_half trunk, longest"]),
            ("hclk trunk", wires["hclk trunk, longest"])]):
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
        show(f"planned path, {title}, ss_100C_1v60",
             ["stage", "cell", "wire um", "load pF", "slew in", "cell", "wire", "slew", "arrival"], rows)
        trunk = built_trunk(level, length)
        trunk_slew = next(float(row[7]) for row in rows if row[0].startswith(("sector trunk", "region repeater")))
        arrivals = sorted(trunks[trunk])
        compared.append([title, f"{trunk_slew:.3f}", f"{cells[trunk]['far_slew']:.3f}", f"{arrival:.3f}",
                         f"{arrivals[0]:.3f} / {statistics.median(arrivals):.3f} / {arrivals[-1]:.3f}",
                         f"{arrival - arrivals[0]:+.3f}"])
    show("planned paths against the sinks behind the built trunk of the same length, ss without the derate",
         ["path", "trunk slew, planned", "trunk slew, built", "arrival, planned", "built, earliest / median / latest",
          "planned less earliest"], compared)

    # power at tt
    # Cells are sized by their loads at ss, as the clock stage sizes them. A level drives the
    # average of its loads, over the mean wire of its level as built.
    stages = levels(wires)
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
        megahertz = megahertz_of[item["clock"]]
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
    rates = ", ".join(f"{clock} {value:.2f} MHz" for clock, value in megahertz_of.items())
    show(f"planned clock power, tt_025C_1v80, {VOLTAGE:g} V, {rates}",
         ["clock", "level", "cell", "cells", "running", "fanout", "wire um", "load pF", "slew in",
          "internal fJ/cycle", "internal uW", "switching uW", "total uW"], rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError) as error:
        print(f"clock_plan: {error}", file=sys.stderr)
        sys.exit(2)
