#!/usr/bin/env python3
"""Hold a placed bsync layout and the flow's settings to the floorplan and scan targets of an outline.

usage: check_floorplan.py [--outline block|compact] PLACED.def FLOORPLAN.log SCAN_CHAINS.txt

Exits 1 on the first run that finds a fault, and also when an input is missing or unreadable.
"""
import argparse
import os
import re
import sys

PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref")
CELL_LEF = os.path.join(PDK, "sky130_fd_sc_hd", "lef", "sky130_fd_sc_hd.lef")
SRAM_LEFS = [
    os.path.join(PDK, "sky130_sram_macros", "lef", name + ".lef")
    for name in ("sky130_sram_1kbyte_1rw1r_32x256_8", "sky130_sram_2kbyte_1rw1r_32x512_8")
]

ROW_HEIGHT = 2.72
SITE_WIDTH = 0.46
SRAM_SPACING = 60.0
HALO_X = 20.0
HALO_Y = 10.0
GRID_PITCH = 6.9
GRID_OFFSET = 0.8
GRID_TOLERANCE = 1.0
CHAINS = 8
WEST_PINS = 66
EAST_PINS = 139
# east_clk sits on the met3 track nearest the middle of its window
CLOCK_PIN_TOLERANCE = 1.0
ROUTING_LAYERS = {"met1", "met2", "met3", "met4"}
SUPPLY_LAYERS = {"met1", "met4", "met5"}
NORTH_ROW = ["u_start_phase_a", "u_run_phase", "u_run_rate", "u_start_phase_b"]
SOUTH_ROW = ["u_start_rate_a", "u_curv_a", "u_curv_b", "u_start_rate_b"]
TURNED = {"W", "E", "FW", "FE"}

OUTLINES = {
    "block": {
        "settings": [
            ("flow/floorplan_block.tcl", r"set core_width \[expr \{6466 \* \$site_width\}\]"),
            ("flow/floorplan_block.tcl", r"set rows 681\b"),
        ],
        "sites": 6466,
        "rows": 681,
        "utilization": 46.0,
        "utilization_tolerance": 0.5,
        "core_aspect": (1.6, 0.02),
        "slot": None,
        "orientation": {
            "u_start_phase_a": "N", "u_run_phase": "N", "u_run_rate": "N", "u_start_phase_b": "N",
            "u_start_rate_a": "FS", "u_curv_a": "FS", "u_curv_b": "FS", "u_start_rate_b": "FS",
        },
        "data_face": {
            "u_start_phase_a": "south", "u_run_phase": "south", "u_run_rate": "south", "u_start_phase_b": "south",
            "u_start_rate_a": "north", "u_curv_a": "north", "u_curv_b": "north", "u_start_rate_b": "north",
        },
        "columns": {},
        "control_face": {},
        "pin_gap": 60.0,
        "strip": {"west": 0.0, "east": 16.1},
    },
    "compact": {
        "settings": [
            ("flow/floorplan_compact.tcl", r"set core_width \[expr \{5783 \* \$site_width\}\]"),
            ("flow/floorplan_compact.tcl", r"set rows 606\b"),
        ],
        "sites": 5783,
        "rows": 606,
        # 0.4 points either way: the top, 58.7%, is where the floorplan stage stops, so the check
        # passes nothing that the stage refuses, and 0.4 points of this core (17,500 um2, about 4%
        # of the cell area) is more than rounding the stated figure to a tenth can hide
        "utilization": 58.3,
        "utilization_tolerance": 0.4,
        "core_aspect": None,
        # width, height, aspect and its relative tolerance of the die
        "slot": (2700.0, 1687.5, 1.6, 0.01),
        "orientation": {
            "u_start_phase_a": "W", "u_run_phase": "N", "u_run_rate": "N", "u_start_phase_b": "FW",
            "u_start_rate_a": "FE", "u_curv_a": "FS", "u_curv_b": "FS", "u_start_rate_b": "E",
        },
        "data_face": {
            "u_start_phase_a": "east", "u_run_phase": "south", "u_run_rate": "south", "u_start_phase_b": "west",
            "u_start_rate_a": "east", "u_curv_a": "north", "u_curv_b": "north", "u_start_rate_b": "west",
        },
        # north over south
        "columns": {"west": ("u_start_phase_a", "u_start_rate_a"), "east": ("u_start_phase_b", "u_start_rate_b")},
        "control_face": {
            "u_start_phase_a": "south", "u_start_rate_a": "north", "u_start_phase_b": "south", "u_start_rate_b": "north",
        },
        "pin_gap": 200.0,
        "strip": {"west": 16.1, "east": 16.1},
    },
}

