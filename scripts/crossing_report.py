#!/usr/bin/env python3
"""Hold the clock paths of the clk_core crossing registers to the crossing by construction.

usage: crossing_report.py CROSSING_PATHS.txt

Reads the file that flow/crossing_paths.tcl writes and fails where a clk_core register that
exchanges data with clk_half reaches its root mux through a delay cell: a cell of the delay
families, or a buffer that the flow added only to delay, which it names with "delay" or "wait".
Exits 1 on such a path, and 2 when the file is missing, out of form or cut short.
"""
import re
import sys

DELAY_MASTER = re.compile(r"^(clkdlybuf4s\d+|dlygate4sd\d|dlybuf4s\d+|dlymetal6s\d+s)_\d+$")
DELAY_NAME = re.compile(r"delay|wait")


class PathError(Exception):
    pass


def read(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PathError(f"{path}: {error.strerror}")
    if not lines or not lines[0].startswith("crossing paths "):
        raise PathError(f"{path}:1: not a crossing path file")
    paths = {}
    ended = False
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if ended:
            raise PathError(f"{path}:{number}: text after the end line")
        if words == ["end"]:
            ended = True
            continue
        if len(words) < 2 or words[0] != "path" or len(words) % 2:
            raise PathError(f"{path}:{number}: not a path line: {line!r}")
        paths[words[1]] = list(zip(words[2::2], words[3::2]))
    if not ended:
        raise PathError(f"{path}: no end line")
    if not paths:
        raise PathError(f"{path}: no crossing register")
    return paths


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    try:
        paths = read(sys.argv[1])
    except PathError as error:
        print(f"crossing_report: {error}")
        return 2
    waiting = 0
    for pin, cells in sorted(paths.items()):
        delays = [f"{cell} ({master})" for cell, master in cells
                  if DELAY_MASTER.match(master) or DELAY_NAME.search(cell)]
        if delays:
            waiting += 1
            print(f"FAIL {pin} waits on {', '.join(delays)}")
    depths = [len(cells) for cells in paths.values()]
    print(f"crossing clock paths: {len(paths)} clk_core registers, {min(depths)} to {max(depths)} cells "
          f"below the root mux")
    if waiting:
        print(f"FAIL {waiting} of {len(paths)} crossing registers wait on a delay cell")
        return 1
    print("no crossing register waits on a delay cell")
    return 0


if __name__ == "__main__":
    sys.exit(main())
