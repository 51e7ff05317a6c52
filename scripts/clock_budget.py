#!/usr/bin/env python3
"""Clock budget at ss: latest sinks of the present trees, the Liberty's stage delays, and the floor that distance sets."""

import argparse
import bisect
import math
import re
import statistics
import sys
from collections import defaultdict

TARGET = {"clk_core": 3.5, "hclk": 3.5, "clk_half": 4.0}
PORT_OF = {"clk_core": "clk_core", "hclk": "hclk", "clk_half": "clk_core"}
LEAF_KINDS = {"register", "gate", "macro", "latch"}
LN9 = math.log(9.0)
PREFIX = "sky130_fd_sc_hd__"

# planned loads
REGISTER = PREFIX + "sdfxtp_1"
TRUNK = PREFIX + "clkbuf_16"
TRUNK_FORK = 2
LEAF_SINKS = 16
LEAF_WIRE = 150.0
MUX_WIRE = 20.0
SPACINGS = range(200, 1601, 100)
TRUNK_SLEW_LIMIT = 0.30
GATE = PREFIX + "sdlclkp_4"
GATED_REGISTERS = 114


class BudgetError(Exception):
    pass


# liberty
GROUP = re.compile(r'(\w+)\s*\(\s*"?([^"(){}]*?)"?\s*\)\s*\{')


def closing(text, open_index):
    depth = 0
    for index in range(open_index, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index
    raise BudgetError("unbalanced braces in the Liberty")


def children(body):
    groups, own, position = [], [], 0
    while True:
        match = GROUP.search(body, position)
        if not match:
            own.append(body[position:])
            return groups, "".join(own)
        own.append(body[position:match.start()])
        end = closing(body, match.end() - 1)
        groups.append((match.group(1), match.group(2), body[match.end():end]))
        position = end + 1


def attribute(own, key):
    match = re.search(r"\b%s\s*:\s*\"?([^\";]*?)\"?\s*;" % key, own)
    return match.group(1) if match else None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\\]+", text.strip()) if value]


class Table:
    def __init__(self, body):
        index_1 = re.search(r'index_1\s*\(\s*"([^"]*)"', body)
        index_2 = re.search(r'index_2\s*\(\s*"([^"]*)"', body)
        values = re.search(r"values\s*\((.*?)\)\s*;", body, re.S)
        if not (index_1 and index_2 and values):
            raise BudgetError("table without two indices")
        self.slews = numbers(index_1.group(1))
        self.loads = numbers(index_2.group(1))
        rows = re.findall(r'"([^"]*)"', values.group(1))
        self.values = [numbers(row) for row in rows]
        if len(self.values) != len(self.slews) or any(len(row) != len(self.loads) for row in self.values):
            raise BudgetError("table of the wrong size")

    def __call__(self, slew, load):
        # bilinear, extrapolated from the end cells outside the table
        def bracket(axis, value):
            index = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
            return index, (value - axis[index]) / (axis[index + 1] - axis[index])

        row, u = bracket(self.slews, slew)
        column, v = bracket(self.loads, load)
        grid = self.values
        return ((1 - u) * (1 - v) * grid[row][column] + u * (1 - v) * grid[row + 1][column]
                + (1 - u) * v * grid[row][column + 1] + u * v * grid[row + 1][column + 1])


class Cell:
    def __init__(self, name, body):
        self.name = name
        self.capacitance = {}
        self.arcs = {}
        for kind, pin, pin_body in children(body)[0]:
            if kind != "pin":
                continue
            groups, own = children(pin_body)
            value = attribute(own, "rise_capacitance") or attribute(own, "capacitance")
            if value is not None:
                self.capacitance[pin] = float(value)
            for timing_kind, _, timing_body in groups:
                if timing_kind != "timing":
                    continue
                tables, timing_own = children(timing_body)
                tables = {table_kind: table_body for table_kind, _, table_body in tables}
                related = attribute(timing_own, "related_pin")
                if "cell_rise" in tables and "rise_transition" in tables:
                    self.arcs[(related, pin)] = (Table(tables["cell_rise"]), Table(tables["rise_transition"]))

    def arc(self, source, target):
        if (source, target) not in self.arcs:
            raise BudgetError(f"{self.name}: no rising arc {source} to {target}")
        return self.arcs[(source, target)]

    def pin(self, name):
        if name not in self.capacitance:
            raise BudgetError(f"{self.name}: no capacitance on pin {name}")
        return self.capacitance[name]


