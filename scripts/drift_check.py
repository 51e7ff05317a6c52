#!/usr/bin/env python3
"""Judge the drift monitor's lines in a bench log against the clock periods asked for."""

import argparse
import re
import sys

CLOCK = re.compile(r"^drift: (clk_core|hclk) (\d+) rising edges, period ([\d.]+) ns, "
                   r"shortest ([\d.]+) ns, longest ([\d.]+) ns$")
CROSSING = re.compile(r"^drift: (commands|responses) (\d+) hclk edges, (\d+) of (\d+) phase bins "
                      r"of clk_core used:((?: \d+)*)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--hclk-ns", type=float, required=True)
    parser.add_argument("--core-ns", type=float, required=True)
    parser.add_argument("--bins", type=int, required=True)
    parser.add_argument("--min-bins", type=int, required=True)
    parser.add_argument("--tolerance-ns", type=float, default=0.001)
    parser.add_argument("--min-edges", type=int, default=1000)
    args = parser.parse_args()

    clocks = {}
    crossings = {}
    try:
        with open(args.log) as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith("drift: "):
                    match = CLOCK.match(line) or CROSSING.match(line)
                    if not match:
                        print(f"FAIL unparsed line: {line}")
                        return 1
                    if match.re is CLOCK:
                        clocks[match[1]] = match
                    else:
                        crossings[match[1]] = match
    except OSError as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    figures = []
    for name, asked in (("clk_core", args.core_ns), ("hclk", args.hclk_ns)):
        match = clocks.get(name)
        if match is None:
            failures.append(f"no {name} line")
            continue
        edges = int(match[2])
        mean, shortest, longest = (float(match[i]) for i in (3, 4, 5))
        figures.append(f"{name} {mean:.4f} ns over {edges} edges")
        if edges < args.min_edges:
            failures.append(f"{name} period: {edges} rising edges, {args.min_edges} needed")
        if max(abs(value - asked) for value in (mean, shortest, longest)) > args.tolerance_ns:
            failures.append(f"{name} period: {mean:.4f} ns measured (shortest {shortest:.4f}, "
                            f"longest {longest:.4f}), {asked:g} ns asked")

    for name in ("commands", "responses"):
        match = crossings.get(name)
        if match is None:
            failures.append(f"no {name} line")
            continue
        counts = [int(count) for count in match[5].split()]
        used = sum(1 for count in counts if count)
        if int(match[4]) != args.bins or len(counts) != args.bins or used != int(match[3]) \
                or sum(counts) != int(match[2]):
            failures.append(f"{name}: bins do not add up in the line")
            continue
        figures.append(f"{name} {used}/{args.bins} bins over {sum(counts)} edges")
        if used < args.min_bins:
            failures.append(f"{name}: {used} of {args.bins} phase bins of clk_core used, "
                            f"{args.min_bins} needed")

    print(", ".join(figures))
    for failure in failures:
        print(f"FAIL {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