BUFFER = re.compile(r"__(buf|bufbuf|clkbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
MUX = re.compile(r"__mux2i?_\d+$")
REGISTER = re.compile(r"__s?(e)?df\w+_\d+$")
FLOW_SETTINGS = [
    ("flow/place.tcl", r"set_routing_layers -signal met1-met4\b"),
    ("flow/detail_place.tcl", r"set_routing_layers -signal met1-met4\b"),
    ("flow/pdn.tcl", r"add_pdn_stripe -grid cells -layer met4\b"),
    ("flow/pdn.tcl", r"add_pdn_stripe -grid cells -layer met5\b"),
    ("flow/pdn.tcl", r"define_pdn_grid -name cells .*-pins met5\b"),
]

faults = []


def fault(message):
    faults.append(message)
    print("FAIL " + message)


def read_lef(paths):
    """Size, pin directions and pin shapes of each macro in the LEF files."""
    masters = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.group(1), match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            shapes = {}
            for pin in re.finditer(r"PIN (\S+)(.*?)END \1", body, re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                pins[pin.group(1)] = direction.group(1) if direction else "INOUT"
                shapes[pin.group(1)] = [tuple(float(v) for v in rect) for rect in re.findall(
                    r"RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", pin.group(2))]
            masters[name] = (float(size.group(1)), float(size.group(2)), pins, shapes)
    return masters


def read_def(path):
    text = open(path).read()
    design = {}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    design["units"] = units
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    components = {}
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            components[name] = (master, float(x) / units, float(y) / units, orient, status)
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name = re.search(r"-\s+(\S+)", entry).group(1)
            components[name] = (re.search(r"-\s+\S+\s+(\S+)", entry).group(1), None, None, None, "UNPLACED")
    design["components"] = components

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    pins = {}
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        layer = re.search(r"LAYER (\S+)", entry)
        place = re.search(r"(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        pins[name.group(1)] = (
            layer.group(1) if layer else None,
            float(place.group(2)) / units if place else None,
            float(place.group(3)) / units if place else None,
            use.group(1) if use else "SIGNAL",
        )
    design["pins"] = pins

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    nets = {}
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)", entry)
        if not name:
            continue
        nets[name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry.split("+")[0])
    design["nets"] = nets

    section = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    # wires only: via stacks and their fill patches name the lower layer of each cut
    layers = set()
    top_vias = {}
    for net_text in re.split(r"^\s*- ", section.group(1) if section else "", flags=re.M)[1:]:
        net = net_text.split()[0]
        for segment in re.split(r"\b(?:ROUTED|NEW)\s+", net_text)[1:]:
            words = segment.split()
            if len(words) < 2 or "DRCFILL" in segment:
                continue
            point = re.search(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(via\S+)", segment)
            if words[1] == "0":
                if words[0] == "met4" and point:
                    top_vias.setdefault(net, []).append((float(point.group(1)) / units, float(point.group(2)) / units))
                continue
            layers.add(words[0])
    design["supply_layers"] = layers
    design["top_vias"] = top_vias
    rows = [
        (float(x) / units, float(y) / units, float(count) * float(step) / units)
        for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    ]
    return design, rows


def check_settings(outline):
    for path, pattern in FLOW_SETTINGS + outline["settings"]:
        if not os.path.exists(path) or not re.search(pattern, open(path).read(), re.M):
            fault(f"setting '{pattern}' not found in {path}")


def check_outline(design, rows, log_path, masters, outline):
    if not rows:
        fault("no rows in the layout")
        return None
    row_height = masters["sky130_fd_sc_hd__tapvpwrvgnd_1"][1]
    core_lx = min(x for x, y, width in rows)
    core_ly = min(y for x, y, width in rows)
    core_ux = max(x + width for x, y, width in rows)
    core_uy = max(y for x, y, width in rows) + row_height
    width, height = core_ux - core_lx, core_uy - core_ly
    aspect = width / height
    sites, row_count = round(width / SITE_WIDTH), round(height / row_height)
    print(f"core {width:.2f} x {height:.2f} um, {row_count} rows of {sites} sites, aspect {aspect:.3f}")
    if (row_count, sites) != (outline["rows"], outline["sites"]):
        fault(f"core of {row_count} rows of {sites} sites, not {outline['rows']} rows of {outline['sites']}")

    if outline["core_aspect"]:
        wanted, tolerance = outline["core_aspect"]
        if width <= height or abs(aspect - wanted) > tolerance:
            fault(f"core aspect {aspect:.3f} against {wanted} with the long side west to east")

    if outline["slot"]:
        slot_width, slot_height, wanted, tolerance = outline["slot"]
        die_lx, die_ly, die_ux, die_uy = design["die"]
        die_width, die_height = die_ux - die_lx, die_uy - die_ly
        die_aspect = die_width / die_height
        print(f"die {die_width:.2f} x {die_height:.2f} um, aspect {die_aspect:.4f}")
        if die_width > slot_width or die_height > slot_height:
            fault(f"die {die_width:.2f} x {die_height:.2f} um exceeds the {slot_width} x {slot_height} um slot")
        if die_width <= die_height or abs(die_aspect / wanted - 1.0) > tolerance:
            fault(f"die aspect {die_aspect:.4f} against {wanted} within {100 * tolerance:.0f}% with the long side west to east")

    line = None
    if os.path.exists(log_path):
        for text in open(log_path):
            if text.startswith("floorplan: cells"):
                line = text
    match = line and re.search(r"cells ([\d.]+) um2, srams ([\d.]+) um2, .*core ([\d.]+) x ([\d.]+) um", line)
    if not match:
        fault(f"no readable floorplan line in {log_path}")
    else:
        cells, srams, log_width, log_height = (float(v) for v in match.groups())
        utilization = 100.0 * (cells + srams) / (width * height)
        print(f"utilization of the scan netlist and memories {utilization:.2f}%")
        if abs(utilization - outline["utilization"]) > outline["utilization_tolerance"]:
            fault(f"utilization {utilization:.2f}% against {outline['utilization']}% +- {outline['utilization_tolerance']}")
        if abs(log_width - width) > 0.5 or abs(log_height - height) > 0.5:
            fault(f"core {width:.2f} x {height:.2f} differs from the floorplan's {log_width} x {log_height}")

    placed_area = 0.0
    for name, (master, x, y, orient, status) in design["components"].items():
        if master in masters and "tapvpwrvgnd" not in master and "fill" not in master:
            placed_area += masters[master][0] * masters[master][1]
    print(f"placed utilization {100.0 * placed_area / (width * height):.2f}% (cells, buffers and memories)")
    return core_lx, core_ly, core_ux, core_uy


def sram_boxes(design, masters):
    boxes = {}
    for name, (master, x, y, orient, status) in design["components"].items():
        if not master.startswith("sky130_sram_"):
            continue
        width, height = masters[master][:2]
        if orient in TURNED:
            width, height = height, width
        boxes[name.split(".")[0]] = (x, y, x + width, y + height, orient, status, master)
    return boxes


def placed_point(orient, x, y, width, height):
    """A point of a macro's own frame in the frame of its placed box, lower left at 0, 0."""
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def pin_face(box, master, prefix):
    """The face of a placed macro nearest the centre of its pins PREFIX[n]."""
    lx, ly, ux, uy, orient = box[:5]
    width, height, _, shapes = master
    points = [
        placed_point(orient, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2, width, height)
        for pin, rects in shapes.items() if pin.startswith(prefix + "[") for rect in rects
    ]
    if not points or orient not in ("N", "S", "FN", "FS", "W", "E", "FW", "FE"):
        return None
    x = sum(point[0] for point in points) / len(points)
    y = sum(point[1] for point in points) / len(points)
    distances = {"west": x, "east": ux - lx - x, "south": y, "north": uy - ly - y}
    return min(distances, key=distances.get)


def check_macros(design, core, masters, outline):
    core_lx, core_ly, core_ux, core_uy = core
    boxes = sram_boxes(design, masters)
    if len(boxes) != 8:
        fault(f"{len(boxes)} memories placed, 8 expected")
    rows = {"north": [], "south": []}
    for name, box in sorted(boxes.items()):
        lx, ly, ux, uy, orient, status, master = box
        if status not in ("FIXED", "FIRM", "COVER"):
            fault(f"{name} is {status}, not fixed")
        if abs(uy - core_uy) < 0.01:
            row = "north"
        elif abs(ly - core_ly) < 0.01:
            row = "south"
        else:
            fault(f"{name} is flush with neither the north nor the south core edge")
            continue
        allowed = NORTH_ROW if row == "north" else SOUTH_ROW
        if name not in allowed:
            fault(f"{name} stands in the {row} row")
        wanted = outline["orientation"].get(name)
        if orient != wanted:
            fault(f"{name} in the {row} row has orientation {orient}, not {wanted}")

        # data toward the band, port 0 address of a column toward its window
        face = pin_face(box, masters[master], "dout0")
        wanted = outline["data_face"].get(name)
        if face != wanted:
            fault(f"{name} has its data pins on the {face} face, not the {wanted} face toward the band")
        wanted = outline["control_face"].get(name)
        face = pin_face(box, masters[master], "addr0")
        if wanted and face != wanted:
            fault(f"{name} has its port 0 address on the {face} face, not the {wanted} face toward the window")

        if lx < core_lx or ux > core_ux:
            fault(f"{name} leaves the core")
        miss = (uy - GRID_OFFSET) % GRID_PITCH
        miss = min(miss, GRID_PITCH - miss)
        print(f"{name:16s} {row} {orient:2s} ({lx:.2f}, {ly:.2f}) top edge {miss:.2f} um off the {GRID_PITCH} um grid offset")
        if miss > GRID_TOLERANCE:
            print(f"note: {name} top edge is {miss:.2f} um from the grid offset")
        rows[row].append((lx, ux, name))

    for row, spans in rows.items():
        spans.sort()
        expected = NORTH_ROW if row == "north" else SOUTH_ROW
        order = [name for _, _, name in spans]
        if order != expected:
            fault(f"{row} row holds {' '.join(order)} west to east, not {' '.join(expected)}")
        for (_, west_ux, west), (east_lx, _, east) in zip(spans, spans[1:]):
            if east_lx - west_ux < SRAM_SPACING - 0.01:
                fault(f"{west} and {east} stand {east_lx - west_ux:.2f} um apart, under {SRAM_SPACING}")
        low, high = pin_gap(spans, core)
        print(f"{row} pin gap {low:.2f} to {high:.2f} um")
        if high - low < outline["pin_gap"] - 0.01:
            fault(f"{row} pin gap of {high - low:.2f} um, under {outline['pin_gap']}")

    # columns: one span, window between the two
    for side, (north, south) in outline["columns"].items():
        if north not in boxes or south not in boxes:
            continue
        upper, lower = boxes[north], boxes[south]
        if abs(upper[0] - lower[0]) > 0.01 or abs(upper[2] - lower[2]) > 0.01:
            fault(f"{north} and {south} do not line up in the {side} column")
        print(f"{side} column window {lower[3]:.2f} to {upper[1]:.2f} um")
        if upper[1] - lower[3] < outline["pin_gap"] - 0.01:
            fault(f"{side} column window of {upper[1] - lower[3]:.2f} um, under {outline['pin_gap']}")
    return boxes, rows


def pin_gap(spans, core):
    """The widest space between neighbours of a row, which takes the row's pins."""
    widest = max(zip(spans, spans[1:]), key=lambda pair: pair[1][0] - pair[0][1], default=None)
    return (widest[0][1], widest[1][0]) if widest else (core[0], core[2])


def check_strips(rows, core, boxes, sram_rows, outline):
    core_lx, core_ly, core_ux, core_uy = core
    row_ys = sorted({y for x, y, width in rows})
    for side in ("west", "east"):
        strip = outline["strip"][side]
        ys = {round(y, 3) for x, y, width in rows if abs(width - strip) < 0.01
              and abs((x if side == "west" else x + width) - (core_lx if side == "west" else core_ux)) < 0.01}
        for row, spans in sram_rows.items():
            if not spans:
                continue
            lx, ux, name = sorted(spans)[0 if side == "west" else -1]
            gap = lx - core_lx if side == "west" else core_ux - ux
            if abs(gap - HALO_X - strip) > 0.01:
                fault(f"{name} stands {gap:.2f} um from the {side} core edge, not {HALO_X + strip:.2f}")
            if not strip:
                continue
            ly, uy = boxes[name][1], boxes[name][3]
            beside = [y for y in row_ys if y > ly - 0.01 and y + ROW_HEIGHT < uy + 0.01]
            missing = [y for y in beside if round(y, 3) not in ys]
            print(f"{side} strip beside {name}: {len(beside) - len(missing)} rows of {strip} um")
            if missing:
                fault(f"{len(missing)} of {len(beside)} rows beside {name} lack a {strip} um strip at the {side} edge, such as at {missing[0]:.2f}")


def check_keepouts(design, boxes, masters):
    halos = [(lx - HALO_X, ly - HALO_Y, ux + HALO_X, uy + HALO_Y, name) for name, (lx, ly, ux, uy, *_) in boxes.items()]
    count = 0
    for name, (master, x, y, orient, status) in design["components"].items():
        if master.startswith("sky130_sram_") or x is None or master not in masters:
            continue
        width, height = masters[master][:2]
        for lx, ly, ux, uy, sram in halos:
            if x < ux and x + width > lx and y < uy and y + height > ly:
                count += 1
                if count <= 5:
                    fault(f"{name} lies in the keep-out of {sram}")
    if count > 5:
        fault(f"{count} cells lie in memory keep-outs in all")
    unplaced = [name for name, entry in design["components"].items() if entry[4] == "UNPLACED"]
    if unplaced:
        fault(f"{len(unplaced)} cells unplaced, such as {unplaced[0]}")


def check_pins(design, core, rows, boxes):
    die_lx, die_ly, die_ux, die_uy = design["die"]
    core_lx, core_ly, core_ux, core_uy = core
    pins = design["pins"]

    def side(name):
        layer, x, y, use = pins[name]
        if x is None:
            return None
        edges = {"west": x - die_lx, "east": die_ux - x, "south": y - die_ly, "north": die_uy - y}
        return min(edges, key=edges.get)

    # west and east windows: between the end macros of the two rows
    def window(end):
        if not rows["north"] or not rows["south"]:
            return core_ly, core_uy
        north = sorted(rows["north"])[end][2]
        south = sorted(rows["south"])[end][2]
        return boxes[south][3], boxes[north][1]

    west_window, east_window = window(0), window(-1)
    print(f"pin windows west {west_window[0]:.2f} to {west_window[1]:.2f} um, east {east_window[0]:.2f} to {east_window[1]:.2f} um")
    groups = [
        ("west", lambda n: n.startswith("west_"), "west", west_window),
        ("east", lambda n: n.startswith("east_"), "east", east_window),
        ("ahb", lambda n: n.startswith("h"), "north", pin_gap(sorted(rows["north"]), core)),
        ("south", lambda n: n.startswith("scan_") or n in ("test_mode", "clk_core", "core_rst_n"), "south",
         pin_gap(sorted(rows["south"]), core)),
    ]
    for name, (layer, x, y, use) in pins.items():
        if use in ("POWER", "GROUND"):
            continue
        if layer not in ROUTING_LAYERS:
            fault(f"pin {name} on {layer}")
        for group, member, wanted, (low, high) in groups:
            if not member(name):
                continue
            where = side(name)
            if where != wanted:
                fault(f"pin {name} ({group}) on the {where} edge, not {wanted}")
                break
            position = y if wanted in ("west", "east") else x
            if not low <= position <= high:
                fault(f"pin {name} at {position:.1f} lies outside {low:.1f} to {high:.1f} on the {wanted} edge")
            break
        else:
            fault(f"pin {name} belongs to no interface")

    for prefix, wanted in (("west_", WEST_PINS), ("east_", EAST_PINS)):
        count = sum(1 for name in pins if name.startswith(prefix))
        if count != wanted:
            fault(f"{count} {prefix}* pins, {wanted} expected")

    # east_clk mid-window with half the data below it
    data = [pins[n][2] for n in pins if n.startswith("east_") and n != "east_clk" and pins[n][2] is not None]
    clock_y = pins.get("east_clk", (None, None, None))[2]
    if clock_y is None:
        fault("east_clk is not placed")
    else:
        middle = sum(east_window) / 2
        print(f"east_clk at {clock_y:.2f} um, east window middle {middle:.2f} um")
        if abs(clock_y - middle) > CLOCK_PIN_TOLERANCE:
            fault(f"east_clk at {clock_y:.2f} um, not within {CLOCK_PIN_TOLERANCE} um of the east window's middle {middle:.2f}")
        below = sum(1 for y in data if y < clock_y)
        if abs(2 * below - len(data)) > 2:
            fault(f"east_clk has {below} of its {len(data)} data pins below it, not half")

    counts = {}
    for name in pins:
        if pins[name][3] not in ("POWER", "GROUND"):
            counts[side(name)] = counts.get(side(name), 0) + 1
    print("pins per edge " + ", ".join(f"{edge} {count}" for edge, count in sorted(counts.items())))


def check_grid(design, boxes):
    for net in ("vccd1", "vssd1"):
        vias = design["top_vias"].get(net, [])
        for name, (lx, ly, ux, uy, *_) in sorted(boxes.items()):
            count = sum(1 for x, y in vias if lx <= x <= ux and ly <= y <= uy)
            if count < 2:
                fault(f"{name}: {count} vias join its {net} ring to met5")
    layers = design["supply_layers"]
    if not layers:
        fault("no supply wires")
    wrong = sorted(layer for layer in layers if layer not in SUPPLY_LAYERS)
    if wrong:
        fault(f"supply wires on {wrong}")
    for net in ("vccd1", "vssd1"):
        layer = design["pins"].get(net, (None,))[0]
        if layer != "met5":
            fault(f"supply pin {net} on {layer}, not met5")


def connectivity(design, masters):
    """The driving cell pin of each net and the net on each cell pin."""
    components = design["components"]
    driver = {}
    net_of = {}
    for net, members in design["nets"].items():
        for component, pin in members:
            net_of[(component, pin)] = net
            master = components.get(component, (None,))[0]
            if component != "PIN" and masters.get(master, (0, 0, {}))[2].get(pin) == "OUTPUT":
                driver[net] = (component, pin)
    return driver, net_of


def tree_roots(design, driver, net_of):
    """The root muxes of hclk, clk_core and clk_half, by connectivity: each mux whose scan input
    comes from the scan_clk port through buffers alone, and whose functional input comes so from
    the hclk or clk_core port, or from a register, the clock divider. None or several for a clock
    is a fault."""
    components = design["components"]

    def source(net):
        for _ in range(16):
            if net is None:
                return None
            if net not in driver:
                ports = [pin for component, pin in design["nets"].get(net, []) if component == "PIN"]
                return ("port", ports[0]) if len(ports) == 1 else None
            component, pin = driver[net]
            master = components[component][0]
            if BUFFER.search(master):
                net = net_of.get((component, "A"))
                continue
            return ("register", component) if REGISTER.search(master) else ("cell", component)
        return None

    found = {"hclk": [], "clk_core": [], "clk_half": []}
    for name, entry in components.items():
        if not MUX.search(entry[0]) or source(net_of.get((name, "A1"))) != ("port", "scan_clk"):
            continue
        functional = source(net_of.get((name, "A0")))
        if functional in (("port", "hclk"), ("port", "clk_core")):
            found[functional[1]].append(name)
        elif functional and functional[0] == "register":
            found["clk_half"].append(name)
    roots = []
    for clock, muxes in found.items():
        if len(muxes) != 1:
            fault(f"{len(muxes)} root muxes of {clock} take scan_clk and the functional clock, where one is expected")
            return None
        roots.append(muxes[0])
    return roots


def check_chains(design, chain_path, masters):
    if not os.path.exists(chain_path):
        fault(f"no chain list {chain_path}")
        return
    components = design["components"]
    driver, net_of = connectivity(design, masters)
    roots = tree_roots(design, driver, net_of)
    if roots is None:
        return
    print(f"clock roots {' '.join(roots)}")

    def tree_of(component):
        pin = "CLK"
        for _ in range(32):
            net = net_of.get((component, pin))
            if net is None or net not in driver:
                return None
            component = driver[net][0]
            if component in roots:
                return roots.index(component)
            master = components[component][0]
            pin = "CLK" if "CLK" in masters[master][2] else "A"
        return None

    def source_of(net):
        """The chain element that drives a net through buffers and inverters, and whether it arrives inverted."""
        inverted = False
        for _ in range(16):
            if net not in driver:
                return None, inverted
            component, pin = driver[net]
            master = components[component][0]
            if BUFFER.search(master) or INVERTER.search(master):
                inverted ^= bool(INVERTER.search(master))
                net = net_of.get((component, "A"))
                continue
            return component, inverted
        return None, inverted

    scan_flops = {name for name, entry in components.items() if re.search(r"__s(e)?df\w+_\d$", entry[0])}
    seen = set()
    lengths = []
    for line in open(chain_path):
        words = line.split()
        if len(words) < 3 or words[0] != "chain":
            continue
        index, members = int(words[1]), words[3:]
        flops = [m for m in members if m in scan_flops]
        lengths.append(len(flops))
        seen.update(flops)
        if members and re.search(r"\.stage1\b|\.stage1\\?\[", members[-1]):
            fault(f"chain {index} ends on the synchronizer stage {members[-1]}")
        previous = "PIN"
        previous_tree = None
        head_net = net_of.get(("PIN", f"scan_in[{index}]"))
        for member in members:
            master = components[member][0]
            net = net_of.get((member, "SCD" if member in scan_flops else "D"))
            source, inverted = source_of(net) if net else (None, False)
            if previous == "PIN":
                through = net
                while through in driver and components[driver[through][0]][0] != "PIN":
                    through = net_of.get((driver[through][0], "A"))
                if through != head_net or inverted:
                    fault(f"chain {index} starts at {member}, which scan_in[{index}] does not feed")
            elif source != previous or inverted:
                fault(f"chain {index}: {member} takes {source}{' inverted' if inverted else ''}, not {previous}")
            if member in scan_flops:
                tree = tree_of(member)
                if tree is None:
                    fault(f"chain {index}: {member} hangs on no clock root")
                elif previous_tree is not None and tree != previous_tree and "lockup" not in previous:
                    fault(f"chain {index} passes from tree {roots[previous_tree]} to {roots[tree]} at {member} without a lockup latch")
                previous_tree = tree
            elif "dlxtn" not in master:
                fault(f"chain {index}: {member} is neither a scan flop nor a lockup latch")
            previous = member
        tail = net_of.get(("PIN", f"scan_out[{index}]"))
        if tail is None or source_of(tail) != (previous, False):
            fault(f"chain {index} does not end at scan_out[{index}]")
    if len(lengths) != CHAINS:
        fault(f"{len(lengths)} chains, {CHAINS} expected")
    elif max(lengths) - min(lengths) > 1:
        fault(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one")
    missing = scan_flops - seen
    if missing:
        fault(f"{len(missing)} scan flops on no chain, such as {sorted(missing)[0]}")
    print(f"chains {len(lengths)}, flops per chain {min(lengths, default=0)} to {max(lengths, default=0)}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed layout to the floorplan and scan targets of its outline.")
    parser.add_argument("--outline", choices=sorted(OUTLINES), default="block")
    parser.add_argument("placed_def")
    parser.add_argument("floorplan_log")
    parser.add_argument("scan_chains")
    args = parser.parse_args()
    outline = OUTLINES[args.outline]
    print(f"outline {args.outline}")
    try:
        masters = read_lef([CELL_LEF] + SRAM_LEFS)
        design, rows = read_def(args.placed_def)
    except (OSError, AttributeError) as error:
        print(f"FAIL cannot read the inputs: {error}")
        return 1
    check_settings(outline)
    core = check_outline(design, rows, args.floorplan_log, masters, outline)
    if core:
        boxes, sram_rows = check_macros(design, core, masters, outline)
        check_strips(rows, core, boxes, sram_rows, outline)
        check_keepouts(design, boxes, masters)
        check_pins(design, core, sram_rows, boxes)
        check_grid(design, boxes)
    check_chains(design, args.scan_chains, masters)
    print(f"{0 if faults else 1} passed, {1 if faults else 0} failed")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
