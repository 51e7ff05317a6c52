"""Reader of the figure files that flow/dump_figures.tcl writes, one per mode and corner."""

import re
import sys

CORNERS = {"ss_100C_1v60": "ss", "ff_n40C_1v95": "ff"}
MODES = ("func", "shift")

FIELDS = {
    "layout": 2,
    "tree": 5,
    "sink": 7,
    "nominal": 4,
    "crossing": 5,
    "hold": 6,
    "hold_cell_list": 4,
    "hold_cell": None,
    "gray_paths": 2,
    "gray": 10,
    "cell_area": 2,
}


class FigureError(Exception):
    pass


def read(path):
    """Return a dict with the records of one figure file; any line out of form is an error."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise FigureError(f"{path}: {error.strerror}")
    if not lines:
        raise FigureError(f"{path}: empty")
    head = lines[0].split()
    if len(head) != 4 or head[0] != "figures" or head[1] not in MODES or head[2] not in CORNERS:
        raise FigureError(f"{path}:1: not a figure file: {lines[0]!r}")
    figures = {
        "path": path,
        "mode": head[1],
        "corner": CORNERS[head[2]],
        "parasitics": head[3],
        "layout": None,
        "tree": [],
        "sink": [],
        "nominal": {},
        "crossing": [],
        "hold": [],
        "hold_cell_list": None,
        "hold_cell": [],
        "gray_paths": None,
        "gray": [],
        "cell_area": None,
    }
    ended = False
    for number, line in enumerate(lines[1:], 2):
        # the database escapes brackets in names and the timer does not
        words = line.replace("\\", "").split()
        where = f"{path}:{number}"
        if ended:
            raise FigureError(f"{where}: text after the end line")
        if words == ["end"]:
            ended = True
            continue
        if not words or words[0] not in FIELDS:
            raise FigureError(f"{where}: cannot parse {line!r}")
        kind = words[0]
        count = FIELDS[kind]
        if count is not None and len(words) != count:
            raise FigureError(f"{where}: {kind} needs {count} fields: {line!r}")
        try:
            if kind == "layout":
                figures["layout"] = words[1]
            elif kind == "tree":
                figures["tree"].append((words[1], words[2], float(words[3]), float(words[4])))
            elif kind == "sink":
                figures["sink"].append(
                    (words[1], words[2], words[3], float(words[4]), float(words[5]), float(words[6])))
            elif kind == "nominal":
                figures["nominal"][words[2]] = float(words[3])
            elif kind == "crossing":
                figures["crossing"].append(tuple(words[1:]))
            elif kind == "hold":
                figures["hold"].append((words[1], words[2], words[3], words[4], float(words[5]), number))
            elif kind == "hold_cell_list":
                figures["hold_cell_list"] = (words[1], int(words[2]), int(words[3]))
            elif kind == "hold_cell":
                if len(words) < 5:
                    raise FigureError(f"{where}: hold cell without its clocks: {line!r}")
                clocks = [] if words[4] == "-" else words[4].split(",")
                figures["hold_cell"].append((words[1], words[2], float(words[3]), clocks, words[5:]))
            elif kind == "gray_paths":
                figures["gray_paths"] = int(words[1])
            elif kind == "gray":
                figures["gray"].append(
                    (words[1], words[2], int(words[3]), words[4], words[5], *map(float, words[6:])))
            elif kind == "cell_area":
                figures["cell_area"] = float(words[1])
        except ValueError:
            raise FigureError(f"{where}: not a number in {line!r}")
    if not ended:
        raise FigureError(f"{path}: no end line, the dump was cut short")
    if figures["cell_area"] is None or figures["cell_area"] <= 0:
        raise FigureError(f"{path}: no cell area")
    return figures


def read_all(paths, modes=MODES):
    """Figures by (mode, corner); every mode asked for must be there at ss and at ff."""
    result = {}
    for path in paths:
        figures = read(path)
        key = (figures["mode"], figures["corner"])
        if key in result:
            raise FigureError(f"{path}: {key[0]} at {key[1]} given twice")
        result[key] = figures
    for mode in modes:
        for corner in CORNERS.values():
            if (mode, corner) not in result:
                raise FigureError(f"no figures for {mode} at {corner}")
    return result


def clock_slew_limits(sdc_paths):
    """Every set_max_transition on clock paths in the constraints, as (file, line, text)."""
    found = []
    for path in sdc_paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise FigureError(f"{path}: {error.strerror}")
        for number, line in enumerate(lines, 1):
            text = line.split("#")[0]
            if re.search(r"\bset_max_transition\b", text) and "-clock_path" in text:
                found.append((path, number, text.strip()))
    return found


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)
