#!/usr/bin/env python3
"""Clock derivation tables from the arrival files."""

import argparse
import collections
import os
import re
import statistics
import sys

from clock_budget import PREFIX, BudgetError, read_cells, rst_table

TREES = ("core", "half", "hclk")
TREE_NAMES = {"core": "clk_core", "half": "clk_half", "hclk": "hclk"}

# the placed-to-routed steps of each sink
STEPS = [
    ("cts", "global", "clock stage to global route"),
    ("cts", "routed", "clock stage to routed"),
    ("routed", "eco", "routed to ECO"),
    ("eco", "final", "ECO to final"),
]

# register clock slew limit of sign-off at tt, ns
REGISTER_SLEW = 0.150


def read_stage(path):
    sinks, cells, slacks = {}, {}, {"max": {}, "min": {}}
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words or words[0] == "#":
                continue
            if words[0] == "sink":
                sinks[(words[1], words[2])] = {"arrival": float(words[3]), "slew": float(words[4]),
                                               "driver": words[5], "master": words[6]}
            elif words[0] == "cell":
                cells[words[2]] = {"tree": words[1], "master": words[3].replace(PREFIX, ""), "slew_in": float(words[4]),
                                   "slew_out": float(words[5]), "load": float(words[6]),
                                   "delay": None if words[7] == "-" else float(words[7])}
            elif words[0] == "slack":
                slacks[words[1]][words[2]] = float(words[3])
    if not sinks:
        raise BudgetError(f"{path}: no sinks")
    return {"sinks": sinks, "cells": cells, "slacks": slacks}


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * (len(ordered) - 1) + 0.5))]


def shift_figures(before, after, tree):
    keys = [key for key in before["sinks"] if key[0] == tree and key in after["sinks"]]
    shifts = {key: after["sinks"][key]["arrival"] - before["sinks"][key]["arrival"] for key in keys}
    latest = max(keys, key=lambda key: before["sinks"][key]["arrival"])
    values = list(shifts.values())
    return {"count": len(keys), "mean": statistics.mean(values), "low": percentile(values, 0.05),
            "high": percentile(values, 0.95), "least": min(values), "most": max(values),
            "deviation": statistics.pstdev(values), "latest": shifts[latest],
            "past": max(values) - shifts[latest]}


def skew(stage, tree="core"):
    values = [sink["arrival"] for key, sink in stage["sinks"].items() if key[0] == tree]
    return max(values) - min(values)


def level(name):
    for pattern, kind in [(r"_tree_delay", "pad"), (r"^clock_delay", "eco"), (r"_leaf_", "leaf"),
                          (r"^gate_copy", "gate copy")]:
        if re.search(pattern, name):
            return kind
    return "other"


def show(caption, headers, rows):
    print(f".. table:: {caption}\n")
    print("\n".join("   " + line for line in rst_table(headers, rows).splitlines()))
    print()


