#!/usr/bin/env python3
"""Picture of a placed DEF: standard cells coloured by unit, the macros, the pins on their edges
coloured by interface, and a legend below the die."""

import argparse
import re
import struct
import sys
import zlib

import klayout.db

from unit_spans import UNITS

UNIT_COLOURS = {
    "west registers": (230, 25, 75),
    "sample delay": (245, 130, 49),
    "u_sched": (67, 99, 216),
    "u_engine": (145, 30, 180),
    "u_sincos": (60, 180, 75),
    "u_rot_h": (240, 50, 230),
    "u_rot_v": (154, 99, 36),
    "u_gearbox": (66, 212, 244),
    "u_seq_table": (128, 128, 0),
    "u_regs": (0, 0, 0),
    "u_ahb": (70, 153, 144),
    "u_cmd_fifo": (191, 239, 69),
    "u_rsp_fifo": (255, 225, 25),
}
# pins of an interface take the colour of the unit that serves it
PIN_GROUPS = [
    ("west pins", re.compile(r"west_"), UNIT_COLOURS["west registers"]),
    ("east pins", re.compile(r"east_"), UNIT_COLOURS["u_gearbox"]),
    ("AHB pins", re.compile(r"h[a-z]+(\[|$)"), UNIT_COLOURS["u_ahb"]),
    ("scan pins", re.compile(r"scan_|test_mode$"), (0, 0, 117)),
    ("clock and reset pins", re.compile(r""), (128, 0, 0)),
]
OTHER = (200, 200, 200)
MACRO = (225, 225, 235)
MACRO_EDGE = (90, 90, 120)
DIE_EDGE = (60, 60, 60)
WHITE = (255, 255, 255)
UNIT_PATTERNS = [(label, re.compile(pattern)) for label, pattern in UNITS]
# margin round the die, in pixels, that the pins stand in
MARGIN = 14
PIN_LENGTH = 10
SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL")


class PictureError(Exception):
    pass


def read_lef(paths):
    """Size in um and class of every macro of the LEF files."""
    masters = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise PictureError(f"cannot read {path}: {error.strerror}")
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", match.group(2), re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?) ;", match.group(2), re.M)
            if size:
                masters[match.group(1)] = (float(size.group(1)), float(size.group(2)), kind.group(1) if kind else "")
    if not masters:
        raise PictureError("no macro sizes in " + ", ".join(paths))
    return masters


def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"\nEND {name}")
    if not start or end < 0:
        raise PictureError(f"{path}: no complete {name} section")
    return text[start.end():end]


def read_def(path):
    try:
        text = open(path).read()
    except (OSError, UnicodeDecodeError) as error:
        raise PictureError(f"cannot read {path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA ((?:\( -?\d+ -?\d+ \) ?)+);", text, re.M)
    if not units or not die:
        raise PictureError(f"{path}: no UNITS or DIEAREA line")
    points = [(int(x), int(y)) for x, y in re.findall(r"\( (-?\d+) (-?\d+) \)", die.group(1))]
    xs, ys = [x for x, _ in points], [y for _, y in points]
    components = re.findall(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|LOCKED|COVER) \( (-?\d+) (-?\d+) \) (\w+)",
                            section(text, "COMPONENTS", path), re.M)
    pins = []
    for statement in section(text, "PINS", path).split(";"):
        name = re.search(r"^\s*- (\S+)", statement, re.M)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        if name and place and not re.search(r"\+ USE (POWER|GROUND)", statement):
            pins.append((name.group(1), int(place.group(1)), int(place.group(2))))
    if not components:
        raise PictureError(f"{path}: no placed components")
    return int(units.group(1)), (min(xs), min(ys), max(xs), max(ys)), components, pins


def unit_colour(name):
    for label, pattern in UNIT_PATTERNS:
        if pattern.match(name):
            return UNIT_COLOURS[label]
    return OTHER


def pin_group(name):
    for label, pattern, rgb in PIN_GROUPS:
        if pattern.match(name):
            return label, rgb


