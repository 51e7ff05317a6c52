#!/usr/bin/env python3
"""Insertion delay, skew and clock slew of the layout against the clock targets."""

import argparse
import sys

import figures

INSERTION_LIMIT = {"clk_core": 3.5, "hclk": 3.5, "clk_half": 4.0}
SKEW_LIMIT = 0.6
LEAVES = {"register", "macro", "latch"}


def spread(values):
    return max(values) - min(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sdc", action="append", default=[], help="constraints read for a clock-path slew limit")
    parser.add_argument("files", nargs="+", help="figure files, func and shift at ss and ff")
    arguments = parser.parse_args()
    try:
        data = figures.read_all(arguments.files)
        slew_limit = figures.clock_slew_limit(arguments.sdc)
    except figures.FigureError as error:
        figures.fail(str(error))

    misses = []
    rows = []
    for corner in ("ss", "ff"):
        func = data[("func", corner)]
        leaves = {}
        arrival = {}
        for clock, kind, pin, early, late, slew in func["sink"]:
            if kind in LEAVES:
                leaves.setdefault(clock, []).append(late)
            arrival[pin] = late
        for clock in ("clk_core", "hclk", "clk_half"):
            if not leaves.get(clock):
                figures.fail(f"{func['path']}: no sinks of {clock}")
            insertion = max(leaves[clock])
            skew = spread(leaves[clock])
            judged = corner == "ss"
            if judged and insertion > INSERTION_LIMIT[clock]:
                misses.append(f"{clock} insertion {insertion:.3f} ns at {corner} over {INSERTION_LIMIT[clock]}")
            if skew > SKEW_LIMIT:
                misses.append(f"{clock} skew {skew:.3f} ns at {corner} over {SKEW_LIMIT}")
            rows.append(("func", corner, clock, len(leaves[clock]), min(leaves[clock]), insertion, skew))

        if not func["crossing"]:
            figures.fail(f"{func['path']}: no registers between clk_core and clk_half")
        worst = 0.0
        crossings = 0
        for launch_clock, capture_clock, start, end in func["crossing"]:
            # scan paths from lockup latches and into scan inputs carry no functional data
            if "/" not in start or "/" not in end:
                continue
            if start.startswith("scan_lockup_") or end.rsplit("/", 1)[1] in ("SCD", "SCE"):
                continue
            crossings += 1
            start_pin = start.rsplit("/", 1)[0] + "/CLK"
            end_pin = end.rsplit("/", 1)[0] + "/CLK"
            if start_pin not in arrival or end_pin not in arrival:
                figures.fail(f"{func['path']}: crossing {start} to {end} has no clock arrival")
            worst = max(worst, abs(arrival[start_pin] - arrival[end_pin]))
        if not crossings:
            figures.fail(f"{func['path']}: no functional paths between clk_core and clk_half")
        if worst > SKEW_LIMIT:
            misses.append(f"clk_core to clk_half skew {worst:.3f} ns at {corner} over {SKEW_LIMIT}")
        rows.append(("func", corner, "clk_core/clk_half", crossings, None, None, worst))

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

        if slew_limit is not None:
            for record in (func, shift):
                for clock, pin, late, slew in record["tree"]:
                    if slew > slew_limit:
                        misses.append(f"{pin} slew {slew:.3f} ns in {record['mode']} at {corner} over {slew_limit}")
                for clock, kind, pin, early, late, slew in record["sink"]:
                    if slew > slew_limit:
                        misses.append(f"{pin} slew {slew:.3f} ns in {record['mode']} at {corner} over {slew_limit}")

    print(f"{'mode':6} {'corner':6} {'clock':22} {'sinks':>6} {'earliest':>9} {'latest':>9} {'skew':>7}")
    for mode, corner, clock, count, first, last, skew in rows:
        first_text = "" if first is None else f"{first:.3f}"
        last_text = "" if last is None else f"{last:.3f}"
        print(f"{mode:6} {corner:6} {clock:22} {count:6d} {first_text:>9} {last_text:>9} {skew:7.3f}")
    if slew_limit is None:
        print("the constraints set no clock-path slew limit, so clock slew is left to sign-off")
    else:
        worst_slew = max(slew for record in data.values() for *_, slew in record["tree"])
        print(f"clock-path slew limit {slew_limit:.3f} ns, worst tree pin {worst_slew:.3f} ns")
    for miss in misses:
        print(f"FAIL {miss}")
    if misses:
        sys.exit(1)
    print("clock targets met")


if __name__ == "__main__":
    main()
