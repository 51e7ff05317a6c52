#!/usr/bin/env python3
"""Launch latency, path delay and slack of every Gray pointer bit of the clock-domain FIFOs."""

import argparse
import json
import re
import sys

import figures

FIFO_MODULE = "bsync_cdc_fifo"
POINTERS = ("write", "read")


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def rtl_bits(paths):
    """(instance, pointer, bit) of every Gray pointer bit that the RTL declares."""
    widths = {}
    instances = []
    for path in paths:
        try:
            text = strip_comments(open(path).read())
        except OSError as error:
            figures.fail(f"{path}: {error.strerror}")
        module = re.search(rf"\bmodule\s+{FIFO_MODULE}\b(.*?)\bendmodule\b", text, re.S)
        if module:
            for high, low, pointer in re.findall(r"logic\s*\[(\d+):(\d+)\]\s*(write|read)_pointer_gray\s*;",
                                                 module.group(1)):
                widths[pointer] = int(high) - int(low) + 1
        instances += re.findall(rf"^\s*{FIFO_MODULE}\s*(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S)
    for pointer in POINTERS:
        if pointer not in widths:
            figures.fail(f"no {pointer}_pointer_gray declaration of {FIFO_MODULE} in {', '.join(paths)}")
    if not instances:
        figures.fail(f"no instance of {FIFO_MODULE} in {', '.join(paths)}")
    return {(instance, pointer, bit) for instance in instances for pointer in POINTERS
            for bit in range(widths[pointer])}


def netlist_bits(path):
    """(instance, pointer, bit) of every register of a Gray pointer bit in the netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        figures.fail(f"{path}: {error.strerror}")
    pattern = r"^\s*sky130_fd_sc_hd__\w*df\w*\s+\\?(u_\w+)\.(write|read)_pointer_gray\[(\d+)\]\S*\s*\("
    return {(instance, pointer, int(bit)) for instance, pointer, bit in re.findall(pattern, text, re.M)}


def clk_core_period(path):
    """clk_core's period as design.json states it, which the constraints read."""
    try:
        clocks = json.load(open(path))["clocks"]
        return float(next(clock["period_ns"] for clock in clocks if clock["port"] == "clk_core"))
    except (OSError, ValueError, KeyError, StopIteration) as error:
        figures.fail(f"{path}: no period_ns of clk_core ({error})")


def number(text, period):
    """A value of the constraints: a number, $clk_core_period, or one product or quotient of the two."""
    text = text.replace("$clk_core_period", repr(period))
    match = re.fullmatch(r"\[expr\s*\{\s*([0-9.]+)\s*([*/])\s*([0-9.]+)\s*\}\]", text)
    try:
        if match:
            left, operator, right = float(match.group(1)), match.group(2), float(match.group(3))
            return left * right if operator == "*" else left / right
        return float(text)
    except ValueError:
        return None


def constraints(paths, period):
    """The pointer bound and the clock periods that the constraints set."""
    bound = None
    periods = {}
    for path in paths:
        try:
            text = open(path).read().replace("\\\n", " ")
        except OSError as error:
            figures.fail(f"{path}: {error.strerror}")
        text = re.sub(r"#[^\n]*", "", text)
        value = r"(\[expr\s*\{[^}]*\}\]|\S+)"
        match = re.search(r"set_max_delay\s+-ignore_clock_latency\s+" + value + r"\s+-from\s+\$pointer_launch\b", text)
        if match:
            bound = number(match.group(1), period)
            if bound is None:
                figures.fail(f"{path}: cannot read the pointer bound {match.group(1)!r}")
        for name, written in re.findall(r"create_clock\s+-name\s+(\S+)\s+-period\s+" + value, text):
            periods[name] = number(written, period)
            if periods[name] is None:
                figures.fail(f"{path}: cannot read the period {written!r} of {name}")
    if bound is None:
        figures.fail(f"no set_max_delay on $pointer_launch in {', '.join(paths)}")
    return bound, periods


def describe(bits):
    return ", ".join(f"{instance}.{pointer}_pointer_gray[{bit}]" for instance, pointer, bit in sorted(bits))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", action="append", required=True, help="RTL source that declares the FIFOs")
    parser.add_argument("--netlist", help="netlist of the layout, whose pointer registers must match the RTL")
    parser.add_argument("--sdc", action="append", required=True, help="constraints with the pointer bound")
    parser.add_argument("--design", default="design.json", help="design.json, whose clk_core period the constraints read")
    parser.add_argument("files", nargs="+", help="figure files, func at ss and ff")
    arguments = parser.parse_args()

    expected = rtl_bits(arguments.rtl)
    if arguments.netlist:
        present = netlist_bits(arguments.netlist)
        if present != expected:
            figures.fail(f"{arguments.netlist}: pointer registers differ from the RTL: "
                         f"missing {describe(expected - present) or 'none'}, "
                         f"extra {describe(present - expected) or 'none'}")
    bound, periods = constraints(arguments.sdc, clk_core_period(arguments.design))
    try:
        data = figures.read_all(arguments.files, modes=("func",))
    except figures.FigureError as error:
        figures.fail(str(error))

    misses = []
    tables = []
    for corner in ("ss", "ff"):
        record = data[("func", corner)]
        if record["gray_paths"] is None:
            figures.fail(f"{record['path']}: no Gray pointer section")
        found = {}
        for instance, pointer, bit, launch, capture, launch_latency, capture_latency, delay, slack in record["gray"]:
            key = (instance, pointer, bit)
            if key in found:
                figures.fail(f"{record['path']}: {describe([key])} given twice")
            found[key] = (launch, capture, launch_latency, capture_latency, delay, slack)
        if set(found) != expected:
            figures.fail(f"{record['path']}: Gray pointer bits at {corner} differ from the RTL: "
                         f"missing {describe(expected - set(found)) or 'none'}, "
                         f"extra {describe(set(found) - expected) or 'none'}")
        tables.append((corner, record, found))

    layout = data[("func", "ss")]["layout"]
    print(f"layout {layout}, parasitics {data[('func', 'ss')]['parasitics']}, bound {bound:.1f} ns "
          f"without clock latency")
    print()
    print(f"{'corner':6} {'pointer bit':34} {'launch':8} {'capture':8} {'latency':>8} {'delay':>7} "
          f"{'arrival':>8} {'capture':>8} {'slack':>7}")
    spreads = []
    for corner, record, found in tables:
        for key in sorted(found):
            launch, capture, launch_latency, capture_latency, delay, slack = found[key]
            print(f"{corner:6} {describe([key]):34} {launch:8} {capture:8} {launch_latency:8.3f} {delay:7.3f} "
                  f"{launch_latency + delay:8.3f} {capture_latency:8.3f} {slack:7.3f}")
        for instance, pointer in sorted({key[:2] for key in found}):
            bits = [found[key] for key in found if key[:2] == (instance, pointer)]
            # a bit that lands a launch period after its neighbour can be read with the next step's bit
            lands = [launch_latency + delay - capture_latency for _, _, launch_latency, capture_latency, delay, _ in bits]
            launch = bits[0][0]
            if launch not in periods:
                figures.fail(f"no period of {launch} in the constraints")
            spreads.append((corner, f"{instance}.{pointer}_pointer_gray", launch, max(lands) - min(lands)))
    print()
    print(f"{'corner':6} {'pointer':30} {'launch':8} {'spread':>7} {'period':>7}")
    for corner, pointer, launch, spread in spreads:
        print(f"{corner:6} {pointer:30} {launch:8} {spread:7.3f} {periods[launch]:7.1f}")
        if spread >= periods[launch]:
            misses.append(f"{pointer} bits land {spread:.3f} ns apart at {corner}, a {launch} period or more")
    for corner, record, found in tables:
        for key, (_, _, _, _, _, slack) in sorted(found.items()):
            if slack < 0:
                print(f"note: {describe([key])} misses its {bound:.1f} ns bound by {-slack:.3f} ns at {corner}; "
                      f"the timing verdict is the sign-off's")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("every Gray pointer bit of the RTL is timed at ss and ff")


if __name__ == "__main__":
    main()