def text_pixels(text, height):
    """Pixels of a text line, height pixels high, as rows of booleans."""
    generator = klayout.db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    box = region.bbox()
    step = max(1, box.height() // height)
    columns = box.width() // step + 1
    raster = region.rasterize(klayout.db.Point(box.left, box.bottom), klayout.db.Vector(step, step), columns, height)
    return [[area > 0.4 * step * step for area in row] for row in reversed(raster)]


class Canvas:
    def __init__(self, width, height):
        self.width, self.height = width, height
        self.pixels = bytearray(WHITE * (width * height))

    def box(self, left, top, right, bottom, rgb):
        """Fill the pixels from left to right and top to bottom, both included."""
        left, right = max(0, left), min(self.width - 1, right)
        top, bottom = max(0, top), min(self.height - 1, bottom)
        if left > right:
            return
        row = bytes(rgb) * (right - left + 1)
        for y in range(top, bottom + 1):
            start = (y * self.width + left) * 3
            self.pixels[start:start + len(row)] = row

    def frame(self, left, top, right, bottom, rgb):
        self.box(left, top, right, top, rgb)
        self.box(left, bottom, right, bottom, rgb)
        self.box(left, top, left, bottom, rgb)
        self.box(right, top, right, bottom, rgb)

    def text(self, left, top, text, height, limit):
        for row, bits in enumerate(text_pixels(text, height)):
            for column, bit in enumerate(bits):
                if bit and left + column < limit:
                    self.box(left + column, top + row, left + column, top + row, (0, 0, 0))

    def write_png(self, path):
        stride = self.width * 3
        rows = b"".join(b"\x00" + bytes(self.pixels[y * stride:(y + 1) * stride]) for y in range(self.height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def draw(def_path, png_path, lef_paths, size):
    masters = read_lef(lef_paths)
    units, (x0, y0, x1, y1), components, pins = read_def(def_path)
    # the longer side of the die takes the given size in pixels
    scale = size / max(x1 - x0, y1 - y0)
    die_width = round((x1 - x0) * scale)
    die_height = round((y1 - y0) * scale)
    width = die_width + 2 * MARGIN

    entries = [(label, UNIT_COLOURS[label]) for label, _ in UNITS] + [("other cells", OTHER), ("macros", MACRO_EDGE)]
    entries += [(label, rgb) for label, _, rgb in PIN_GROUPS]
    text_height, line_height = 10, 17
    label_width = max(len(text_pixels(label + " (north, south)", text_height)[0]) for label, _ in entries)
    columns = max(1, (width - 8) // (label_width + 34))
    lines = -(-len(entries) // columns)
    legend_top = die_height + 2 * MARGIN
    canvas = Canvas(width, legend_top + lines * line_height + 8)

    def column(x):
        return MARGIN + int((x - x0) * scale)

    def row(y):
        return MARGIN + die_height - 1 - int((y - y0) * scale)

    # standard cells, then the macros over them
    macros = []
    cells = 0
    for name, master, x, y, orient in components:
        if master not in masters:
            raise PictureError(f"{def_path}: no LEF size for {master} ({name})")
        w, h, kind = masters[master]
        if orient in ("E", "W", "FE", "FW"):
            w, h = h, w
        x, y = int(x), int(y)
        right, top = x + round(w * units), y + round(h * units)
        if kind.startswith("BLOCK"):
            macros.append((name, x, y, right, top))
        elif kind not in SKIPPED_CLASSES and not re.search(r"__(fill|decap|tap)", master):
            canvas.box(column(x), row(top - 1), max(column(x), column(right - 1)), row(y), unit_colour(name.replace("\\", "")))
            cells += 1
    for name, left, bottom, right, top in macros:
        canvas.box(column(left), row(top - 1), column(right - 1), row(bottom), MACRO)
        canvas.frame(column(left), row(top - 1), column(right - 1), row(bottom), MACRO_EDGE)
    canvas.frame(MARGIN - 1, MARGIN - 1, MARGIN + die_width, MARGIN + die_height, DIE_EDGE)

    # pins, each a short bar three pixels wide out from its edge of the die, drawn in legend order
    # so that the few clock and reset pins stand over the scan pins
    sides = {}
    order = [label for label, _, _ in PIN_GROUPS]
    grouped = sorted(((*pin_group(name), x, y) for name, x, y in pins), key=lambda pin: order.index(pin[0]))
    for label, rgb, x, y in grouped:
        distance = {"west": x - x0, "east": x1 - x, "south": y - y0, "north": y1 - y}
        side = min(distance, key=distance.get)
        sides.setdefault(label, set()).add(side)
        if side == "west":
            canvas.box(MARGIN - 1 - PIN_LENGTH, row(y) - 1, MARGIN - 2, row(y) + 1, rgb)
        elif side == "east":
            canvas.box(MARGIN + die_width + 1, row(y) - 1, MARGIN + die_width + PIN_LENGTH, row(y) + 1, rgb)
        elif side == "south":
            canvas.box(column(x) - 1, MARGIN + die_height + 1, column(x) + 1, MARGIN + die_height + PIN_LENGTH, rgb)
        else:
            canvas.box(column(x) - 1, MARGIN - 1 - PIN_LENGTH, column(x) + 1, MARGIN - 2, rgb)

    # legend below the die, a swatch and a name for each colour, pins with their sides
    column_width = width // columns
    for index, (label, rgb) in enumerate(entries):
        left = 8 + (index // lines) * column_width
        top = legend_top + 4 + (index % lines) * line_height
        if label == "macros":
            canvas.box(left, top + 2, left + 13, top + 1 + text_height, MACRO)
            canvas.frame(left, top + 2, left + 13, top + 1 + text_height, rgb)
        else:
            canvas.box(left, top + 2, left + 13, top + 1 + text_height, rgb)
        if label in sides:
            label += " (" + ", ".join(sorted(sides[label])) + ")"
        canvas.text(left + 20, top + 2, label, text_height, left + column_width - 4)
    canvas.write_png(png_path)
    print(f"{cells} cells, {len(macros)} macros and {len(pins)} pins drawn in {canvas.width} x {canvas.height} pixels")
    for label, found in sides.items():
        print(f"{label}: {', '.join(sorted(found))}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_path", help="placed or routed DEF")
    parser.add_argument("png_path", help="picture to write")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the sizes of the cells and macros")
    parser.add_argument("--size", type=int, default=1200, help="pixels along the die's longer side")
    arguments = parser.parse_args()
    try:
        draw(arguments.def_path, arguments.png_path, arguments.lef, arguments.size)
    except PictureError as error:
        print(f"error: {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
