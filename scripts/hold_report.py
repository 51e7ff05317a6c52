#!/usr/bin/env python3
"""Worst hold slack of each path class, and the hold-buffer area of each class against the budget."""

import argparse
import sys

import figures

CLASSES = ("cross-domain", "macro pins", "scan shift", "same-domain")
KINDS = ("pin", "port", "macro", "scan")
CORNERS = ("ss", "ff")
BUDGET = 0.08
NO_PATH = "no hold path"


def path_class(mode, launch, capture, kind):
    """The class of one hold path, or None for a path without a launch or capture clock."""
    if launch == "none" or capture == "none" or kind not in KINDS:
        return None
    if launch != capture:
        return "cross-domain"
    if mode == "shift" or launch == "scan_clk":
        return "scan shift"
    if kind == "macro":
        return "macro pins"
    if kind == "scan":
        return "scan shift"
    return "same-domain"


def classify(data):
    """Every hold path with its class, by (mode, corner); stops on a path that has none."""
    classed = {}
    faults = []
    for (mode, corner), record in sorted(data.items()):
        if not record["hold"]:
            figures.fail(f"{record['path']}: no hold paths")
        seen = set()
        paths = []
        for launch, capture, kind, endpoint, slack, line in record["hold"]:
            key = (endpoint, launch, capture)
            if key in seen:
                figures.fail(f"{record['path']}:{line}: {endpoint} from {launch} to {capture} given twice")
            seen.add(key)
            name = path_class(mode, launch, capture, kind)
            if name is None:
                faults.append(f"{record['path']}:{line}: cannot class the hold path into {endpoint} "
                              f"({kind}, launch {launch}, capture {capture})")
                continue
            paths.append((name, launch, capture, kind, endpoint, slack))
        classed[(mode, corner)] = paths
    if faults:
        more = f" and {len(faults) - 5} more" if len(faults) > 5 else ""
        figures.fail("; ".join(faults[:5]) + more)
    return classed


def hold_cells(data):
    """The hold cells of the fast corner's func and shift dumps, checked against the list."""
    for record in data.values():
        if record["hold_cell_list"] is None:
            figures.fail(f"{record['path']}: no hold-cell list, so the hold-buffer area is unknown")
        path, listed, found = record["hold_cell_list"]
        if found != listed:
            figures.fail(f"{record['path']}: {listed - found} of the {listed} cells in {path} are not in the layout")
    cells = {}
    for mode in figures.MODES:
        cells[mode] = {name: (master, area, clocks, ends)
                       for name, master, area, clocks, ends in data[(mode, "ff")]["hold_cell"]}
    if set(cells["func"]) != set(cells["shift"]):
        figures.fail("the func and shift dumps list different hold cells")
    return cells


def charge(cells, classed):
    """The class of each hold cell: that of the tightest hold path through it at ff, func first."""
    by_endpoint = {}
    for mode in figures.MODES:
        index = by_endpoint.setdefault(mode, {})
        for name, launch, capture, kind, endpoint, slack in classed[(mode, "ff")]:
            index.setdefault(endpoint, []).append((slack, name, launch))
    charged = {}
    for cell, (master, area, _, _) in cells["func"].items():
        charged[cell] = (NO_PATH, area)
        for mode in figures.MODES:
            _, _, clocks, ends = cells[mode][cell]
            through = [(slack, name) for endpoint in ends for slack, name, launch in by_endpoint[mode].get(endpoint, ())
                       if launch in clocks]
            if through:
                charged[cell] = (min(through)[1], area)
                break
    return charged


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="figure files, func and shift at ss and ff")
    arguments = parser.parse_args()
    try:
        data = figures.read_all(arguments.files)
    except figures.FigureError as error:
        figures.fail(str(error))

    classed = classify(data)
    worst = {}
    counts = {(name, corner): 0 for name in CLASSES for corner in CORNERS}
    for (mode, corner), paths in classed.items():
        for name, launch, capture, kind, endpoint, slack in paths:
            counts[(name, corner)] += 1
            key = (name, corner)
            if key not in worst or slack < worst[key][0]:
                worst[key] = (slack, mode, launch, capture, kind, endpoint)
    empty = [f"{name} at {corner}" for name in CLASSES for corner in CORNERS if not counts[(name, corner)]]
    if empty:
        figures.fail(f"no hold paths in the class {', '.join(empty)}")

    cells = hold_cells(data)
    charged = charge(cells, classed)
    cell_area = data[("func", "ss")]["cell_area"]
    area = {name: 0.0 for name in (*CLASSES, NO_PATH)}
    number = {name: 0 for name in area}
    for name, cell_area_um2 in charged.values():
        area[name] += cell_area_um2
        number[name] += 1
    total = sum(area.values())
    share = total / cell_area

    record = data[("func", "ss")]
    print(f"layout {record['layout']}, parasitics {record['parasitics']}")
    print()
    print(f"{'class':14} {'paths ss':>8} {'worst ss':>9} {'paths ff':>8} {'worst ff':>9} "
          f"{'hold cells':>10} {'area (um2)':>11} {'share':>7}")
    for name in (*CLASSES, NO_PATH):
        columns = []
        for corner in CORNERS:
            if name in CLASSES:
                columns += [f"{counts[(name, corner)]:8d}", f"{worst[(name, corner)][0]:9.3f}"]
            else:
                columns += [f"{'':8}", f"{'':9}"]
        if name == NO_PATH and not number[name]:
            continue
        print(f"{name:14} {' '.join(columns)} {number[name]:10d} {area[name]:11.1f} "
              f"{100 * area[name] / cell_area:6.2f}%")
    totals = [sum(counts[(name, corner)] for name in CLASSES) for corner in CORNERS]
    print(f"{'all':14} {totals[0]:8d} {'':9} {totals[1]:8d} {'':9} {len(charged):10d} {total:11.1f} "
          f"{100 * share:6.2f}%")
    print()
    print(f"{'worst path':14} {'corner':6} {'slack':>7}  {'mode':5} {'launch':9} {'capture':9} endpoint")
    for name in CLASSES:
        for corner in CORNERS:
            slack, mode, launch, capture, kind, endpoint = worst[(name, corner)]
            print(f"{name:14} {corner:6} {slack:7.3f}  {mode:5} {launch:9} {capture:9} {endpoint} ({kind})")
    print()
    print(f"standard cells {cell_area:.1f} um2, taps, fill and decaps aside")
    for name in CLASSES:
        for corner in CORNERS:
            slack, mode, launch, capture, kind, endpoint = worst[(name, corner)]
            if slack < 0:
                print(f"note: {name} misses hold by {-slack:.3f} ns at {corner} into {endpoint} ({mode}); "
                      f"the hold verdict is the sign-off's")
    if share >= BUDGET:
        print(f"FAIL hold buffers take {100 * share:.2f}% of the standard-cell area, the budget is {100 * BUDGET:.0f}%")
        sys.exit(1)
    print(f"hold buffers within {100 * BUDGET:.0f}% of the standard-cell area")


if __name__ == "__main__":
    main()
