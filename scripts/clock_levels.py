#!/usr/bin/env python3
"""Arrivals of a clock tree by level, from an arrivals file of flow/clock_arrivals.tcl.

For each sink the path is walked up to the root mux through the cells' parents. Each level
gives the spread of the arrivals at its cells' outputs and the spread that the level adds
under a parent, so that the level where the sinks part can be read off."""

import argparse
import collections
import re
import statistics
import sys

# levels by cell name, in order from the root; the first match names the level
LEVELS = (
    ("wait", r"^clk_core_tree_wait"),
    ("sector trunk", r"^clk_core_tree_trunk_\d+_\d+$"),
    ("branch", r"_branch_\d+$"),
    ("hub", r"^clk_core_tree_hub_\d+$"),
    ("pad", r"^clk_core_tree_delay"),
    ("first buffer", r"^clk_core_tree_first_\d+$"),
    ("gate", r"(u_cell$|^gate_copy_)"),
    ("leaf", r"^clk_core_tree_leaf"),
    ("eco cell", r"^clock_delay"),
    ("crossing", r"^clk_core_crossing"),
)


def level_of(name):
    for level, pattern in LEVELS:
        if re.search(pattern, name):
            return level
    return "other"


def read(path):
    cells = {}
    sinks = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "sink":
                sinks.append((words[1], words[2], float(words[3]), words[5]))
            elif words[0] == "cell":
                arrival = None if words[8] == "-" else float(words[8])
                cells[words[2]] = {"clock": words[1], "master": words[3], "arrival": arrival,
                                   "parent": words[9], "fanout": int(words[10]), "span": float(words[11])}
    return cells, sinks


def path_of(cells, driver):
    path = []
    name = driver
    while name in cells:
        path.append(name)
        name = cells[name]["parent"]
    return list(reversed(path))


def summary(values):
    return f"{min(values):7.3f} {statistics.mean(values):7.3f} {max(values):7.3f} {max(values) - min(values):6.3f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("arrivals")
    parser.add_argument("--clock", default="core")
    parser.add_argument("--worst", type=int, default=10, help="cells of each level that add the most spread")
    args = parser.parse_args()
    cells, sinks = read(args.arrivals)
    sinks = [sink for sink in sinks if sink[0] == args.clock]
    if not sinks:
        sys.exit(f"clock_levels: no {args.clock} sinks in {args.arrivals}")

    main_sinks = []
    for clock, pin, arrival, driver in sinks:
        path = path_of(cells, driver)
        if any(level_of(name) == "crossing" for name in path):
            continue
        main_sinks.append((pin, arrival, path))
    arrivals = [arrival for _, arrival, _ in main_sinks]
    print(f"{args.arrivals}: {len(main_sinks)} {args.clock} sinks off the crossing branch, arrival {summary(arrivals)}")

    # arrival at each level's output over its cells, and the sinks' spread below each cell
    below = collections.defaultdict(list)
    for pin, arrival, path in main_sinks:
        for name in path:
            below[name].append(arrival)
    by_level = collections.defaultdict(list)
    for name, values in below.items():
        by_level[level_of(name)].append(name)
    print("level          cells  output arrival: least  mean   most  range   sinks below one cell: widest range, mean range")
    order = [level for level, _ in LEVELS] + ["other"]
    for level in order:
        names = by_level.get(level)
        if not names:
            continue
        outputs = [cells[name]["arrival"] for name in names if cells[name]["arrival"] is not None]
        ranges = [max(below[name]) - min(below[name]) for name in names]
        print(f"{level:14s} {len(names):6d}   {summary(outputs)}   {max(ranges):6.3f} {statistics.mean(ranges):6.3f}")

    # stage delays from each level to the next on the sinks' paths
    steps = collections.defaultdict(list)
    for pin, arrival, path in main_sinks:
        previous = None
        for name in path + [pin]:
            level = level_of(name) if name != pin else "sink"
            value = arrival if name == pin else cells[name]["arrival"]
            if previous is not None and value is not None and previous[1] is not None:
                steps[(previous[0], level)].append(value - previous[1])
            previous = (level, value)
    print("step                          sinks  delay: least  mean   most  range")
    for (upper, lower), values in sorted(steps.items(), key=lambda item: -len(item[1])):
        print(f"{upper + ' to ' + lower:28s} {len(values):6d}   {summary(values)}")

    # sinks by the number of cells on their way
    depths = collections.Counter(len(path) for _, _, path in main_sinks)
    print("cells from the root mux: " + ", ".join(f"{depth}: {count}" for depth, count in sorted(depths.items())))

    # the earliest and latest sinks with their paths
    ranked = sorted(main_sinks, key=lambda sink: sink[1])
    for title, chosen in (("earliest", ranked[:args.worst]), ("latest", ranked[len(ranked) - args.worst:])):
        print(title)
        for pin, arrival, path in chosen:
            hops = " ".join(f"{name}({cells[name]['master'].replace('sky130_fd_sc_hd__', '')},"
                            f"{cells[name]['arrival'] if cells[name]['arrival'] is not None else '-'})" for name in path)
            print(f"  {arrival:.3f} {pin} {hops}")


if __name__ == "__main__":
    main()
