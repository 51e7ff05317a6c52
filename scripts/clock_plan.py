#!/usr/bin/env python3
"""Planned clock paths at ss: the stage delays that the slow corner's Liberty gives each level of the trees."""

import argparse
import sys

from clock_budget import PREFIX, BudgetError, Model, read_cells, rst_table

# a net that joins n pins within a box of half-perimeter s is taken as 1.3 s of wire
SPREAD = 1.3

CELLS = ["buf_4", "mux2_8", "clkbuf_16", "clkbuf_8", "sdlclkp_4", "sdfxtp_1", "sdfxtp_4", "clkdlybuf4s15_1"]


def paths(limits):
    # each stage: name, cell, wire um, loads as (count, cell whose clock or input pin it is)
    trunk = limits["trunk_step"]
    root = [
        ("port into the root mux", "buf_4", 20, [(1, "mux2_8")]),
        ("root mux to the fan buffers and the divider", "mux2_8", 90, [(6, "clkbuf_16"), (1, "sdfxtp_4")]),
        ("fan buffer to the first repeaters of 8 trunks", "clkbuf_16", 90, [(8, "clkbuf_16")]),
        ("trunk repeater, one segment", "clkbuf_16", trunk, [(1, "clkbuf_16")]),
        ("last repeater to a hub's first-level buffers", "clkbuf_16", trunk / 2 + SPREAD * limits["hub_span"],
         [(limits["hub_count"], "clkbuf_16")]),
    ]
    gated = root + [
        ("first-level buffer to gate copies", "clkbuf_16", SPREAD * limits["first_span"],
         [(limits["first_count"], "sdlclkp_4")]),
        ("gate copy to its registers", "sdlclkp_4", SPREAD * limits["copy_span"], [(limits["copy_count"], "sdfxtp_1")]),
    ]
    ungated = root + [
        ("first-level buffer to leaf buffers", "clkbuf_16", SPREAD * limits["first_span"],
         [(limits["first_count"], "clkbuf_16")]),
        ("leaf buffer to its registers", "clkbuf_16", SPREAD * limits["leaf_span"], [(limits["leaf_count"], "sdfxtp_1")]),
    ]
    half = [
        ("port into the root mux", "buf_4", 20, [(1, "mux2_8")]),
        ("root mux to the fan buffers and the divider", "mux2_8", 90, [(6, "clkbuf_16"), (1, "sdfxtp_4")]),
        ("divider, clock to output", "sdfxtp_4", 75, [(1, "clkbuf_8"), (2, "sdfxtp_1")]),
        ("divider buffer to the clk_half root mux", "clkbuf_8", 60, [(1, "mux2_8")]),
        ("clk_half root mux to the first repeaters of 6 trunks", "mux2_8", 80, [(6, "clkbuf_16")]),
        ("trunk repeater, one segment", "clkbuf_16", trunk, [(1, "clkbuf_16")]),
        ("last repeater to a hub's leaf buffers", "clkbuf_16", trunk / 2 + SPREAD * limits["half_hub_span"],
         [(limits["half_hub_count"], "clkbuf_16")]),
        ("leaf buffer to its registers", "clkbuf_16", SPREAD * limits["leaf_span"], [(limits["leaf_count"], "sdfxtp_1")]),
    ]
    return {"clk_core, gated register": gated, "clk_core, ungated register": ungated,
            "clk_half, register": half}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", required=True, help="slow-corner Liberty of the cells")
    parser.add_argument("--ohm-per-um", type=float, required=True, help="clock wire resistance")
    parser.add_argument("--ff-per-um", type=float, required=True, help="clock wire capacitance")
    arguments = parser.parse_args()

    # the limits of the flow's clock stage
    limits = {"trunk_step": 1200.0, "hub_count": 10, "hub_span": 600.0, "first_count": 10, "first_span": 300.0,
              "copy_count": 8, "copy_span": 250.0, "leaf_count": 16, "leaf_span": 150.0,
              "half_hub_count": 8, "half_hub_span": 600.0}
    try:
        cells = read_cells(arguments.liberty, [PREFIX + name for name in CELLS])
    except BudgetError as error:
        print(f"clock_plan: {error}", file=sys.stderr)
        return 2
    model = Model(cells, arguments.ohm_per_um, arguments.ff_per_um / 1000.0)

    for title, stages in paths(limits).items():
        rows = []
        slew = 0.0
        arrival = 0.0
        for name, cell, wire, loads in stages:
            pins = 0.0
            for count, load in loads:
                pins += count * model.pin(PREFIX + load)
            stage = model.stage(PREFIX + cell, slew, wire, pins)
            if cell == "buf_4":
                stage["cell"] -= model.cell(PREFIX + cell, 0.0, 0.0)[0]
            arrival += stage["cell"] + stage["net"]
            rows.append([name, cell, f"{wire:.0f}", f"{stage['load']:.4f}", f"{slew:.3f}", f"{stage['cell']:.3f}",
                         f"{stage['net']:.3f}", f"{stage['slew']:.3f}", f"{arrival:.3f}"])
            slew = stage["slew"]
        print(f".. table:: planned path, {title}, ss_100C_1v60, one trunk segment\n")
        print(rst_table(["stage", "cell", "wire um", "load pF", "slew in", "cell", "wire", "slew", "arrival"], rows))
        print()
    return 0


if __name__ == "__main__":
    sys.exit(main())
