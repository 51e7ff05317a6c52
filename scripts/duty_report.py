#!/usr/bin/env python3
"""Setup uncertainty of clk_core's edge pairs in the listings of flow/duty_paths.tcl, held to the
base uncertainty and duty-cycle loss that the constraints state."""

import argparse
import re
import sys

# edge pairs of clk_core: launch edge, capture edge, whether the duty-cycle loss applies
PAIRS = {
    "fall to rise": ("fall", "rise", True),
    "rise to rise": ("rise", "rise", False),
    "rise to fall": ("rise", "fall", True),
}
EDGE = re.compile(r"^\s*-?\d+\.\d+\s+-?\d+\.\d+\s+clock clk_core \((rise|fall) edge\)$")
UNCERTAINTY = re.compile(r"^\s*(-?\d+\.\d+)\s+-?\d+\.\d+\s+(?:inter-clock |clock )?uncertainty$")
SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((?:MET|VIOLATED)\)$")
# the timer's tolerance in a listing of three digits
TOLERANCE = 0.0005


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def number(path, line_number, text):
    try:
        return float(text)
    except ValueError:
        fail(f"{path}:{line_number}: not a number: {text!r}")


def read_path(path, first, lines):
    """Start, end, launch and capture edges, setup uncertainty and slack of one listed path."""
    found = {"start": None, "end": None, "edges": [], "uncertainty": 0.0, "slack": None}
    for line_number, line in enumerate(lines, first):
        if line.startswith("Startpoint: "):
            found["start"] = line.split()[1]
        elif line.startswith("Endpoint: "):
            found["end"] = line.split()[1]
        elif EDGE.match(line):
            found["edges"].append(EDGE.match(line).group(1))
        elif UNCERTAINTY.match(line):
            found["uncertainty"] = abs(number(path, line_number, UNCERTAINTY.match(line).group(1)))
        elif SLACK.match(line):
            found["slack"] = number(path, line_number, SLACK.match(line).group(1))
    if not found["start"] or not found["end"] or found["slack"] is None or len(found["edges"]) != 2:
        fail(f"{path}:{first}: no whole path listed")
    return found


def read_listing(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    head = lines[0].split() if lines else []
    if len(head) != 3 or head[0] != "duty_paths":
        fail(f"{path}:1: not a listing of flow/duty_paths.tcl")
    listing = {"path": path, "corner": head[1], "constraints": head[2], "stated": None, "pairs": {}}
    if "end" not in lines:
        fail(f"{path}: no end line, the session was cut short")
    lines = lines[:lines.index("end")]
    for index, line in enumerate(lines[:3]):
        words = line.split()
        if words[:1] == ["stated"]:
            if len(words) != 7 or words[1:3] != ["setup", "uncertainty"] or words[4:6] != ["duty-cycle", "loss"]:
                fail(f"{path}:{index + 1}: cannot read {line!r}")
            listing["stated"] = (number(path, index + 1, words[3]), number(path, index + 1, words[6]))
    starts = [(index, line) for index, line in enumerate(lines) if line.split(":")[0] in PAIRS]
    for position, (index, line) in enumerate(starts):
        pair = line.split(":")[0]
        stop = starts[position + 1][0] if position + 1 < len(starts) else len(lines)
        if pair in listing["pairs"]:
            fail(f"{path}:{index + 1}: {pair} listed twice")
        if line.endswith(", no path"):
            if pair != "rise to fall":
                fail(f"{path}:{index + 1}: {pair} must list a path")
            listing["pairs"][pair] = None
        else:
            listing["pairs"][pair] = read_path(path, index + 2, lines[index + 1:stop])
    for pair in PAIRS:
        if pair not in listing["pairs"]:
            fail(f"{path}: no {pair} section")
    return listing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("listings", nargs="+", help="listings of flow/duty_paths.tcl; the first states the figures")
    arguments = parser.parse_args()

    listings = [read_listing(path) for path in arguments.listings]
    if listings[0]["stated"] is None:
        fail(f"{listings[0]['path']}: the constraints state no setup uncertainty or duty-cycle loss for clk_core")
    base, loss = listings[0]["stated"]
    print(f"{listings[0]['constraints']} at {listings[0]['corner']}: clk_core setup uncertainty {base:.3f} ns, "
          f"duty-cycle loss {loss:.3f} ns, {base + loss:.3f} ns between opposite edges")
    print()

    faults = []
    width = max(len(listing["constraints"]) for listing in listings)
    print(f"{'constraints':{width}} {'edges':13} {'uncertainty':>11} {'wanted':>7} {'slack':>7}  path")
    for listing in listings:
        if listing["stated"] is not None and listing["stated"] != (base, loss):
            faults.append(f"{listing['constraints']}: states {listing['stated'][0]:.3f} and {listing['stated'][1]:.3f} ns, "
                          f"the first listing {base:.3f} and {loss:.3f} ns")
        for pair, (launch, capture, opposite) in PAIRS.items():
            found = listing["pairs"][pair]
            if found is None:
                print(f"{listing['constraints']:{width}} {pair:13} {'no path':>11}")
                continue
            wanted = base + loss if opposite else base
            print(f"{listing['constraints']:{width}} {pair:13} {found['uncertainty']:11.3f} {wanted:7.3f} {found['slack']:7.3f}  "
                  f"{found['start']} to {found['end']}")
            if found["edges"] != [launch, capture]:
                faults.append(f"{listing['constraints']}: the {pair} path runs from the {found['edges'][0]} edge to the "
                              f"{found['edges'][1]} edge")
            elif abs(found["uncertainty"] - wanted) > TOLERANCE:
                faults.append(f"{listing['constraints']}: {pair} setup uncertainty {found['uncertainty']:.3f} ns "
                              f"against {wanted:.3f} ns")
    print()
    if faults:
        for fault in faults:
            print(f"FAIL {fault}")
        sys.exit(1)
    print("every edge pair of clk_core takes the stated setup uncertainty")


if __name__ == "__main__":
    main()
