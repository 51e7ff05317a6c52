#!/usr/bin/env python3
"""Setup of the SRAM paths at the macros' late derate."""

import argparse
import sys

MODES = ("func", "shift")


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def read_figures(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    head = lines[0].split() if lines else []
    if len(head) != 5 or head[0] != "sram_paths" or head[1] not in MODES or head[4] != "extracted":
        fail(f"{path}:1: not an SRAM path figure file of extracted wires")
    try:
        derate = float(head[3])
    except ValueError:
        fail(f"{path}:1: not a number as the derate: {head[3]!r}")
    record = {"path": path, "mode": head[1], "corner": head[2], "derate": derate, "layout": None, "paths": []}
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if words == ["end"]:
            break
        if len(words) == 2 and words[0] == "layout":
            record["layout"] = words[1]
        elif len(words) == 4 and words[0] in ("into", "out"):
            try:
                slack = float(words[3])
            except ValueError:
                fail(f"{path}:{number}: not a number as the slack: {words[3]!r}")
            pin = words[2] if words[0] == "into" else words[1]
            record["paths"].append((words[0], pin.split("/")[0], words[1], words[2], slack))
        else:
            fail(f"{path}:{number}: cannot read {line!r}")
    else:
        fail(f"{path}: no end line, the session was cut short")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("files", nargs="+", help="figure files of flow/sram_paths.tcl, one for each mode")
    arguments = parser.parse_args()

    records = {}
    for path in arguments.files:
        record = read_figures(path)
        if record["mode"] in records:
            fail(f"{path}: {record['mode']} given twice")
        records[record["mode"]] = record
    for mode in MODES:
        if mode not in records:
            fail(f"no SRAM path figures for {mode}")
        kinds = {kind for kind, *_ in records[mode]["paths"]}
        wanted = {"into", "out"} if mode == "func" else {"into"}
        if not wanted <= kinds:
            fail(f"{records[mode]['path']}: no paths {' or '.join(sorted(wanted - kinds))} the macros in {mode}")
    layouts = {record["layout"] for record in records.values()}
    if len(layouts) != 1 or None in layouts:
        fail(f"the figure files name different layouts or none: {', '.join(sorted(map(str, layouts)))}")

    print(f"layout {layouts.pop()}, setup at {records['func']['corner']}, macros at a late derate of "
          + ", ".join(f"{records[mode]['derate']:.2f} in {mode}" for mode in MODES))
    print()
    print(f"{'mode':6} {'macro':22} {'paths in':>8} {'worst in':>9} {'paths out':>9} {'worst out':>9}")
    under = []
    for mode in MODES:
        macros = sorted({macro for _, macro, *_ in records[mode]["paths"]})
        for macro in macros:
            figures = []
            for kind in ("into", "out"):
                slacks = [slack for k, m, _, _, slack in records[mode]["paths"] if k == kind and m == macro]
                figures += [f"{len(slacks):8d}", f"{min(slacks):9.3f}" if slacks else f"{'-':>9}"]
            print(f"{mode:6} {macro:22} {figures[0]} {figures[1]} {figures[2]:>9} {figures[3]}")
        under += [(mode, *path) for path in records[mode]["paths"] if path[4] < 0]
    print()
    for mode in MODES:
        kind, _, start, end, slack = min(records[mode]["paths"], key=lambda path: path[4])
        print(f"worst {mode}: {slack:.3f} ns, {kind} the macros, {start} to {end}")
    if under:
        under.sort(key=lambda path: path[5])
        print(f"FAIL {len(under)} SRAM paths under zero slack; the worst ten:")
        for mode, kind, _, start, end, slack in under[:10]:
            print(f"  {mode:6} {kind:5} {slack:8.3f}  {start} to {end}")
        sys.exit(1)
    print("every path into and out of the macros keeps zero slack or more")


if __name__ == "__main__":
    main()
