#!/usr/bin/env python3
"""Insertion and skew of the layout's clocks."""

import argparse
import sys

import figures

INSERTION_LIMIT = {"clk_core": 3.5, "hclk": 3.5, "clk_half": 4.0}
SKEW_LIMIT = 0.6
LEAVES = {"register", "macro", "latch"}
CROSSINGS = (("clk_core", "clk_half"), ("clk_half", "clk_core"))
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "clk0", "clk1"}


def spread(values):
    return max(values) - min(values)


def crossing_pairs(func, launch_clock, capture_clock, tree_of):
    """Clock pins of every launching and capturing register pair of one direction of the crossing."""
    pairs = set()
    for launch, capture, start, end in func["crossing"]:
        if (launch, capture) != (launch_clock, capture_clock):
            continue
        # ports and ties start no register path; scan inputs and lockup latches carry no data in func
        if "/" not in start or "/" not in end:
            continue
        start_instance, start_pin = start.rsplit("/", 1)
        end_instance, end_pin = end.rsplit("/", 1)
        if start_instance.startswith("scan_lockup_") or end_pin in ("SCD", "SCE"):
            continue
        if start not in tree_of:
            if start_pin in CLOCK_PINS:
                figures.fail(f"{func['path']}: crossing register {start} has no clock arrival")
            continue
        if tree_of[start] != launch_clock:
            continue
        end_clock = end_instance + "/CLK"
        if tree_of.get(end_clock) != capture_clock:
            figures.fail(f"{func['path']}: crossing endpoint {end} has no {capture_clock} clock arrival")
        pairs.add((start, end_clock))
    return pairs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", default=[], help="constraints, read for a clock-path slew limit")
    parser.add_argument("files", nargs="+", help="figure files, func and shift at ss and ff")
    arguments = parser.parse_args()
    try:
        data = figures.read_all(arguments.files)
        slew_limits = figures.clock_slew_limits(arguments.sdc)
    except figures.FigureError as error:
        figures.fail(str(error))
    # no constraint limits clock-path slew, so the report measures none; a new limit must not pass unseen
    if slew_limits:
        path, number, text = slew_limits[0]
        figures.fail(f"{path}:{number}: the constraints limit clock-path slew ({text!r}), "
                     f"which this report does not measure")

    misses = []
    rows = []
    insertions = []
    crossings = []
    for corner in ("ss", "ff"):
        func = data[("func", corner)]
        leaves = {}
        arrival = {}
        nominal = {}
        for clock, kind, pin, early, late, slew in func["sink"]:
            if kind in LEAVES:
                leaves.setdefault(clock, []).append(late)
                if pin not in func["nominal"]:
                    figures.fail(f"{func['path']}: no arrival without derates at {pin}")
                nominal.setdefault(clock, []).append(func["nominal"][pin])
            arrival[pin] = late
        for clock in ("clk_core", "hclk", "clk_half"):
            if not leaves.get(clock):
                figures.fail(f"{func['path']}: no sinks of {clock}")
            insertion = max(leaves[clock])
            underated = max(nominal[clock])
            skew = spread(leaves[clock])
            judged = corner == "ss"
            if judged and underated > INSERTION_LIMIT[clock]:
                misses.append(f"{clock} insertion {underated:.3f} ns at {corner} without derates "
                              f"({insertion:.3f} with them) over {INSERTION_LIMIT[clock]}")
            if skew > SKEW_LIMIT:
                misses.append(f"{clock} skew {skew:.3f} ns at {corner} over {SKEW_LIMIT}")
            rows.append(("func", corner, clock, len(leaves[clock]), min(leaves[clock]), insertion, skew))
            insertions.append((corner, clock, underated, insertion))

        tree_of = {pin: clock for clock, kind, pin, early, late, slew in func["sink"]}
        for launch_clock, capture_clock in CROSSINGS:
            pairs = crossing_pairs(func, launch_clock, capture_clock, tree_of)
            if not pairs:
                figures.fail(f"{func['path']}: no register pairs from {launch_clock} to {capture_clock}")
            differences = {pair: arrival[pair[1]] - arrival[pair[0]] for pair in pairs}
            (start, end), difference = max(differences.items(), key=lambda item: (abs(item[1]), item[0]))
            if abs(difference) > SKEW_LIMIT:
                misses.append(f"{launch_clock} to {capture_clock} skew {abs(difference):.3f} ns at {corner} "
                              f"over {SKEW_LIMIT}, {start} to {end}")
            crossings.append((corner, launch_clock, capture_clock, len(pairs),
                              len({start for start, _ in pairs}), len({end for _, end in pairs}),
                              difference, start, end))

        shift = data[("shift", corner)]
        trees = {}
        for clock, kind, pin, early, late, slew in shift["sink"]:
            if kind in LEAVES:
                trees.setdefault(clock, []).append(late)
        if not trees:
            figures.fail(f"{shift['path']}: no scan_clk sinks")
        everything = [value for values in trees.values() for value in values]
        for tree, values in sorted(trees.items()):
            rows.append(("shift", corner, f"scan_clk:{tree}", len(values), min(values), max(values), spread(values)))
        skew = spread(everything)
        if skew > SKEW_LIMIT:
            misses.append(f"scan_clk skew {skew:.3f} ns at {corner} in shift over {SKEW_LIMIT}")
        rows.append(("shift", corner, "scan_clk", len(everything), min(everything), max(everything), skew))

    print(f"{'mode':6} {'corner':6} {'clock':22} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for mode, corner, clock, count, first, last, skew in rows:
        print(f"{mode:6} {corner:6} {clock:22} {count:6d} {first:9.3f} {last:9.3f} {skew:7.3f}")
    print()
    print(f"{'insertion':10} {'corner':6} {'without derates':>16} {'with them':>10} {'limit':>6}")
    for corner, clock, underated, insertion in insertions:
        print(f"{clock:10} {corner:6} {underated:16.3f} {insertion:10.3f} {INSERTION_LIMIT[clock]:6.1f}")
    print()
    print(f"{'crossing':20} {'corner':6} {'pairs':>6} {'launch':>7} {'capture':>8} {'skew':>7}  worst pair")
    for corner, launch_clock, capture_clock, count, launches, captures, difference, start, end in crossings:
        print(f"{launch_clock + ' to ' + capture_clock:20} {corner:6} {count:6d} {launches:7d} {captures:8d} "
              f"{difference:7.3f}  {start} to {end}")
    print("the constraints set no clock-path slew limit, so the report measures no clock slew")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("clock targets met")


if __name__ == "__main__":
    main()
