#!/usr/bin/env python3
"""Span of each unit in a placed DEF, from the cells that carry the unit's name."""

import argparse
import collections
import re
import sys

# data order, west to east, then the units off the sample path; a cell goes to the first match
UNITS = [
    ("west registers", r"u_rot_[hv]\.(data_e0|valid_stage)\[|u_sched\.(valid_e0|line_start_e0)\$"),
    ("sample delay", r"u_rot_[hv]\.sample_delay\["),
    ("u_sched", r"u_sched\."),
    ("u_engine", r"u_engine\."),
    ("u_sincos", r"u_sincos\."),
    ("u_rot_h", r"u_rot_h\."),
    ("u_rot_v", r"u_rot_v\."),
    ("u_gearbox", r"u_gearbox\."),
    ("u_seq_table", r"u_seq_table\."),
    ("u_regs", r"u_regs\."),
    ("u_ahb", r"u_ahb\."),
    ("u_cmd_fifo", r"u_cmd_fifo\."),
    ("u_rsp_fifo", r"u_rsp_fifo\."),
]
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+\S+\s*\)")
# nets wider than this (resets, enables) join units that are not neighbours
TRACE_FANOUT = 24


class DefError(Exception):
    pass


def read_def(path):
    """Placed cells as name: (master, x, y) in um, macros left out, and the instances of each
    signal net."""
    units = None
    cells = {}
    nets = []
    section = None
    ended = False
    statement = ""
    try:
        with open(path) as file:
            for line in file:
                if units is None:
                    match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
                    if match:
                        units = int(match.group(1))
                if line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                elif line.startswith("END COMPONENTS"):
                    ended = True
                    section = None
                elif line.startswith("END "):
                    section = None
                elif section == "components":
                    match = COMPONENT.match(line)
                    if match:
                        name, master, x, y = match.groups()
                        if master.startswith("sky130_fd_sc_hd__"):
                            cells[name.replace("\\", "")] = (master, int(x) / units, int(y) / units)
                elif section == "nets":
                    statement = line if line.lstrip().startswith("- ") else statement + line
                    if statement.rstrip().endswith(";"):
                        if "USE CLOCK" not in statement:
                            nets.append([name.replace("\\", "") for name in CONNECTION.findall(statement) if name != "PIN"])
                        statement = ""
    except (OSError, UnicodeDecodeError) as error:
        raise DefError(f"cannot read {path}: {error}")
    if units is None:
        raise DefError(f"{path}: no UNITS DISTANCE MICRONS line")
    if not ended:
        raise DefError(f"{path}: no complete COMPONENTS section")
    if not cells:
        raise DefError(f"{path}: no placed standard cells")
    return cells, nets


def read_sizes(paths):
    sizes = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise DefError(f"cannot read {path}: {error}")
        for match in re.finditer(r"^MACRO (\S+)\n.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[match.group(1)] = float(match.group(2)) * float(match.group(3))
    if not sizes:
        raise DefError("no cell sizes in " + ", ".join(paths))
    return sizes


def unit_of(name, patterns):
    for label, pattern in patterns:
        if pattern.match(name):
            return label
    return None


def traced_areas(cells, nets, sizes):
    """Area of each unit: its named cells, and every other cell given to the unit whose named
    cells it reaches in the fewest nets."""
    patterns = [(label, re.compile(pattern)) for label, pattern in UNITS]
    neighbours = collections.defaultdict(set)
    for instances in nets:
        if len(instances) > TRACE_FANOUT:
            continue
        for instance in instances:
            neighbours[instance].update(instances)
    owner = {}
    queue = collections.deque()
    for name in cells:
        label = unit_of(name, patterns)
        if label:
            owner[name] = label
            # the delay's stages drive the rotators' multipliers, which stay the rotators'
            if label != "sample delay":
                queue.append(name)
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            if other in cells and other not in owner and unit_of(other, patterns) is None:
                owner[other] = owner[name]
                queue.append(other)
    named = collections.Counter()
    traced = collections.Counter()
    for name, (master, _, _) in cells.items():
        if name in owner:
            if master not in sizes:
                raise DefError(f"no size for {master}")
            traced[owner[name]] += sizes[master]
            if unit_of(name, patterns):
                named[owner[name]] += sizes[master]
    return named, traced


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def spans(cells):
    patterns = [(label, re.compile(pattern)) for label, pattern in UNITS]
    members = {label: [] for label, _ in UNITS}
    for name, (_, x, y) in cells.items():
        label = unit_of(name, patterns)
        if label:
            members[label].append((x, y))
    empty = [label for label, points in members.items() if not points]
    if empty:
        raise DefError("no placed cells for " + ", ".join(empty))
    rows = []
    for label, points in members.items():
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        rows.append((label, len(points), min(xs), max(xs), min(ys), max(ys),
                     quantile(xs, 0.05), quantile(xs, 0.95), quantile(ys, 0.05), quantile(ys, 0.95)))
    return rows


def table(rows, areas):
    header = ("unit", "cells", "x (um)", "y (um)", "x, 90% (um)", "y, 90% (um)")
    if areas:
        header += ("named (um2)", "traced (um2)")
    body = [(label, str(count), f"{x0:.0f}-{x1:.0f}", f"{y0:.0f}-{y1:.0f}", f"{px0:.0f}-{px1:.0f}", f"{py0:.0f}-{py1:.0f}")
            + ((f"{areas[0][label]:,.0f}", f"{areas[1][label]:,.0f}") if areas else ())
            for label, count, x0, x1, y0, y1, px0, px1, py0, py1 in rows]
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(line, widths)).rstrip() for line in body]
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed DEF")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, for the area that each unit traces")
    arguments = parser.parse_args()
    try:
        cells, nets = read_def(arguments.def_file)
        rows = spans(cells)
        areas = traced_areas(cells, nets, read_sizes(arguments.lef)) if arguments.lef else None
    except DefError as error:
        print(f"unit spans: {error}", file=sys.stderr)
        return 2
    print(f"unit spans of {arguments.def_file}, cells that carry the unit's name")
    print(table(rows, areas))
    return 0


if __name__ == "__main__":
    sys.exit(main())