def signed(value):
    return f"{value:+.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--arrivals", required=True, help="folder of the files of flow/clock_arrivals.tcl")
    parser.add_argument("--run", action="append", required=True,
                        help="LABEL=PREFIX, the run's label and the prefix of its files; the first is the reference")
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    arguments = parser.parse_args()

    runs = []
    for item in arguments.run:
        label, prefix = item.split("=", 1)
        stages = {}
        for name in os.listdir(arguments.arrivals):
            if name.startswith(prefix + "_") and name.endswith(".txt"):
                stages[name[len(prefix) + 1:-4]] = read_stage(os.path.join(arguments.arrivals, name))
        for needed in ("cts", "global", "routed", "ecoview", "eco", "final", "final_tt", "ecoview_ff", "eco_ff"):
            if needed not in stages:
                raise BudgetError(f"run {label}: no stage {needed} in {arguments.arrivals}")
        runs.append((label, stages))
    reference_label, reference = runs[0]

    # shifts of the reference run, step by step
    rows = []
    for tree in TREES:
        for before, after, title in STEPS:
            figures = shift_figures(reference[before], reference[after], tree)
            rows.append([TREE_NAMES[tree], title, f"{figures['count']:,}", signed(figures["mean"]),
                         f"{signed(figures['low'])} to {signed(figures['high'])}", signed(figures["least"]),
                         signed(figures["most"]), signed(figures["latest"]), f"{figures['past']:.3f}"])
    show(f"arrival shifts of the same sinks, run {reference_label}, ss_100C_1v60 with the late derate, ns",
         ["tree", "step", "sinks", "mean", "5% to 95%", "least", "most", "latest sink", "worst past it"], rows)

    # the figures that the derivation takes from each run
    rows = []
    for label, stages in runs:
        for tree in TREES:
            routed = shift_figures(stages["cts"], stages["routed"], tree)
            global_routes = shift_figures(stages["cts"], stages["global"], tree)
            rows.append([label, TREE_NAMES[tree], f"{routed['past']:.3f}", f"{global_routes['past']:.3f}",
                         f"{routed['deviation']:.3f}", f"{skew(stages['ecoview'], tree):.3f}",
                         f"{skew(stages['eco'], tree):.3f}", f"{skew(stages['final'], tree):.3f}"])
    show("worst shift past the latest sink, scatter and skew of each run, ns",
         ["run", "tree", "past the latest, routed", "past the latest, global route", "deviation, routed",
          "skew, ECO's view", "skew after the ECO", "skew, final"], rows)

    # size steps at the loads of the reference run's clock stage
    names = ["clkbuf_1", "clkbuf_2", "clkbuf_4", "clkbuf_8", "clkbuf_16", "sdlclkp_1", "sdlclkp_2", "sdlclkp_4",
             "clkdlybuf4s15_1", "clkdlybuf4s25_1", "clkdlybuf4s50_1"]
    cells = read_cells(arguments.liberty, [PREFIX + name for name in names])

    def delay(name, slew, load):
        source, target = ("CLK", "GCLK") if name.startswith("sdlclkp") else ("A", "X")
        return cells[PREFIX + name].arc(source, target)[0](slew, load)

    groups = collections.defaultdict(list)
    for name, cell in reference["cts"]["cells"].items():
        groups[(cell["tree"], level(name))].append(cell)
    rows = []
    for (tree, kind), family in [(("core", "leaf"), "clkbuf"), (("half", "leaf"), "clkbuf"),
                                 (("hclk", "leaf"), "clkbuf"), (("core", "gate copy"), "sdlclkp")]:
        members = groups[(tree, kind)]
        load = statistics.median(cell["load"] for cell in members)
        slew = statistics.median(cell["slew_in"] for cell in members)
        sizes = [1, 2, 4, 8, 16] if family == "clkbuf" else [1, 2, 4]
        delays = [delay(f"{family}_{size}", slew, load) for size in sizes]
        steps = [delays[index] - delays[index + 1] for index in range(len(sizes) - 1)]
        rows.append([f"{TREE_NAMES[tree]} {kind}", f"{len(members):,}", f"{load:.4f}", f"{slew:.3f}",
                     " / ".join(f"{value:.3f}" for value in delays),
                     " / ".join(f"{value:.3f}" for value in steps)])
    show(f"size steps at the median loads and input slews of the clock stage of run {reference_label}, "
         "sky130_fd_sc_hd__ss_100C_1v60, ns",
         ["cells", "count", "load pF", "slew in", "delay, size 1 up to the largest", "step, each size to the next"],
         rows)

    # delay cells as built and by the Liberty at the same loads
    rows = []
    for title, stage, select in [
        ("clk_core first level", "cts", lambda name, cell: cell["tree"] == "core" and level(name) == "pad"),
        ("clk_half leaves", "cts", lambda name, cell: cell["tree"] == "half" and level(name) == "pad"),
        ("scan_clk branches", "cts_shift", lambda name, cell: name.startswith("scan_delay")),
        ("scan_clk branches, ECO", "final_shift",
         lambda name, cell: re.match(r"scan_delay\d", name) is not None),
    ]:
        if stage not in reference:
            raise BudgetError(f"run {reference_label}: no stage {stage}")
        found = [(name, cell) for name, cell in reference[stage]["cells"].items() if select(name, cell)]
        for master in sorted({cell["master"] for _, cell in found}):
            members = [cell for _, cell in found if cell["master"] == master]
            measured = [cell["delay"] for cell in members]
            load = statistics.median(cell["load"] for cell in members)
            slew = statistics.median(cell["slew_in"] for cell in members)
            rows.append([title, master, str(len(members)), f"{load:.4f}", f"{slew:.3f}",
                         f"{min(measured):.3f} / {statistics.median(measured):.3f} / {max(measured):.3f}",
                         f"{delay(master, slew, load):.3f}"])
    show(f"delay cells of run {reference_label} at ss with the late derate, ns",
         ["place", "cell", "count", "load pF, median", "slew in, median", "delay, least / median / most",
          "Liberty at the medians"], rows)

    # register clock slew at tt on the routed layout against the leaf's slew at ss on placed wires
    bins = [(0.0, 0.15), (0.15, 0.18), (0.18, 0.20), (0.20, 0.22), (0.22, 0.30)]
    rows = []
    for label, stages in runs:
        placed = stages["cts"]
        typical = stages["final_tt"]
        leaves = collections.defaultdict(list)
        for key, sink in placed["sinks"].items():
            if sink["master"].startswith(PREFIX + "clkbuf") and "u_macro" not in key[1]:
                leaves[sink["driver"]].append(key)
        for low, high in bins:
            ratios, worst = [], 0.0
            for leaf, keys in leaves.items():
                if leaf not in placed["cells"]:
                    continue
                slew = placed["cells"][leaf]["slew_out"]
                if not low <= slew < high:
                    continue
                routed = max(typical["sinks"][key]["slew"] for key in keys if key in typical["sinks"])
                ratios.append(routed / slew)
                worst = max(worst, routed)
            if ratios:
                rows.append([label, f"{low:.2f} to {high:.2f}", str(len(ratios)), f"{max(ratios):.3f}",
                             f"{worst * 1000:.1f}"])
    show("leaves by their output slew at ss on placed wires, against the register clock slew at tt on the final layout",
         ["run", "leaf slew, placed, ss", "leaves", "worst ratio", "worst register slew, tt, ps"], rows)

    # endpoint slacks from the ECO's own view to the layouts after it
    rows = []
    for label, stages in runs:
        view = stages["ecoview"]["slacks"]["max"]
        after_stage = stages.get("shiftround", stages["eco"])["slacks"]["max"]
        common = [end for end in view if end in after_stage]
        drop = max(view[end] - after_stage[end] for end in common)
        gates = [view[end] - after_stage[end] for end in common if end.endswith("/GATE")]
        view_hold = stages["ecoview_ff"]["slacks"]["min"]
        eco_hold = stages["eco_ff"]["slacks"]["min"]
        later_hold = stages.get("shiftround_ff", stages["eco_ff"])["slacks"]["min"]
        near = [view_hold[end] - eco_hold[end] for end in view_hold if end in eco_hold and view_hold[end] < 0.2]
        rows.append([label, f"{min(view.values()):.3f}", f"{min(after_stage.values()):.3f}", f"{drop:.3f}",
                     f"{max(gates):.3f}" if gates else "-", f"{min(view_hold.values()):.3f}",
                     f"{min(eco_hold.values()):.3f}", f"{max(near):.3f}", f"{min(later_hold.values()):.3f}"])
    show("worst setup at ss and hold at ff from the ECO's own view to the routed layout, ns",
         ["run", "setup, ECO's view", "setup, before power stage", "worst setup drop", "worst drop at a gate copy",
          "hold, ECO's view", "hold, func round routed", "worst hold drop under 0.2 ns", "hold, before power stage"],
         rows)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (BudgetError, OSError) as error:
        print(f"clock_derivation: {error}", file=sys.stderr)
        sys.exit(2)