def read_cells(path, names):
    text = open(path).read()
    cells = {}
    for name in names:
        match = re.search(r'cell\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(name), text)
        if not match:
            raise BudgetError(f"{path}: no cell {name}")
        end = closing(text, match.end() - 1)
        cells[name] = Cell(name, text[match.end():end])
    return cells


# figures of the layout session
def read_sinks(path):
    data = {"port": {}, "root": {}, "macro": {}, "sink": [], "hop": defaultdict(list), "net": {}, "west": set()}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("sinks ") or lines[-1] != "end":
        raise BudgetError(f"{path}: not a complete sink file")
    data["title"] = lines[0].split()[1:]
    for number, line in enumerate(lines[1:-1], 2):
        fields = line.replace("\\", "").split()
        try:
            if fields[0] == "port":
                data["port"][fields[1]] = (float(fields[2]), float(fields[3]))
            elif fields[0] == "root":
                data["root"][fields[1]] = (fields[2], fields[3], float(fields[4]), float(fields[5]))
            elif fields[0] == "west":
                data["west"].add(fields[1])
            elif fields[0] == "macro":
                data["macro"][fields[1]] = (fields[2], *map(float, fields[3:7]))
            elif fields[0] == "sink":
                clock, kind, pin, master, x, y, gate, derated, plain = fields[1:]
                data["sink"].append({"clock": clock, "kind": kind, "pin": pin, "master": master,
                                     "x": float(x), "y": float(y), "gate": gate,
                                     "derated": float(derated), "plain": float(plain)})
            elif fields[0] == "hop":
                state, clock, sink, _ = fields[1:5]
                values = fields[5:]
                if len(values) != 14:
                    raise ValueError
                data["hop"][(state, clock)].append({
                    "sink": sink, "driver": values[0], "master": values[1],
                    "x": float(values[2]), "y": float(values[3]),
                    "out": float(values[4]), "out_slew": float(values[5]), "load": values[6],
                    "load_x": float(values[7]), "load_y": float(values[8]),
                    "arrival": float(values[9]), "slew": float(values[10]),
                    "fanout": int(values[11]), "cap": float(values[12]), "wire": float(values[13])})
            elif fields[0] == "net":
                name, master, length, total, pins = fields[1:]
                data["net"][name] = (master, float(length), float(total), float(pins))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise BudgetError(f"{path}:{number}: cannot read '{line}'")
    if not data["west"]:
        raise BudgetError(f"{path}: no west input registers")
    for state in ("derated", "plain"):
        for clock in TARGET:
            if not data["hop"][(state, clock)]:
                raise BudgetError(f"{path}: no {state} clock path of {clock}")
    return data


def read_resistance(path):
    text = open(path).read()
    if "*NAME_MAP" not in text or "*D_NET" not in text:
        raise BudgetError(f"{path}: no name map or nets")
    start = text.index("*NAME_MAP")
    first_net = text.index("*D_NET")
    names = {}
    for line in text[start:first_net].splitlines()[1:]:
        fields = line.split()
        if len(fields) == 2:
            names[fields[0]] = fields[1].replace("\\", "")
    resistance = {}
    for block in text[first_net:].split("*D_NET ")[1:]:
        key = block.split()[0]
        total = 0.0
        if "*RES" in block:
            for line in block.split("*RES", 1)[1].split("*END", 1)[0].strip().splitlines():
                total += float(line.split()[-1])
        resistance[names.get(key, key)] = total
    return resistance


# stage model
ARC = {"clkbuf": ("A", "X"), "buf": ("A", "X"), "clkdlybuf4s": ("A", "X"), "mux2": ("A0", "X"),
       "sdlclkp": ("CLK", "GCLK"), "sdfxtp": ("CLK", "Q")}


def family(master):
    return re.sub(r"_\d+$", "", master.replace(PREFIX, ""))


def arc_of(master):
    if family(master) not in ARC:
        raise BudgetError(f"no clock arc known for {master}")
    return ARC[family(master)]


class Model:
    def __init__(self, cells, resistance, capacitance):
        self.cells = cells
        self.resistance = resistance
        self.capacitance = capacitance

    def pin(self, master, name=None):
        name = name or arc_of(master)[0]
        return self.cells[master].pin(name)

    def cell(self, master, slew, load):
        delay, transition = self.cells[master].arc(*arc_of(master))
        return delay(slew, load), transition(slew, load)

    def stage(self, master, slew, wire, pins):
        # lumped load for the cell, Elmore delay and a ramp-plus-RC slew at the far end of the wire
        wire_cap = wire * self.capacitance
        delay, out_slew = self.cell(master, slew, wire_cap + pins)
        elmore = wire * self.resistance * (wire_cap / 2 + pins) / 1000.0
        return {"master": master, "slew_in": slew, "wire": wire, "pins": pins, "load": wire_cap + pins,
                "cell": delay, "net": elmore, "slew": math.hypot(out_slew, LN9 * elmore)}

    def port(self, driver, wire, pins):
        # the timer counts the driving cell by its delay above that into no load
        stage = self.stage(driver, 0.0, wire, pins)
        stage["cell"] -= self.cell(driver, 0.0, 0.0)[0]
        return stage

    def trunk(self, slew, length, spacing):
        count = max(1, math.ceil(length / spacing - 1e-9))
        stages = []
        for _ in range(count):
            stages.append(self.stage(TRUNK, slew, length / count, TRUNK_FORK * self.pin(TRUNK)))
            slew = stages[-1]["slew"]
        return stages

    def repeated(self, spacing):
        slew = 0.1
        for _ in range(20):
            stage = self.stage(TRUNK, slew, spacing, TRUNK_FORK * self.pin(TRUNK))
            slew = stage["slew"]
        return stage


def manhattan(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def rst_table(headers, rows):
    cells = [[str(value) for value in row] for row in rows]
    widths = [max(len(headers[index]), *(len(row[index]) for row in cells)) for index in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(header.ljust(width) for header, width in zip(headers, widths)).rstrip(), rule]
    lines += ["  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip() for row in cells]
    lines.append(rule)
    return "\n".join(lines)


def short(master):
    return master.replace(PREFIX, "")


def ns(value):
    return f"{value:.3f}"


# wires
TRUNK_NET_LENGTH = 500.0


def extracted_rc(data, resistance):
    count, length, ohms, capacitance = 0, 0.0, 0.0, 0.0
    for name, (master, wire, total, pins) in data["net"].items():
        if master != TRUNK or wire < TRUNK_NET_LENGTH:
            continue
        if name not in resistance:
            raise BudgetError(f"clock net {name} is not in the parasitics")
        count += 1
        length += wire
        ohms += resistance[name]
        capacitance += total - pins
    if not count:
        raise BudgetError("no clock nets of clkbuf_16 over the trunk length")
    return count, length, ohms / length, capacitance / length


def lef_rc(path, layers):
    text = open(path).read()
    figures = {}
    for layer in layers:
        match = re.search(r"LAYER %s\b(.*?)END %s\b" % (layer, layer), text, re.S)
        if not match:
            raise BudgetError(f"{path}: no layer {layer}")
        body = match.group(1)
        values = {}
        for key, pattern in (("width", r"\bWIDTH\s+([\d.eE+-]+)\s*;"), ("sheet", r"RPERSQ\s+([\d.eE+-]+)"),
                             ("area", r"CPERSQDIST\s+([\d.eE+-]+)"), ("edge", r"EDGECAPACITANCE\s+([\d.eE+-]+)")):
            found = re.search(pattern, body)
            if not found:
                raise BudgetError(f"{path}: layer {layer} has no {key}")
            values[key] = float(found.group(1))
        figures[layer] = (values["sheet"] / values["width"], values["area"] * values["width"] + 2 * values["edge"])
    return figures


# sink classes and their leaves
def sink_class(sink, west):
    if sink["kind"] == "macro":
        return "memory clock pin"
    if sink["pin"].rsplit("/", 1)[0] in west:
        return "west input register"
    if sink["gate"] == "-":
        return "lockup latch" if sink["kind"] == "latch" else ("clock gate" if sink["kind"] == "gate" else "ungated register")
    if sink["gate"].startswith("u_seq_table."):
        return "sequence-table register"
    return "other gated register"


def leaf_stages(model, sink, slew, macro_pin, register=REGISTER, registers=GATED_REGISTERS):
    if sink["kind"] == "macro":
        return [("leaf", "clkbuf_16 to the memory pin, 50 um", model.stage(TRUNK, slew, 50.0, macro_pin))]
    if sink["gate"] == "-":
        return [("leaf", f"clkbuf_16 to {LEAF_SINKS} registers, {LEAF_WIRE:.0f} um",
                 model.stage(TRUNK, slew, LEAF_WIRE, LEAF_SINKS * model.pin(register, "CLK")))]

    # a gate with its registers together: one or two buffer levels behind it, the fastest kept
    best = None
    for buffers, gate_wire in ((4, 150.0), (8, 200.0), (12, 250.0), (16, 300.0)):
        count = math.ceil(registers / buffers)
        leaf_wire = LEAF_WIRE * math.sqrt(count / LEAF_SINKS)
        for levels in (1, 2):
            option = []
            if levels == 2:
                gate = model.stage(GATE, slew, 20.0, model.pin(TRUNK))
                option.append(("clock gate", f"{short(GATE)} to one clkbuf_16, 20 um", gate))
                fan = model.stage(TRUNK, gate["slew"], gate_wire, buffers * model.pin(TRUNK))
                option.append(("behind the gate", f"clkbuf_16 to {buffers} clkbuf_16, {gate_wire:.0f} um", fan))
            else:
                fan = model.stage(GATE, slew, gate_wire, buffers * model.pin(TRUNK))
                option.append(("clock gate", f"{short(GATE)} to {buffers} clkbuf_16, {gate_wire:.0f} um", fan))
            leaf = model.stage(TRUNK, fan["slew"], leaf_wire, count * model.pin(register, "CLK"))
            option.append(("leaf", f"clkbuf_16 to {count} registers, {leaf_wire:.0f} um", leaf))
            if best is None or total(option) < total(best):
                best = option
    return best


def spacing_choice(model):
    rows, chosen = [], None
    for spacing in SPACINGS:
        stage = model.repeated(spacing)
        rows.append((spacing, stage))
        if stage["slew"] <= TRUNK_SLEW_LIMIT:
            chosen = spacing
    if chosen is None:
        raise BudgetError("no trunk spacing within the slew limit")
    return rows, chosen


def root_stages(model, mux, spacing, length):
    port = model.port(PREFIX + "buf_4", MUX_WIRE, model.pin(mux))
    root = model.stage(mux, port["slew"], MUX_WIRE, model.pin(TRUNK))
    stages = [("port and root mux", "driving cell into the root mux, 20 um", port),
              ("port and root mux", f"{short(mux)} A0 to X, 20 um", root)]
    return stages + trunk_stages(model, root["slew"], length, spacing, "trunk")


def trunk_stages(model, slew, length, spacing, section):
    if length <= 0:
        return []
    stages = model.trunk(slew, length, spacing)
    return [(section, f"clkbuf_16, {stage['wire']:.0f} um", stage) for stage in stages]


def divider_stages(model, slew, masters):
    divider, buffer, mux = masters
    tap = model.stage(PREFIX + "clkbuf_8", slew, 15.0, model.pin(divider, "CLK"))
    flop = model.stage(divider, tap["slew"], 20.0, model.pin(buffer) + 2 * model.pin(REGISTER, "D"))
    drive = model.stage(buffer, flop["slew"], 20.0, model.pin(mux))
    root = model.stage(mux, drive["slew"], MUX_WIRE, model.pin(TRUNK))
    section = "divider and clk_half root"
    return [("trunk", "clkbuf_8 to the divider clock, 15 um", tap),
            (section, f"{short(divider)} CLK to Q, 20 um", flop),
            (section, f"{short(buffer)} to the root mux, 20 um", drive),
            (section, f"{short(mux)} A0 to X, 20 um", root)]


def total(stages):
    return sum(stage["cell"] + stage["net"] for _, _, stage in stages)


def present_sections(hops):
    names, state, behind_gate = [], "port and root mux", False
    for index, hop in enumerate(hops):
        kind = family(hop["master"])
        if index == len(hops) - 1:
            name = "leaf"
        elif kind == "sdlclkp":
            name, behind_gate = "clock gate", True
        elif state == "port and root mux":
            name = state
            if kind == "mux2":
                state = "trunk"
        elif kind == "sdfxtp":
            name = state = "divider and clk_half root"
        elif state == "divider and clk_half root":
            name = state
            if kind == "mux2":
                state = "trunk"
        else:
            name = "behind the gate" if behind_gate else "trunk"
        names.append(name)
    return names


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--memory-liberty", action="append", default=[], help="Liberty of a memory on the trees")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the drawn wire figures")
    parser.add_argument("--spef", required=True, help="parasitics of the clock nets")
    parser.add_argument("sinks", help="sink file of flow/clock_sinks.tcl")
    arguments = parser.parse_args()

    data = read_sinks(arguments.sinks)
    masters = {sink["master"] for sink in data["sink"] if sink["kind"] != "macro"}
    masters |= {hop["master"] for hops in data["hop"].values() for hop in hops if hop["master"] != "port"}
    masters |= {root[1] for root in data["root"].values()}
    masters |= {TRUNK, PREFIX + "clkbuf_8", PREFIX + "buf_4", GATE, REGISTER,
                PREFIX + "sdlclkp_1", PREFIX + "sdlclkp_2", PREFIX + "mux2_8"}
    cells = read_cells(arguments.liberty, sorted(masters))
    memories = {sink["master"] for sink in data["sink"] if sink["kind"] == "macro"}
    memory_pin = 0.0
    for name in memories:
        paths = [path for path in arguments.memory_liberty if re.search(r"cell\s*\(\s*\"?%s\b" % name, open(path).read())]
        if not paths:
            raise BudgetError(f"no Liberty given for {name}")
        cell = read_cells(paths[0], [name])[name]
        memory_pin = max(memory_pin, cell.pin("clk0"), cell.pin("clk1"))

    count, length, resistance, capacitance = extracted_rc(data, read_resistance(arguments.spef))
    model = Model(cells, resistance, capacitance)
    port = data["port"]
    title = " ".join(data["title"])

    def show(caption, headers, rows):
        print(f".. table:: {caption}\n")
        print("\n".join("   " + line for line in rst_table(headers, rows).splitlines()))
        print()

    # latest sinks
    gate_size = defaultdict(int)
    for sink in data["sink"]:
        if sink["gate"] != "-" and sink["kind"] != "gate":
            gate_size[sink["gate"]] += 1
    sinks_of = defaultdict(list)
    for sink in data["sink"]:
        if sink["kind"] in LEAF_KINDS:
            sink["distance"] = manhattan(port[PORT_OF[sink["clock"]]], (sink["x"], sink["y"]))
            sink["class"] = sink_class(sink, data["west"])
            sinks_of[sink["clock"]].append(sink)
    for clock in TARGET:
        if not sinks_of[clock]:
            raise BudgetError(f"no sinks of {clock}")
        ranked = sorted(sinks_of[clock], key=lambda sink: (-sink["plain"], sink["pin"]))[:20]
        show(f"latest {clock} sinks, {title}",
             ["rank", "pin", "kind", "x", "y", "distance", "derated", "plain"],
             [(rank, sink["pin"], sink["kind"], f"{sink['x']:.1f}", f"{sink['y']:.1f}", f"{sink['distance']:.0f}",
               ns(sink["derated"]), ns(sink["plain"])) for rank, sink in enumerate(ranked, 1)])

    # farthest sink of each class
    rows = []
    for clock in TARGET:
        classes = defaultdict(list)
        for sink in sinks_of[clock]:
            classes[sink["class"]].append(sink)
        for name in sorted(classes):
            far = max(classes[name], key=lambda sink: (sink["distance"], sink["pin"]))
            latest = max(classes[name], key=lambda sink: sink["plain"])
            rows.append((clock, name, len(classes[name]), far["pin"], f"{far['distance']:.0f}", ns(far["plain"]),
                         ns(latest["plain"])))
    show(f"farthest sink of each class, {title}",
         ["clock", "class", "sinks", "farthest pin", "distance", "its arrival", "latest of class"], rows)

    # wires
    lef = lef_rc(arguments.tech_lef, ("met3", "met4"))
    rows = [("extracted clock nets of clkbuf_16 over 500 um", f"{count} nets, {length / 1000:.1f} mm",
             f"{resistance:.3f}", f"{capacitance * 1000:.3f}")]
    for layer, (ohms, farads) in lef.items():
        rows.append((f"{layer} at its minimum width, technology LEF", "drawn, no coupling", f"{ohms:.3f}",
                     f"{farads * 1000:.3f}"))
    show("wire figures", ["source", "basis", "ohm/um", "fF/um"], rows)

    # liberty stages
    stage_rows = []

    def stage_row(label, stage):
        stage_rows.append((label, short(stage["master"]), ns(stage["slew_in"]), f"{stage['wire']:.0f}",
                           f"{stage['pins']:.4f}", f"{stage['load']:.4f}", ns(stage["cell"]), ns(stage["net"]),
                           ns(stage["slew"])))

    core_mux = data["root"]["clk_core"][1]
    half_mux = data["root"]["clk_half"][1]
    stage_row("driving cell, port into the root mux", model.port(PREFIX + "buf_4", MUX_WIRE, model.pin(core_mux)))
    port_slew = model.port(PREFIX + "buf_4", MUX_WIRE, model.pin(core_mux))["slew"]
    for mux in sorted({core_mux, half_mux, PREFIX + "mux2_8"}):
        stage_row("root mux to the first trunk buffer", model.stage(mux, port_slew, MUX_WIRE, model.pin(TRUNK)))
    register_pin = model.pin(REGISTER, "CLK")
    for master in (TRUNK, PREFIX + "clkbuf_8"):
        for sinks, wire in ((8, 100.0), (16, 150.0)):
            stage_row(f"leaf, {sinks} register clock pins", model.stage(master, 0.2, wire, sinks * register_pin))
        for wire in (600.0, 800.0, 1000.0):
            stage_row("trunk, two clkbuf_16 at the far end", model.stage(master, 0.2, wire, TRUNK_FORK * model.pin(TRUNK)))
    for gate in (PREFIX + "sdlclkp_1", PREFIX + "sdlclkp_2", GATE):
        for buffers, wire in ((4, 150.0), (8, 200.0)):
            stage_row(f"clock gate, {buffers} clkbuf_16", model.stage(gate, 0.2, wire, buffers * model.pin(TRUNK)))
    show("stage delays of the ss Liberty",
         ["stage", "cell", "slew in", "wire um", "pins pF", "load pF", "cell", "wire", "slew out"], stage_rows)
    show("leaf pins", ["pin", "capacitance pF"],
         [(f"{short(REGISTER)} CLK", f"{register_pin:.4f}"),
          (f"{short(PREFIX + 'sdfrtp_1')} CLK", f"{model.pin(PREFIX + 'sdfrtp_1', 'CLK'):.4f}"),
          (f"{short(GATE)} CLK", f"{model.pin(GATE, 'CLK'):.4f}"),
          ("memory clk0 and clk1, larger", f"{memory_pin:.4f}")])

    # trunk spacing
    spacing_rows, spacing = spacing_choice(model)
    show("repeated clkbuf_16 trunk",
         ["spacing um", "cell", "wire", "slew", "ns/mm", "chosen"],
         [(distance, ns(stage["cell"]), ns(stage["net"]), ns(stage["slew"]),
           f"{(stage['cell'] + stage['net']) / distance * 1000:.3f}", "yes" if distance == spacing else "")
          for distance, stage in spacing_rows])

    # present paths
    for clock in TARGET:
        hops = list(reversed(data["hop"][("plain", clock)]))
        derated = list(reversed(data["hop"][("derated", clock)]))
        names = present_sections(hops)
        rows = []
        previous_arrival, previous_slew = 0.0, 0.0
        for index, (hop, name) in enumerate(zip(hops, names), 1):
            if hop["master"] == "port":
                cell_time = hop["arrival"]
                liberty = model.port(PREFIX + "buf_4", hop["wire"], hop["cap"] - hop["wire"] * capacitance)
                label, master, library = hop["driver"].replace("port:", "") + " port", "buf_4 (driving)", liberty["cell"] + liberty["net"]
            else:
                cell_time = hop["out"] - previous_arrival
                library = model.cell(hop["master"], previous_slew, hop["cap"])[0]
                label, master = hop["driver"], short(hop["master"])
            wire_time = "-" if hop["master"] == "port" else ns(hop["arrival"] - hop["out"])
            rows.append((index, label, master, hop["fanout"], f"{hop['wire']:.0f}", f"{hop['cap']:.4f}",
                         ns(previous_slew), ns(cell_time), ns(library), wire_time,
                         ns(hop["arrival"]), ns(hop["slew"]), name))
            previous_arrival, previous_slew = hop["arrival"], hop["slew"]
        show(f"present clock path of {hops[-1]['load']}, {clock}, {title}, without derate "
             f"(with it: {ns(derated[-1]['arrival'])})",
             ["hop", "driver", "cell", "fanout", "wire um", "load pF", "slew in", "cell", "Liberty", "wire",
              "arrival", "slew", "section"], rows)

    # floors
    # the divider buffer is the cell that drives the clk_half root mux's functional input
    half_input = data["root"]["clk_half"][0] + "/A0"
    buffers = [hop["master"] for hop in data["hop"][("plain", "clk_half")] if hop["load"] == half_input]
    if len(buffers) != 1:
        raise BudgetError(f"{len(buffers)} cells drive {half_input} on the clk_half path, where one is expected")
    divider_masters = (
        next(hop["master"] for hop in data["hop"][("plain", "clk_half")] if family(hop["master"]) == "sdfxtp"),
        buffers[0], half_mux)
    divider_at = next((hop["x"], hop["y"]) for hop in data["hop"][("plain", "clk_half")]
                      if family(hop["master"]) == "sdfxtp")
    half_root = data["root"]["clk_half"][2:4]

    def floor(clock, sink, divider_here=True, registers=None):
        core_port = port[PORT_OF[clock]]
        location = (sink["x"], sink["y"])
        if clock != "clk_half":
            length = manhattan(core_port, location)
            stages = root_stages(model, data["root"][clock][1], spacing, length)
        elif divider_here:
            first, second = manhattan(core_port, divider_at), manhattan(half_root, location)
            length = first + second
            stages = root_stages(model, core_mux, spacing, first)
            stages += divider_stages(model, stages[-1][2]["slew"], divider_masters)
            stages += trunk_stages(model, stages[-1][2]["slew"], second, spacing, "trunk")
        else:
            length = manhattan(core_port, location)
            stages = root_stages(model, core_mux, spacing, 0.0)
            stages += divider_stages(model, stages[-1][2]["slew"], divider_masters)
            stages += trunk_stages(model, stages[-1][2]["slew"], length, spacing, "trunk")
        register = sink["master"] if sink["kind"] == "register" else REGISTER
        behind = registers or gate_size.get(sink["gate"], 0)
        stages += leaf_stages(model, sink, stages[-1][2]["slew"], memory_pin, register, behind)
        return stages, length

    # the sink of each class whose floor is highest
    rows, floors = [], {}
    for clock in TARGET:
        variants = (True, False) if clock == "clk_half" else (True,)
        for divider_here in variants:
            classes = defaultdict(list)
            for sink in sinks_of[clock]:
                if sink["class"] != "clock gate":
                    classes[sink["class"]].append(sink)
            cases = [(kind, None) for kind in sorted(classes)]
            if any(gate_size[sink["gate"]] > GATED_REGISTERS for sink in sinks_of[clock] if sink["gate"] != "-"):
                cases.append(("other gated register", GATED_REGISTERS))
            for kind, registers in cases:
                value, sink, stages, length = max(
                    ((total(result[0]), item, *result) for item in classes[kind]
                     for result in [floor(clock, item, divider_here, registers)]), key=lambda entry: (entry[0], entry[3]))
                trunk_count = sum(1 for _, text, _ in stages if text.startswith("clkbuf_16,"))
                label = kind if registers is None else f"{kind}, gates split to {registers} registers"
                if clock == "clk_half":
                    label = f"{kind}, divider {'where it is' if divider_here else 'at the clk_core root'}"
                rows.append((clock, label, sink["pin"], f"{sink['distance']:.0f}", f"{length:.0f}", trunk_count,
                             ns(value), ns(TARGET[clock]), f"{TARGET[clock] - value:+.3f}", ns(sink["plain"])))
                floors[(clock, divider_here, value)] = (label, sink, stages, length)
    show(f"floor of each sink class, clkbuf_16 trunk at up to {spacing} um, without derate",
         ["clock", "class", "sink with the highest floor", "distance", "trunk length", "trunk stages", "floor",
          "target", "margin", "present"], rows)

    # paths of the classes within 0.3 ns of the highest floor of their clock
    highest = defaultdict(float)
    for clock, divider_here, value in floors:
        highest[(clock, divider_here)] = max(highest[(clock, divider_here)], value)
    shown = {key: entry for key, entry in floors.items() if key[2] > highest[key[:2]] - 0.3}

    for (clock, divider_here, value), (label, sink, stages, length) in sorted(shown.items()):
        arrival, rows = 0.0, []
        for name, text, stage in stages:
            arrival += stage["cell"] + stage["net"]
            rows.append((name, text, ns(stage["slew_in"]), f"{stage['load']:.4f}", ns(stage["cell"]), ns(stage["net"]),
                         ns(stage["slew"]), ns(arrival)))
        show(f"floor path of {clock} to {sink['pin']} ({label}, trunk {length:.0f} um)",
             ["section", "stage", "slew in", "load pF", "cell", "wire", "slew", "arrival"], rows)

    # present against the floor, by section, for each latest sink
    rows = []
    for clock in TARGET:
        hops = list(reversed(data["hop"][("plain", clock)]))
        names = present_sections(hops)
        sink = next(item for item in sinks_of[clock] if item["pin"] == hops[-1]["load"])
        present, counts, previous = defaultdict(float), defaultdict(int), 0.0
        for hop, name in zip(hops, names):
            present[name] += hop["arrival"] - previous
            counts[name] += 1
            previous = hop["arrival"]
        stages = floor(clock, sink, True)[0]
        planned, planned_counts = defaultdict(float), defaultdict(int)
        for name, _, stage in stages:
            planned[name] += stage["cell"] + stage["net"]
            planned_counts[name] += 1
        for name in dict.fromkeys(names + [name for name, _, _ in stages]):
            rows.append((clock, name, counts[name], ns(present[name]), planned_counts[name], ns(planned[name]),
                         f"{present[name] - planned[name]:+.3f}"))
        rows.append((clock, "total", len(hops), ns(hops[-1]["arrival"]), len(stages), ns(total(stages)),
                     f"{hops[-1]['arrival'] - total(stages):+.3f}"))
    show("latest sink of each clock, present path against the floor for the same sink",
         ["clock", "section", "present hops", "present", "floor stages", "floor", "lost"], rows)

    # gated branches
    gates = {}
    for sink in sinks_of["clk_core"]:
        if sink["kind"] == "gate":
            gates[sink["pin"].rsplit("/", 1)[0]] = {"clock": sink["plain"], "registers": []}
    for sink in sinks_of["clk_core"]:
        if sink["gate"] != "-":
            if sink["gate"] not in gates:
                raise BudgetError(f"{sink['pin']} hangs behind {sink['gate']}, which is no sink")
            gates[sink["gate"]]["registers"].append(sink)
    groups = defaultdict(list)
    for name, gate in gates.items():
        registers = gate["registers"]
        if not registers:
            continue
        width = max(item["x"] for item in registers) - min(item["x"] for item in registers)
        height = max(item["y"] for item in registers) - min(item["y"] for item in registers)
        latest = max(item["plain"] for item in registers)
        group = "sequence table" if name.startswith("u_seq_table.") else name
        groups[group].append((len(registers), width, height, gate["clock"], latest - gate["clock"], latest))
    compact = total(leaf_stages(model, {"kind": "register", "gate": GATE}, 0.2, memory_pin))
    rows = []
    for group, entries in sorted(groups.items()):
        def span(index, pick):
            return pick(entry[index] for entry in entries)
        rows.append((group, len(entries), f"{statistics.median(entry[0] for entry in entries):.0f}",
                     f"{statistics.median(entry[1] for entry in entries):.0f} x {statistics.median(entry[2] for entry in entries):.0f}",
                     f"{span(1, max):.0f} x {span(2, max):.0f}",
                     f"{statistics.median(entry[3] for entry in entries):.3f} / {span(3, max):.3f}",
                     f"{statistics.median(entry[4] for entry in entries):.3f} / {span(4, max):.3f}",
                     f"{span(5, max):.3f}"))
    show(f"clock gates of clk_core, {title} (a gate with its registers together: {compact:.3f} ns from the gate's clock pin)",
         ["gates", "count", "registers", "spread um, median", "spread um, largest", "gate clock, median / latest",
          "gate to latest register, median / largest", "latest register"], rows)

    # memory clock pins, as placed and turned
    rows = []
    core_port = port["clk_core"]
    turns = {"as placed": (False, False), "mirrored top to bottom": (False, True),
             "mirrored left to right": (True, False), "turned 180": (True, True)}
    for name, (orientation, left, bottom, right, top) in sorted(data["macro"].items()):
        pins = sorted((sink for sink in data["sink"] if sink["kind"] == "macro" and sink["pin"].startswith(name + "/")),
                      key=lambda sink: sink["pin"])
        reach = {}
        for turn, (flip_x, flip_y) in turns.items():
            moved = [{"x": left + right - pin["x"] if flip_x else pin["x"],
                      "y": bottom + top - pin["y"] if flip_y else pin["y"], "kind": "macro", "gate": "-"} for pin in pins]
            far = max(moved, key=lambda pin: manhattan(core_port, (pin["x"], pin["y"])))
            reach[turn] = (manhattan(core_port, (far["x"], far["y"])), far)
        best = min(reach, key=lambda turn: reach[turn][0])
        if reach[best][0] > reach["as placed"][0] - 1:
            best = "as placed"
        rows.append((name, orientation,
                     " ".join(f"{pin['pin'].rsplit('/', 1)[1]} {pin['distance']:.0f}" for pin in pins),
                     f"{reach['as placed'][0]:.0f}", ns(total(floor("clk_core", reach["as placed"][1])[0])),
                     best, f"{reach[best][0]:.0f}", ns(total(floor("clk_core", reach[best][1])[0]))))
    show("memory clock pins, Manhattan distance from the clk_core port and the floor of the farther pin",
         ["memory", "orientation", "pins", "farther", "floor", "best turn", "farther after it", "floor after it"], rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError) as error:
        print(f"clock_budget: {error}", file=sys.stderr)
        sys.exit(1)
