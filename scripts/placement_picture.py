import re
import struct
import sys
import zlib

UNITS = [
    ("u_seq_table", (230, 159, 0)),
    ("u_sched", (0, 114, 178)),
    ("u_engine", (213, 94, 0)),
    ("u_sincos", (0, 158, 115)),
    ("u_rot_h", (204, 121, 167)),
    ("u_rot_v", (153, 79, 125)),
    ("u_gearbox", (86, 180, 233)),
    ("u_regs", (120, 120, 40)),
    ("u_ahb", (40, 40, 40)),
    ("u_cmd_fifo", (40, 40, 40)),
    ("u_rsp_fifo", (40, 40, 40)),
]
OTHER = (200, 200, 200)
MACRO = (225, 225, 235)
MACRO_EDGE = (90, 90, 120)


def colour(name):
    for prefix, rgb in UNITS:
        if name.startswith(prefix):
            return rgb
    return OTHER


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
    write_png(png_path, width, height, pixels)
    print(f"{count} cells drawn in {width} x {height} pixels")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
