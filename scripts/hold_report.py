#!/usr/bin/env python3
"""Worst hold slack and hold-buffer area of each path class, and the hold-buffer share."""

import argparse
import sys

import figures

CLASSES = ("cross-domain", "macro pins", "scan shift", "same-domain")
BUDGET = 0.08


def path_class(mode, launch, capture, kind):
    if kind == "macro":
        return "macro pins"
    if mode == "shift" or kind == "scan":
        return "scan shift"
    if launch != capture:
        return "cross-domain"
    return "same-domain"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="figure files, func and shift at ss and ff")
    arguments = parser.parse_args()
    try:
        data = figures.read_all(arguments.files)
    except figures.FigureError as error:
        figures.fail(str(error))

    worst = {(name, corner): None for name in CLASSES for corner in ("ss", "ff")}
    endpoint_class = {}
    for (mode, corner), record in data.items():
        if not record["hold"]:
            figures.fail(f"{record['path']}: no hold checks")
        for launch, capture, kind, endpoint, slack in record["hold"]:
            name = path_class(mode, launch, capture, kind)
            key = (name, corner)
            if worst[key] is None or slack < worst[key]:
                worst[key] = slack
            # a pin's class in func wins, since the hold cells serve functional paths first
            if mode == "func" or endpoint not in endpoint_class:
                endpoint_class[endpoint] = name

    # the hold cells and the cell area are the same in every file; the slow func one is read
    record = data[("func", "ss")]
    cell_area = record["cell_area"]
    area = {name: 0.0 for name in CLASSES}
    unplaced = 0.0
    for cell, master, cell_area_um2, endpoints in record["hold_cell"]:
        names = [endpoint_class.get(endpoint) for endpoint in endpoints]
        names = [name for name in names if name is not None]
        if not names:
            unplaced += cell_area_um2
            continue
        for name in names:
            area[name] += cell_area_um2 / len(names)
    total = sum(area.values()) + unplaced
    share = total / cell_area

    print(f"{'class':14} {'hold ss (ns)':>13} {'hold ff (ns)':>13} {'buffer area (um2)':>18}")
    for name in CLASSES:
        values = []
        for corner in ("ss", "ff"):
            slack = worst[(name, corner)]
            values.append("none" if slack is None else f"{slack:.3f}")
        print(f"{name:14} {values[0]:>13} {values[1]:>13} {area[name]:18.1f}")
    if unplaced:
        print(f"{'no endpoint':14} {'':>13} {'':>13} {unplaced:18.1f}")
    print(f"hold cells {len(record['hold_cell'])}, {total:.1f} um2 of {cell_area:.1f} um2 standard cells ({100 * share:.2f}%)")
    for name in CLASSES:
        for corner in ("ss", "ff"):
            slack = worst[(name, corner)]
            if slack is not None and slack < 0:
                print(f"note: {name} misses hold by {-slack:.3f} ns at {corner}")
    if share >= BUDGET:
        print(f"FAIL hold buffers take {100 * share:.2f}% of the standard-cell area, the limit is {100 * BUDGET:.0f}%")
        sys.exit(1)
    print(f"hold buffers within {100 * BUDGET:.0f}% of the standard-cell area")


if __name__ == "__main__":
    main()
