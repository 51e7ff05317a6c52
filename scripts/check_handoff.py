#!/usr/bin/env python3
"""Check the hand-off views of a build folder against its netlist, layout and reports."""

import argparse
import fnmatch
import json
import math
import re
import statistics
import sys
from pathlib import Path

CORNERS = {
    "ss_100C_1v60": (100.0, 1.60),
    "ff_n40C_1v95": (-40.0, 1.95),
    "tt_025C_1v80": (25.0, 1.80),
}
FIGURE_CORNERS = ("ss_100C_1v60", "ff_n40C_1v95")
POWER_PINS = {"vccd1": "POWER", "vssd1": "GROUND"}
OBSTRUCTED_LAYERS = ("met1", "met2", "met3", "met4")
POWER_LAYER = "met5"
GDS_LAYERS = {"met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
GDS_LABEL, GDS_PIN = 5, 16
PHYSICAL_MASTERS = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_\d+$")
UNTIMED_MASTERS = re.compile(r"sky130_fd_sc_hd__conb_\d+$")

# The figures session reads the constraints with their input driving cell, which puts about
# 0.08 ns at ss before the first clock buffer; the views carry none.
FIGURE_TOLERANCE_NS = 0.15
LOG_TOLERANCE_NS = 0.001
# the views carry no driving cell on the clock ports, the figures the SDC's buf_4, which at ss
# reaches the root mux up to this much later with its own delay and slew
DRIVER_OFFSET_NS = 0.2
# the fast view's clock-to-output must stay below this share of the slow view's
FAST_SHARE = 0.75
# each phase of clk_core must last this share of its period at the pin, for the SRAM read paths
# from the falling edge of clk0 to the next rising edge, which the timing model does not carry
PULSE_SHARE = 0.48
PULSE_TOLERANCE_NS = 0.0001


class Findings:
    def __init__(self):
        self.failures = 0

    def passed(self, text):
        print(f"pass  {text}")

    def failed(self, text):
        self.failures += 1
        print(f"FAIL  {text}")

    def note(self, text):
        print(f"note  {text}")

    def expect(self, condition, text, detail=""):
        if condition:
            self.passed(text)
        else:
            self.failed(f"{text}{': ' + detail if detail else ''}")
        return condition


class Unparsed(Exception):
    pass


def short(items, count=6):
    items = sorted(items)
    more = f" and {len(items) - count} more" if len(items) > count else ""
    return ", ".join(items[:count]) + more


def bits(name, width):
    if width is None:
        return [name]
    high, low = width
    return [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]


# netlist
def plain_name(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = Path(path).read_text()
    module = re.search(r"^module\s+(\S+)\s*\((.*?)\);", text, re.M | re.S)
    if not module:
        raise Unparsed(f"{path}: no module header")
    header = [name.strip() for name in module.group(2).split(",")]
    ports = {}
    for direction, high, low, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        width = (int(high), int(low)) if high else None
        for bit in bits(name, width):
            ports[bit] = direction
    declared = {re.sub(r"\[.*", "", bit) for bit in ports}
    if declared != set(header):
        raise Unparsed(f"{path}: header ports and declarations differ ({short(declared ^ set(header))})")

    instances = {}
    references = set()
    body = text[module.end():]
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.M | re.S):
        master, name, connections = match.groups()
        if master in ("wire", "input", "output", "inout", "assign"):
            continue
        instances[plain_name(name)] = master
        references.update(re.findall(r"(\\\S+ |[A-Za-z_][\w$]*(?:\[\d+\])?)", connections))
    references = {reference.strip() for reference in references}
    for assign in re.findall(r"^\s*assign\s+(.*?);", body, re.M | re.S):
        references.update(re.findall(r"[A-Za-z_][\w$]*(?:\[\d+\])?", assign))
    return ports, instances, references


# lef
def read_lef(path):
    pins, obstructions = {}, {}
    size = None
    macro = None
    state = []
    layer = None
    pin = None
    for number, raw in enumerate(Path(path).read_text().splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.rstrip(";").split()
        head = words[0]
        context = state[-1] if state else None
        if head == "END":
            if not state:
                if words[1:] == ["LIBRARY"]:
                    continue
                raise Unparsed(f"{path}:{number}: {raw.strip()}")
            state.pop()
            continue
        if context is None:
            if head in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR"):
                continue
            if head == "UNITS":
                state.append("UNITS")
                continue
            if head == "MACRO":
                macro = words[1]
                state.append("MACRO")
                continue
        elif context == "UNITS" and head == "DATABASE":
            continue
        elif context == "MACRO":
            if head in ("FOREIGN", "CLASS", "ORIGIN", "SYMMETRY", "SITE"):
                continue
            if head == "SIZE":
                size = (float(words[1]), float(words[3]))
                continue
            if head == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "rects": []}
                state.append("PIN")
                continue
            if head == "OBS":
                state.append("OBS")
                layer = None
                continue
        elif context == "PIN":
            if head == "DIRECTION":
                pins[pin]["direction"] = words[1]
                continue
            if head == "USE":
                pins[pin]["use"] = words[1]
                continue
            if head == "SHAPE" or head.startswith("ANTENNA"):
                continue
            if head == "PORT":
                state.append("PORT")
                layer = None
                continue
        elif context in ("PORT", "OBS"):
            if head == "LAYER":
                layer = words[1]
                continue
            if head == "RECT" and layer is not None and len(words) == 5:
                rect = tuple(float(value) for value in words[1:])
                if context == "PORT":
                    pins[pin]["rects"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
                continue
        raise Unparsed(f"{path}:{number}: {raw.strip()}")
    if macro is None or size is None:
        raise Unparsed(f"{path}: no macro or no size")
    return macro, size, pins, obstructions


def inside(point, rect, margin=1e-6):
    x, y = point
    return rect[0] - margin <= x <= rect[2] + margin and rect[1] - margin <= y <= rect[3] + margin


def covers(rects, box):
    import klayout.db as db

    scale = 1000
    region = db.Region()
    for rect in rects:
        region.insert(db.Box(*(round(value * scale) for value in rect)))
    whole = db.Region(db.Box(*(round(value * scale) for value in box)))
    return (whole - region).is_empty()


# gds
def read_gds_labels(path, top):
    import klayout.db as db

    layout = db.Layout()
    layout.read(str(path))
    cell = layout.cell(top)
    if cell is None:
        raise Unparsed(f"{path}: no cell {top}")
    names = {number: name for name, number in GDS_LAYERS.items()}
    labels, pin_shapes = {}, {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in names:
            continue
        layer = names[info.layer]
        if info.datatype == GDS_LABEL:
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                text = shape.text
                point = (text.x * layout.dbu, text.y * layout.dbu)
                labels.setdefault(text.string, []).append((layer, point))
        elif info.datatype == GDS_PIN:
            region = db.Region(cell.shapes(index))
            pin_shapes[layer] = (region, layout.dbu)
    return labels, pin_shapes


# def
def read_def_stripes(path, layer):
    stripes = {}
    scale = None
    die = None
    net = None
    in_special = False
    with open(path) as file:
        for line in file:
            if scale is None and line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                values = [float(value) for value in re.findall(r"-?\d+", line)]
                die = values
            elif line.startswith("SPECIALNETS"):
                in_special = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif in_special:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                    continue
                match = re.search(r"(?:ROUTED|NEW)\s+" + layer + r"\s+(\d+)\s+.*?\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)\s*\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", line)
                if match:
                    width = float(match.group(1))
                    x0, y0 = float(match.group(2)), float(match.group(3))
                    x1 = x0 if match.group(4) == "*" else float(match.group(4))
                    y1 = y0 if match.group(5) == "*" else float(match.group(5))
                    half = width / 2
                    if y0 == y1:
                        rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
                    else:
                        rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
                    stripes.setdefault(net, []).append(rect)
    if scale is None or die is None or not in_special:
        raise Unparsed(f"{path}: no units, die area or special nets")
    stripes = {name: [tuple(value / scale for value in rect) for rect in rects] for name, rects in stripes.items()}
    return stripes, tuple(value / scale for value in die)


# liberty
def liberty_tokens(text, path):
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    token = re.compile(r'\s+|"[^"]*"|[{}();:,]|[^\s{}();:,"]+')
    line = 1
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise Unparsed(f"{path}:{line}: {text[position:position + 40]!r}")
        value = match.group(0)
        if not value.isspace():
            yield value, line
        line += value.count("\n")
        position = match.end()


def parse_liberty(path):
    tokens = list(liberty_tokens(Path(path).read_text(), path))
    position = 0

    def peek():
        if position >= len(tokens):
            raise Unparsed(f"{path}: ends inside a group")
        return tokens[position][0]

    def take(expected=None):
        nonlocal position
        value = peek()
        if expected is not None and value != expected:
            raise Unparsed(f"{path}:{tokens[position][1]}: {value!r} where {expected!r} belongs")
        position += 1
        return value

    def group_body():
        statements = []
        while peek() != "}":
            name = take()
            if re.fullmatch(r"[{}();:,]", name):
                raise Unparsed(f"{path}:{tokens[position - 1][1]}: {name!r} where a name belongs")
            if peek() == ":":
                take(":")
                value = take()
                while peek() != ";":
                    value += " " + take()
                take(";")
                statements.append((name, "attribute", value.strip('"'), None))
                continue
            take("(")
            arguments = []
            while peek() != ")":
                value = take()
                if value != ",":
                    arguments.append(value.strip('"'))
            take(")")
            if peek() == "{":
                take("{")
                inner = group_body()
                take("}")
                statements.append((name, "group", arguments, inner))
            else:
                if peek() == ";":
                    take(";")
                statements.append((name, "complex", arguments, None))
        return statements

    name = take()
    take("(")
    library = take().strip('"')
    take(")")
    take("{")
    body = group_body()
    take("}")
    if name != "library" or position != len(tokens):
        raise Unparsed(f"{path}: not one library group")
    return library, body


def attributes(statements):
    return {name: value for name, kind, value, _ in statements if kind == "attribute"}


def liberty_pins(cell_body):
    pins = {}
    for name, kind, arguments, inner in cell_body:
        if kind != "group":
            continue
        if name == "pin":
            pins[arguments[0]] = inner
        elif name == "bus":
            for inner_name, inner_kind, inner_arguments, pin_body in inner:
                if inner_kind == "group" and inner_name == "pin":
                    pins[inner_arguments[0]] = pin_body
    return pins


def first_value(table_body):
    for name, kind, arguments, _ in table_body:
        if name == "values" and kind == "complex":
            return float(arguments[0].split(",")[0])
    return None


def timing_groups(pin_body):
    groups = []
    for name, kind, _, inner in pin_body:
        if kind == "group" and name == "timing":
            tables = {table: first_value(body) for table, table_kind, _, body in inner if table_kind == "group"}
            groups.append((attributes(inner), tables))
    return groups


# sdc
def read_sdc(path, seen=None):
    seen = seen if seen is not None else []
    text = Path(path).read_text().replace("\\\n", " ")
    seen.append(str(path))
    lines = []
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip() if line.lstrip().startswith("#") else line.strip()
        if not line:
            continue
        source = re.fullmatch(r"source\s+(\S+)", line)
        if source:
            if source.group(1).startswith("constraints/") and source.group(1) not in seen:
                lines.extend(read_sdc(source.group(1), seen))
            continue
        lines.append(line)
    return lines


def port_patterns(line):
    match = re.search(r"\[get_ports\s+(?:\{([^}]*)\}|([^\s\]]+))\s*\]", line)
    return (match.group(1) or match.group(2)).split() if match else []


def sdc_facts(lines):
    constant_ports, clocks, derate, masters = [], {}, {}, {}
    for line in lines:
        if line.startswith("set_case_analysis"):
            constant_ports.extend(port_patterns(line))
        elif line.startswith("create_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            for port in port_patterns(line):
                clocks[port] = name.group(1) if name else port
        elif line.startswith("create_generated_clock"):
            name = re.search(r"-name\s+(\S+)", line)
            master = re.search(r"-master_clock\s+(?:\[get_clocks\s+\{?([^}\]\s]+)\}?\s*\]|(\S+))", line)
            if name and master:
                masters[name.group(1)] = master.group(1) or master.group(2)
        elif line.startswith("set_timing_derate"):
            words = line.split()[1:]
            kind = "early" if "-early" in words else "late"
            value = words[words.index(f"-{kind}") + 1]
            objects = [word for word in words if not word.startswith("-") and word != value]
            if "-cell_delay" in words and not objects:
                derate[kind] = float(value)
    # a port's clock tree paths in the timing model reach the sinks of the clocks generated from it
    family = {clock: [clock] for clock in clocks.values()}
    for clock in clocks.values():
        generated = [name for name, master in masters.items() if master == clock]
        while generated:
            name = generated.pop()
            family[clock].append(name)
            generated += [other for other, master in masters.items() if master == name]
    return constant_ports, clocks, derate, family


# reports and logs
def figure_insertion(path):
    """Earliest early and latest late rise arrival at the sinks of each clock, gates and macros aside."""
    found = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("figures func") or lines[-1] != "end":
        raise Unparsed(f"{path}: not a whole figures report of func mode")
    for line in lines:
        words = line.split()
        if words[:1] == ["sink"] and words[2] in ("register", "latch", "divider"):
            clock, early, late = words[1], float(words[4]), float(words[5])
            low, high = found.get(clock, (math.inf, -math.inf))
            found[clock] = (min(low, early), max(high, late))
    return found


def log_insertion(path, corner):
    text = Path(path).read_text()
    start = text.find(f"clock insertion {corner}\n")
    if start < 0:
        raise Unparsed(f"{path}: no clock insertion of {corner}")
    found = {}
    clock = edge = None
    for line in text[start:].splitlines()[1:]:
        words = line.split()
        if words[:1] == ["Clock"]:
            clock = words[1]
        elif len(words) == 3 and words[1] == "->":
            edge = words[0]
        elif len(words) == 3 and words[2] == "latency" and clock and edge:
            found[(clock, edge)] = (float(words[0]), float(words[1]))
    return found


# sdf
SDF_HEADER = {"SDFVERSION", "DESIGN", "DATE", "VENDOR", "PROGRAM", "VERSION", "DIVIDER", "VOLTAGE", "PROCESS", "TEMPERATURE", "TIMESCALE"}
SDF_DELAY_PORTS = {"IOPATH": 2, "INTERCONNECT": 2, "PORT": 1, "DEVICE": 0}
SDF_CHECKS = {"SETUP": (2, 1), "HOLD": (2, 1), "RECOVERY": (2, 1), "REMOVAL": (2, 1), "SKEW": (2, 1),
              "SETUPHOLD": (2, 2), "RECREM": (2, 2), "NOCHANGE": (2, 2), "WIDTH": (1, 1), "PERIOD": (1, 1)}
SDF_EDGES = {"posedge", "negedge"}


def sdf_tree(path):
    token = re.compile(r'\s+|"[^"]*"|\(|\)|(?:\\.|[^\s()"\\])+')
    text = Path(path).read_text()
    stack = [[]]
    line = 1
    position = 0
    while position < len(text):
        match = token.match(text, position)
        if not match:
            raise Unparsed(f"{path}:{line}: {text[position:position + 40]!r}")
        value = match.group(0)
        if value == "(":
            stack.append([line])
        elif value == ")":
            if len(stack) < 2:
                raise Unparsed(f"{path}:{line}: unbalanced ')'")
            node = stack.pop()
            stack[-1].append(node)
        elif not value.isspace():
            stack[-1].append(value)
        line += value.count("\n")
        position = match.end()
    if len(stack) != 1 or len(stack[0]) != 1:
        raise Unparsed(f"{path}: unbalanced parentheses or more than one file")
    return stack[0][0]


def sdf_triple(node, path):
    if not isinstance(node, list) or len(node) > 2 or (len(node) == 2 and not isinstance(node[1], str)):
        raise Unparsed(f"{path}:{node[0] if isinstance(node, list) else '?'}: not a delay value")
    if len(node) == 1:
        return None
    values = node[1].split(":")
    if len(values) not in (1, 3) or not all(re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?|", value) for value in values):
        raise Unparsed(f"{path}:{node[0]}: {node[1]!r} is not a delay value")
    numbers = [float(value) for value in values if value]
    return max(numbers) if numbers else None


def sdf_port(node, path):
    if isinstance(node, str):
        return node
    if len(node) == 3 and node[1] in SDF_EDGES and isinstance(node[2], str):
        return node[2]
    raise Unparsed(f"{path}:{node[0]}: not a port")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_sdf(path):
    tree = sdf_tree(path)
    if tree[1] != "DELAYFILE":
        raise Unparsed(f"{path}: no DELAYFILE")
    header, cells, delays = {}, {}, []
    for entry in tree[2:]:
        if not isinstance(entry, list) or not isinstance(entry[1], str):
            raise Unparsed(f"{path}: loose text in DELAYFILE")
        keyword = entry[1]
        if keyword in SDF_HEADER:
            header[keyword] = " ".join(item if isinstance(item, str) else "" for item in entry[2:]).strip('"')
            continue
        if keyword != "CELL":
            raise Unparsed(f"{path}:{entry[0]}: {keyword}")
        celltype = instance = None
        for part in entry[2:]:
            head = part[1]
            if head == "CELLTYPE":
                celltype = part[2].strip('"')
            elif head == "INSTANCE":
                instance = unescape(part[2]) if len(part) > 2 else ""
            elif head == "DELAY":
                for mode in part[2:]:
                    if mode[1] not in ("ABSOLUTE", "INCREMENT"):
                        raise Unparsed(f"{path}:{mode[0]}: {mode[1]}")
                    for item in mode[2:]:
                        while item[1] in ("COND", "CONDELSE"):
                            item = item[-1]
                        kind = item[1]
                        ports = SDF_DELAY_PORTS.get(kind)
                        if ports is None:
                            raise Unparsed(f"{path}:{item[0]}: {kind}")
                        for port in item[2:2 + ports]:
                            sdf_port(port, path)
                        values = [sdf_triple(value, path) for value in item[2 + ports:]]
                        if not values:
                            raise Unparsed(f"{path}:{item[0]}: {kind} without a value")
                        if kind == "IOPATH":
                            delays.extend(value for value in values if value is not None)
            elif head == "TIMINGCHECK":
                for item in part[2:]:
                    shape = SDF_CHECKS.get(item[1])
                    if shape is None:
                        raise Unparsed(f"{path}:{item[0]}: {item[1]}")
                    ports, values = shape
                    nodes = [node for node in item[2:] if not (isinstance(node, list) and len(node) > 1 and node[1] == "COND")]
                    if len(nodes) != ports + values:
                        raise Unparsed(f"{path}:{item[0]}: {item[1]} with {len(nodes)} fields")
                    for port in nodes[:ports]:
                        sdf_port(port, path)
                    for value in nodes[ports:]:
                        sdf_triple(value, path)
            else:
                raise Unparsed(f"{path}:{part[0]}: {head}")
        if celltype is None or instance is None:
            raise Unparsed(f"{path}:{entry[0]}: a cell without type or instance")
        cells[instance] = celltype
    return header, cells, delays


# checks
def check_presence(views, findings):
    wanted = ["bsync.gds", "bsync.lef", "bsync.v", "bsync_func.sdc", "bsync_shift.sdc", "scan_chains.txt"]
    for corner in CORNERS:
        wanted += [f"bsync_{corner}.lib", f"bsync_{corner}.spef", f"bsync_{corner}.sdf", f"views_{corner}.log"]
    missing = {name for name in wanted if not (views / name).is_file() or (views / name).stat().st_size == 0}
    findings.expect(not missing, f"{len(wanted)} views and logs in {views}", f"missing or empty {short(missing)}")
    return missing


def check_lef(lef, netlist_ports, labels, pin_shapes, stripes, die, findings):
    macro, size, pins, obstructions = lef
    findings.expect(macro == "bsync", f"LEF macro {macro}")
    findings.expect(abs(size[0] - (die[2] - die[0])) < 1e-6 and abs(size[1] - (die[3] - die[1])) < 1e-6,
                    f"LEF size {size[0]} x {size[1]} um is the die of the layout", f"die {die}")

    signal = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    power = {name: pin["use"] for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")}
    findings.expect(signal == set(netlist_ports),
                    f"LEF signal pins are the netlist's ports ({len(signal)} and {len(netlist_ports)})",
                    f"LEF only {short(signal - set(netlist_ports))}; netlist only {short(set(netlist_ports) - signal)}")
    wrong_direction = [name for name in signal & set(netlist_ports)
                       if pins[name]["direction"] != netlist_ports[name].upper()]
    findings.expect(not wrong_direction, "LEF pin directions are the netlist's", short(wrong_direction))

    findings.expect(set(labels) == set(pins),
                    f"GDS pin labels are the LEF pins ({len(labels)} and {len(pins)})",
                    f"GDS only {short(set(labels) - set(pins))}; LEF only {short(set(pins) - set(labels))}")
    misplaced = []
    for name in set(labels) & set(pins):
        for layer, point in labels[name]:
            rects = [rect for pin_layer, rect in pins[name]["rects"] if pin_layer == layer]
            on_shape = layer in pin_shapes and on_pin_shape(pin_shapes[layer], point)
            if not any(inside(point, rect) for rect in rects) or not on_shape:
                misplaced.append(name)
    findings.expect(not misplaced, "every GDS label sits on a pin shape of its LEF pin, on the same layer", short(misplaced))

    for layer in OBSTRUCTED_LAYERS:
        findings.expect(covers(obstructions.get(layer, []), (0, 0, size[0], size[1])),
                        f"LEF obstruction covers the block on {layer}")
    if POWER_LAYER in obstructions:
        findings.note(f"LEF obstructs {POWER_LAYER} too, over the whole block and the power pins with it")

    findings.expect(power == POWER_PINS, f"LEF power pins {short(f'{name} {use}' for name, use in power.items())}",
                    f"expected {POWER_PINS}")
    for name in POWER_PINS:
        rects = pins.get(name, {"rects": []})["rects"]
        layers = {layer for layer, _ in rects}
        straps = stripes.get(name, [])
        lef_rects = [rect for layer, rect in rects if layer == POWER_LAYER]
        outside = [rect for rect in lef_rects if not any(within(rect, strap) for strap in straps)]
        uncovered = [strap for strap in straps if not any(same_rect(strap, rect) for rect in lef_rects)]
        findings.expect(layers == {POWER_LAYER} and straps and not outside and not uncovered,
                        f"LEF {name} is the {len(straps)} {POWER_LAYER} straps of the layout",
                        f"layers {sorted(layers)}, {len(outside)} shapes off the straps, {len(uncovered)} straps missing")


def on_pin_shape(shapes, point):
    import klayout.db as db

    region, dbu = shapes
    x, y = round(point[0] / dbu), round(point[1] / dbu)
    return not region.interacting(db.Region(db.Box(x - 1, y - 1, x + 1, y + 1))).is_empty()


def within(inner, outer, margin=1e-6):
    return inner[0] >= outer[0] - margin and inner[1] >= outer[1] - margin and \
        inner[2] <= outer[2] + margin and inner[3] <= outer[3] + margin


def same_rect(one, other, margin=1e-6):
    return all(abs(a - b) < margin for a, b in zip(one, other))


def check_liberty(views, corners, netlist_ports, references, constants, clocks, derate, family, reports, period, findings):
    exempt_constant = {port for port in netlist_ports for pattern in constants
                       if fnmatch.fnmatchcase(port, pattern.replace("[", "[[]"))}
    unloaded = {port for port, direction in netlist_ports.items() if direction == "input" and port not in references}
    clock_to_output = {}
    for corner in corners:
        temperature, voltage = CORNERS[corner]
        path = views / f"bsync_{corner}.lib"
        try:
            library, body = parse_liberty(path)
        except Unparsed as error:
            findings.failed(f"Liberty {corner} does not parse: {error}")
            continue
        top = attributes(body)
        maps = {arguments[0]: float(arguments[1]) for name, kind, arguments, _ in body if name == "voltage_map"}
        findings.expect(library == f"bsync_{corner}" and float(top.get("nom_temperature", "nan")) == temperature
                        and float(top.get("nom_voltage", "nan")) == voltage and maps.get("vccd1") == voltage,
                        f"Liberty {corner}: library {library} at {top.get('nom_temperature')} C, {top.get('nom_voltage')} V",
                        f"voltage maps {maps}")
        cells = [(arguments, inner) for name, kind, arguments, inner in body if kind == "group" and name == "cell"]
        if len(cells) != 1 or cells[0][0] != ["bsync"]:
            findings.failed(f"Liberty {corner}: no single cell bsync")
            continue
        pins = liberty_pins(cells[0][1])
        findings.expect(set(pins) == set(netlist_ports), f"Liberty {corner} carries every port ({len(pins)} pins)",
                        f"Liberty only {short(set(pins) - set(netlist_ports))}; missing {short(set(netlist_ports) - set(pins))}")
        supplies = {arguments[0]: attributes(inner).get("pg_type") for name, kind, arguments, inner in cells[0][1]
                    if kind == "group" and name == "pg_pin"}
        findings.expect(supplies == {"vccd1": "primary_power", "vssd1": "primary_ground"},
                        f"Liberty {corner} supply pins {short(f'{name} {kind}' for name, kind in supplies.items())}")
        wrong_direction = [name for name in set(pins) & set(netlist_ports)
                           if attributes(pins[name]).get("direction") != netlist_ports[name]]
        findings.expect(not wrong_direction, f"Liberty {corner} pin directions are the netlist's", short(wrong_direction))

        arcless = {name for name in set(pins) & set(netlist_ports) if not timing_groups(pins[name])}
        missing = arcless - exempt_constant - unloaded
        findings.expect(not missing,
                        f"Liberty {corner}: timing arcs on every port but {len(arcless & exempt_constant)} held "
                        f"constant in func and {len(arcless & unloaded)} unloaded inputs",
                        f"no arc on {short(f'{name} ({netlist_ports[name]})' for name in missing)}")
        timed_anyway = (exempt_constant | unloaded) - arcless
        if timed_anyway:
            findings.note(f"Liberty {corner}: arcs on ports that func holds or nothing loads: {short(timed_anyway)}")

        check_clock_pins(corner, pins, clocks, derate, family, views, reports, findings)
        check_pulse_width(corner, pins, period, findings)

        for name in netlist_ports:
            if netlist_ports[name] != "output" or name not in pins:
                continue
            values = [value for attrs, tables in timing_groups(pins[name])
                      if attrs.get("timing_type") in ("rising_edge", "falling_edge")
                      for table, value in tables.items() if table in ("cell_rise", "cell_fall") and value is not None]
            if values:
                clock_to_output.setdefault(name, {})[corner] = max(values)

    check_fast_view(clock_to_output, findings)


def family_range(found, family, key=lambda clock: clock):
    ranges = [found[key(clock)] for clock in family if key(clock) in found]
    if not ranges:
        return None
    return min(low for low, _ in ranges), max(high for _, high in ranges)


def check_clock_pins(corner, pins, clocks, derate, family, views, reports, findings):
    try:
        session = log_insertion(views / f"views_{corner}.log", corner)
    except Unparsed as error:
        findings.failed(f"clock insertion of {corner}: {error}")
        session = None
    figures = None
    if corner in FIGURE_CORNERS:
        try:
            figures = figure_insertion(reports / f"figures_func_{corner}.txt")
        except (Unparsed, OSError) as error:
            findings.failed(f"figures report of {corner}: {error}")
    for port, clock in clocks.items():
        if port not in pins:
            continue
        pin = pins[port]
        groups = {attrs.get("timing_type"): tables for attrs, tables in timing_groups(pin)}
        tree = {kind: groups.get(f"{kind}_clock_tree_path") for kind in ("min", "max")}
        if attributes(pin).get("clock") != "true" or None in tree.values():
            findings.failed(f"Liberty {corner}: {port} is no clock pin with clock tree paths")
            continue
        text = ", ".join(f"{kind} {tree[kind]['cell_rise']:.3f}/{tree[kind]['cell_fall']:.3f}" for kind in ("min", "max"))
        if session is not None:
            off = []
            for edge, table in (("rise", "cell_rise"), ("fall", "cell_fall")):
                if (clock, edge) not in session:
                    off.append(f"{edge} missing")
                    continue
                low, high = family_range(session, family[clock], lambda member: (member, edge))
                if not (abs(tree["min"][table] - low) <= LOG_TOLERANCE_NS and abs(tree["max"][table] - high) <= LOG_TOLERANCE_NS):
                    off.append(f"{edge} {low}/{high}")
            findings.expect(not off, f"Liberty {corner}: {port} insertion ns rise/fall {text} is the view session's",
                            f"session {', '.join(off)}")
        if figures is not None:
            if clock not in figures or {"early", "late"} - set(derate):
                findings.failed(f"Liberty {corner}: no figures or no derates for {clock}")
                continue
            early, late = family_range(figures, family[clock])
            low = tree["min"]["cell_rise"] * derate["early"]
            high = tree["max"]["cell_rise"] * derate["late"]
            offset = early - low
            findings.expect(0 <= offset <= DRIVER_OFFSET_NS and abs(high + offset - late) <= FIGURE_TOLERANCE_NS,
                            f"Liberty {corner}: {port} insertion with the derates {low:.3f} to {high:.3f} ns, "
                            f"figures report {early:.3f} to {late:.3f} ns, {offset:.3f} ns later at the first sink")


def all_values(table_body):
    values = []
    for name, kind, arguments, _ in table_body:
        if name == "values" and kind == "complex":
            for row in arguments:
                values += [float(value) for value in row.split(",")]
    return values


def check_pulse_width(corner, pins, period, findings):
    width = PULSE_SHARE * period
    if "clk_core" not in pins:
        findings.failed(f"Liberty {corner}: no clk_core pin for its minimum pulse width")
        return
    pin = pins["clk_core"]
    found = {}
    for phase in ("high", "low"):
        try:
            found[f"{phase} attribute"] = [float(attributes(pin)[f"min_pulse_width_{phase}"])]
        except (KeyError, ValueError):
            found[f"{phase} attribute"] = []
    arcs = [inner for name, kind, _, inner in pin
            if kind == "group" and name == "timing" and attributes(inner).get("timing_type") == "min_pulse_width"]
    for phase, table in (("high", "rise_constraint"), ("low", "fall_constraint")):
        found[f"{phase} arc"] = [value for arc in arcs for name, kind, _, body in arc
                                 if kind == "group" and name == table for value in all_values(body)]
    off = []
    for where, values in found.items():
        if not values:
            off.append(f"{where} missing")
        elif any(abs(value - width) > PULSE_TOLERANCE_NS for value in values):
            off.append(f"{where} {values[0]:g}" if len(values) == 1 else
                       f"{where} {min(values):g} to {max(values):g} ns in {len(values)} values")
    findings.expect(not off, f"Liberty {corner}: clk_core minimum pulse width {width:.3f} ns high and low, "
                    f"{PULSE_SHARE} of the {period} ns period, in its attributes and its arc",
                    f"{'; '.join(off)}")


def check_fast_view(clock_to_output, findings):
    slow, fast, typical = FIGURE_CORNERS[0], FIGURE_CORNERS[1], "tt_025C_1v80"
    compared = {name: values for name, values in clock_to_output.items() if {slow, fast, typical} <= set(values)}
    if not compared:
        findings.failed("no output with a clock-to-output arc in all three views")
        return
    slow_fast = [name for name, values in compared.items() if values[fast] >= FAST_SHARE * values[slow]]
    order = [name for name, values in compared.items() if not values[fast] < values[typical] < values[slow]]
    ratios = [values[fast] / values[slow] for values in compared.values()]
    example = "hresp" if "hresp" in compared else sorted(compared)[0]
    findings.expect(not slow_fast and not order,
                    f"clock-to-output of {len(compared)} outputs: ff at {min(ratios):.2f} to {max(ratios):.2f} of ss, "
                    f"tt between (for example {example}: ss {compared[example][slow]:.3f}, "
                    f"tt {compared[example][typical]:.3f}, ff {compared[example][fast]:.3f} ns)",
                    f"ff not below {FAST_SHARE} of ss on {short(slow_fast)}; out of order on {short(order)}")


def check_sdf(views, corners, instances, findings):
    medians = {}
    for corner in corners:
        temperature, voltage = CORNERS[corner]
        path = views / f"bsync_{corner}.sdf"
        try:
            header, cells, delays = read_sdf(path)
        except (Unparsed, IndexError, TypeError) as error:
            findings.failed(f"SDF {corner} does not parse: {error}")
            continue
        findings.expect(header.get("DESIGN") == "bsync" and header.get("TIMESCALE") == "1ns",
                        f"SDF {corner}: design {header.get('DESIGN')}, time scale {header.get('TIMESCALE')}")
        conditions = [float(value) for value in (header.get("VOLTAGE", "").split(":")[0], header.get("TEMPERATURE", "").split(":")[0]) if value]
        findings.expect(conditions == [voltage, temperature],
                        f"SDF {corner}: written at {header.get('VOLTAGE')} V and {header.get('TEMPERATURE')} C")
        top = cells.pop("", None)
        unknown = [name for name, master in cells.items() if instances.get(name) != master]
        absent = {master for name, master in instances.items() if name not in cells}
        absent_timed = {master for master in absent if not PHYSICAL_MASTERS.fullmatch(master) and not UNTIMED_MASTERS.fullmatch(master)}
        findings.expect(top == "bsync" and not unknown and not absent_timed,
                        f"SDF {corner}: {len(cells)} cells, each a netlist instance of its master; "
                        f"left out only {short(absent) if absent else 'none'}",
                        f"{len(unknown)} not in the netlist (such as {short(unknown, 3)}), absent timed masters {short(absent_timed)}")
        if delays:
            medians[corner] = statistics.median(delays)
    if len(medians) == len(CORNERS):
        slow, fast, typical = medians["ss_100C_1v60"], medians["ff_n40C_1v95"], medians["tt_025C_1v80"]
        findings.expect(fast < FAST_SHARE * slow and fast < typical < slow,
                        f"SDF median cell delay ss {slow:.3f}, tt {typical:.3f}, ff {fast:.3f} ns")
    else:
        findings.failed("SDF delays missing in some corner")


def check_scan_chains(path, ports, instances, findings):
    chains = {}
    members = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if words[:1] != ["chain"] or len(words) < 4 or not words[1].isdigit() or not words[2].isdigit() \
                or int(words[2]) != len(words) - 3:
            raise Unparsed(f"{path}:{number}: {line[:60]}")
        chains[int(words[1])] = [word.replace("\\", "") for word in words[3:]]
        members += chains[int(words[1])]
    scan_inputs = sum(1 for port in ports if port.startswith("scan_in["))
    unknown = [name for name in members if name not in instances]
    lengths = ", ".join(str(len(chains[chain])) for chain in sorted(chains))
    findings.expect(sorted(chains) == list(range(scan_inputs)) and not unknown and len(set(members)) == len(members),
                    f"scan order: {len(chains)} chains of {lengths} members, each a netlist instance, none twice",
                    f"{scan_inputs} scan inputs, unknown {short(unknown)}")


def check_spef(views, corners, findings):
    for corner in corners:
        path = views / f"bsync_{corner}.spef"
        with open(path) as file:
            head = [next(file, "") for _ in range(12)]
        findings.expect(head[0].startswith("*SPEF") and any(line.strip() == '*DESIGN "bsync"' for line in head),
                        f"SPEF {corner}: header of design bsync")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("build", type=Path, help="build folder with final/, reports/ and handoff/")
    parser.add_argument("--views", type=Path, help="hand-off folder, BUILD/handoff by default")
    parser.add_argument("--lef", type=Path, help="LEF to check in place of the folder's")
    parser.add_argument("--sdc", type=Path, default=Path("constraints/bsync_func.sdc"), help="func constraints")
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design file with clk_core's period")
    arguments = parser.parse_args()
    views = arguments.views or arguments.build / "handoff"
    findings = Findings()

    missing = check_presence(views, findings)
    try:
        ports, instances, references = read_netlist(views / "bsync.v")
        findings.passed(f"netlist: {len(ports)} ports, {len(instances)} instances")
        constants, clocks, derate, family = sdc_facts(read_sdc(arguments.sdc))
        if not clocks or not constants:
            raise Unparsed(f"{arguments.sdc}: no clocks or no constant ports")
        periods = [clock.get("period_ns") for clock in json.loads(arguments.design.read_text())["clocks"]
                   if clock.get("port") == "clk_core"]
        if len(periods) != 1 or not isinstance(periods[0], (int, float)):
            raise Unparsed(f"{arguments.design}: no single period_ns for clk_core")
    except (Unparsed, OSError, ValueError, KeyError) as error:
        findings.failed(f"unreadable netlist, constraints or design file: {error}")
        print(f"handoff check: {findings.failures} failures")
        return 1

    try:
        lef = read_lef(arguments.lef or views / "bsync.lef")
        labels, pin_shapes = read_gds_labels(views / "bsync.gds", "bsync")
        stripes, die = read_def_stripes(arguments.build / "final" / "bsync.def", POWER_LAYER)
        check_lef(lef, ports, labels, pin_shapes, stripes, die, findings)
    except (Unparsed, OSError) as error:
        findings.failed(f"LEF, GDS or DEF unreadable: {error}")

    present = [corner for corner in CORNERS if f"bsync_{corner}.lib" not in missing]
    if present:
        check_liberty(views, present, ports, references, constants, clocks, derate, family, arguments.build / "reports",
                      float(periods[0]), findings)
    present = [corner for corner in CORNERS if f"bsync_{corner}.sdf" not in missing]
    if present:
        check_sdf(views, present, instances, findings)
    if "scan_chains.txt" not in missing:
        try:
            check_scan_chains(views / "scan_chains.txt", ports, instances, findings)
        except Unparsed as error:
            findings.failed(f"scan order unreadable: {error}")
    present = [corner for corner in CORNERS if f"bsync_{corner}.spef" not in missing]
    check_spef(views, present, findings)

    print(f"handoff check: {findings.failures} failures")
    return 1 if findings.failures else 0


if __name__ == "__main__":
    sys.exit(main())
