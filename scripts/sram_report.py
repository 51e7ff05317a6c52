#!/usr/bin/env python3
"""Slew at the SRAM inputs by pin kind and corner."""

import argparse
import re
import sys

CORNERS = ("ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95")
KINDS = ("addr", "din", "wmask", "csb", "web", "clk")
# the clock pins are shown beside the others; their slew is the tree builder's and the clock check's
UNJUDGED = {"clk"}


class ReportError(Exception):
    pass


def fail(message):
    print(f"error: {message}", file=sys.stderr)
    sys.exit(2)


def pin_group(pin):
    """addr0[3] -> addr0, csb1 -> csb1"""
    return pin.split("[")[0]


def pin_kind(pin):
    """addr0[3] -> addr, csb1 -> csb"""
    return re.sub(r"\d+$", "", pin_group(pin))


def read_limits(path):
    """Transition limit of each input pin group of each cell in one Liberty file, None where unset."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    limits = {}
    cell = None
    group = None
    for line in lines:
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            limits[cell] = {}
            group = None
            continue
        match = re.match(r"\s*(bus|pin)\s*\(\s*\"?([\w\[\]:]+)\"?\s*\)", line)
        if match and cell:
            # a member declaration inside a bus keeps the bus as the group
            if "[" not in match.group(2):
                group = match.group(2)
            continue
        if cell is None or group is None:
            continue
        if re.match(r"\s*direction\s*:\s*input\s*;", line):
            limits[cell].setdefault(group, None)
        match = re.match(r"\s*max_transition\s*:\s*([-\d.eE]+)\s*;", line)
        if match and group in limits[cell]:
            limits[cell][group] = float(match.group(1))
    if not limits:
        raise ReportError(f"{path}: no cell")
    return limits


def read_figures(path):
    """Macros and input pins of one figure file; any line out of form is an error."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ReportError(f"{path}: {error.strerror}")
    if not lines:
        raise ReportError(f"{path}: empty")
    head = lines[0].split()
    if len(head) != 4 or head[0] != "sram_pins" or head[2] not in CORNERS or head[3] != "extracted":
        raise ReportError(f"{path}:1: not an SRAM pin figure file of extracted wires: {lines[0]!r}")
    record = {"path": path, "corner": head[2], "macros": {}, "pins": {}}
    ended = False
    for number, line in enumerate(lines[1:], 2):
        words = line.replace("\\", "").split()
        where = f"{path}:{number}"
        if ended:
            raise ReportError(f"{where}: text after the end line")
        if words == ["end"]:
            ended = True
        elif len(words) == 2 and words[0] == "layout":
            record["layout"] = words[1]
        elif len(words) == 3 and words[0] == "macro":
            record["macros"][words[1]] = words[2]
        elif len(words) == 5 and words[0] == "pin":
            instance, _, pin = words[1].rpartition("/")
            if instance not in record["macros"]:
                raise ReportError(f"{where}: pin of an unlisted macro: {line!r}")
            try:
                slew = max(float(words[2]), float(words[3]))
            except ValueError:
                raise ReportError(f"{where}: not a number in {line!r}")
            record["pins"][words[1]] = (instance, pin, slew, words[4])
        else:
            raise ReportError(f"{where}: cannot parse {line!r}")
    if not ended:
        raise ReportError(f"{path}: no end line, the dump was cut short")
    if not record["macros"]:
        raise ReportError(f"{path}: no macro")
    for instance in record["macros"]:
        kinds = {pin_kind(pin) for owner, pin, _, _ in record["pins"].values() if owner == instance}
        missing = [kind for kind in KINDS if kind not in kinds]
        if missing:
            raise ReportError(f"{path}: {instance} has no {', '.join(missing)} pins")
    return record


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", default=[], help="run-time SRAM view, for its limits")
    parser.add_argument("files", nargs="+", help="SRAM pin figure files, one per corner")
    arguments = parser.parse_args()
    try:
        limits = {}
        for path in arguments.liberty:
            limits.update(read_limits(path))
        records = {}
        for path in arguments.files:
            record = read_figures(path)
            if record["corner"] in records:
                raise ReportError(f"{path}: {record['corner']} given twice")
            records[record["corner"]] = record
    except ReportError as error:
        fail(str(error))
    for corner in CORNERS:
        if corner not in records:
            fail(f"no SRAM pin figures at {corner}")
    first = records[CORNERS[0]]
    for corner in CORNERS[1:]:
        if records[corner]["pins"].keys() != first["pins"].keys():
            fail(f"{records[corner]['path']}: other SRAM pins than {first['path']}")

    # the limit of every judged pin, from the view of its master
    limit_of = {}
    for name, (instance, pin, _, _) in first["pins"].items():
        if pin_kind(pin) in UNJUDGED:
            continue
        master = first["macros"][instance]
        if master not in limits:
            fail(f"no view of {master} among the Liberty files")
        if pin_group(pin) not in limits[master]:
            fail(f"{master} has no input {pin_group(pin)} in its view")
        if limits[master][pin_group(pin)] is None:
            fail(f"no transition limit on {master}/{pin_group(pin)} in its view")
        limit_of[name] = limits[master][pin_group(pin)]

    print("SRAM input slew on the extracted layout, func, late slew (larger of rise and fall), ns")
    print(f"layout {first.get('layout', '-')}")
    print(f"{'corner':14s}{'kind':7s}{'pins':>5s}{'worst':>8s}{'limit':>8s}  {'pin':38s}driver")
    over = []
    for corner in CORNERS:
        record = records[corner]
        for kind in KINDS:
            pins = [(slew, name, driver) for name, (_, pin, slew, driver) in record["pins"].items()
                    if pin_kind(pin) == kind]
            slew, name, driver = max(pins)
            limit = "-" if kind in UNJUDGED else f"{max(limit_of[item] for _, item, _ in pins):.3f}"
            print(f"{corner:14s}{kind:7s}{len(pins):5d}{slew:8.3f}{limit:>8s}  {name:38s}{driver}")
            for slew, name, driver in pins:
                if name in limit_of and slew > limit_of[name]:
                    over.append((corner, slew, name, driver, limit_of[name]))
    if over:
        print(f"FAIL {len(over)} SRAM pin slews over their limit:")
        for corner, slew, name, driver, limit in sorted(over, key=lambda item: -item[1])[:10]:
            print(f"  {corner} {name} {slew:.3f} ns from {driver}, limit {limit:.3f} ns")
        sys.exit(1)
    print("PASS every SRAM data and control pin within its limit at every corner")


if __name__ == "__main__":
    main()
