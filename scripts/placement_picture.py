import re
import struct
import sys
import zlib

import klayout.db

from unit_spans import UNITS

COLOURS = {
    "west registers": (0, 0, 0),
    "sample delay": (200, 0, 0),
    "u_sched": (0, 114, 178),
    "u_engine": (213, 94, 0),
    "u_sincos": (0, 158, 115),
    "u_rot_h": (204, 121, 167),
    "u_rot_v": (153, 79, 125),
    "u_gearbox": (86, 180, 233),
    "u_seq_table": (230, 159, 0),
    "u_regs": (120, 120, 40),
    "u_ahb": (40, 40, 40),
    "u_cmd_fifo": (40, 40, 40),
    "u_rsp_fifo": (40, 40, 40),
}
PATTERNS = [(label, re.compile(pattern)) for label, pattern in UNITS]
OTHER = (200, 200, 200)
MACRO = (225, 225, 235)
MACRO_EDGE = (90, 90, 120)


def colour(name):
    for label, pattern in PATTERNS:
        if pattern.match(name):
            return COLOURS[label]
    return OTHER


def legend_entries():
    entries = []
    for label, _ in UNITS:
        rgb = COLOURS[label]
        if entries and entries[-1][1] == rgb:
            entries[-1] = (entries[-1][0] + ", " + label, rgb)
        else:
            entries.append((label, rgb))
    return entries + [("other cells", OTHER), ("sram", MACRO_EDGE)]


def text_pixels(text, height):
    """Pixels of a text line, height pixels high, as rows of booleans."""
    generator = klayout.db.TextGenerator.default_generator()
    region = generator.text(text, 0.001, 1.0)
    box = region.bbox()
    step = max(1, box.height() // height)
    columns = box.width() // step + 1
    raster = region.rasterize(klayout.db.Point(box.left, box.bottom), klayout.db.Vector(step, step), columns, height)
    return [[area > 0.4 * step * step for area in row] for row in reversed(raster)]


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main(def_path, png_path, width=900):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    scale = width / (x1 - x0)
    height = int((y1 - y0) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def put(x, y, rgb):
        column = int((x - x0) * scale)
        row = height - 1 - int((y - y0) * scale)
        if 0 <= column < width and 0 <= row < height:
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)

    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    placed = re.compile(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", re.S)
    macro_sizes = {"sky130_sram_1kbyte_1rw1r_32x256_8": (479.78, 397.5), "sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54)}
    count = 0
    for entry in section.split(" ;"):
        match = placed.search(entry)
        if not match:
            continue
        name, master, x, y, _ = match.groups()
        x, y = int(x), int(y)
        if master in macro_sizes:
            w, h = (value * units for value in macro_sizes[master])
            step = 1 / scale
            for i in range(int(w * scale)):
                for j in range(int(h * scale)):
                    edge = i in (0, int(w * scale) - 1) or j in (0, int(h * scale) - 1)
                    put(x + i * step, y + j * step, MACRO_EDGE if edge else MACRO)
        elif not name.startswith("TAP") and "tap" not in master and "fill" not in master and "decap" not in master:
            put(x, y, colour(name.replace("\\", "")))
            count += 1
    # legend below the die, a swatch and a name for each colour
    text_height = 9
    line_height = 16
    entries = legend_entries()
    columns = 3
    column_width = width // columns
    lines = (len(entries) + columns - 1) // columns
    legend = bytearray([255] * (width * (lines * line_height + 8) * 3))
    legend_height = lines * line_height + 8
    for index, (label, rgb) in enumerate(entries):
        left = 8 + (index // lines) * column_width
        top = 4 + (index % lines) * line_height
        for row in range(top + 2, top + 2 + text_height):
            for column in range(left, left + 14):
                legend[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(rgb)
        for row, bits in enumerate(text_pixels(label, text_height)):
            for column, bit in enumerate(bits):
                x = left + 20 + column
                if bit and x < min(width, left + column_width - 4):
                    legend[((top + 2 + row) * width + x) * 3:((top + 2 + row) * width + x) * 3 + 3] = b"\x00\x00\x00"
    write_png(png_path, width, height + legend_height, pixels + legend)
    print(f"{count} cells drawn in {width} x {height + legend_height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
