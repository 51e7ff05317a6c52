#!/usr/bin/env python3
"""Worst setup slack at ss by path class and pipeline stage, from flow/setup_classes.tcl."""
import argparse
import re
import sys

# class, endpoint pattern, startpoint pattern (None: any); the first match wins
CLASSES = [
    ("SRAM read data (half cycle)", None, r"u_macro/(clk0|dout)", "from_macro"),
    ("SRAM inputs", r"u_macro/", None, "all"),
    ("rotator multiply", r"^u_rot_[hv]\.((in_phase|quadrature)_e8|\w+_(high|low)_e9)", None, "all"),
    ("rotator sum and round", r"^u_rot_[hv]\.(in_phase|quadrature)_e10", None, "all"),
    ("rotator, other stages", r"^u_rot_[hv]\.", None, "all"),
    ("converter", r"^u_sincos\.", None, "all"),
    ("sample phase E1", r"^u_engine\.(angle_e1|sample_phase)", None, "all"),
    ("notice: scheduler decision", r"^u_sched\.", None, "all"),
    ("notice: pin registers", r"^u_engine\.(run_pin|source_pin|chip_select|sram_|source_din)", None, "all"),
    ("notice: read data registered", r"^u_engine\.(phase_read|rate_read|curvature_read|table_read_data)", None, "all"),
    ("notice: first phase", r"^u_engine\.(node_phase|start_node|phase_offset|rate_offset|next_node|far_node|node_rate|node_curvature)", None, "all"),
    ("notice: slope", r"^u_engine\.(slope|next_slope)", None, "all"),
    ("engine, other", r"^u_engine\.", None, "all"),
    ("SRAM select registers", r"^u_[a-z_]+_[ab]?\.?selected|^u_(run|start|curv)_\w+\.", None, "all"),
    ("register file read-back", r"^u_regs\.response", None, "all"),
    ("register file, other", r"^u_regs\.", None, "all"),
    ("clock gate enables", r"(u_icg|gate_copy_)", None, "all"),
    ("sequence table", r"^u_seq_table\.", None, "all"),
    ("gearbox and east registers", r"^u_gearbox\.", None, "all"),
    ("east ports", r"^east_", None, "all"),
    ("west input registers", None, r"^west_", "all"),
    ("AHB and FIFOs", r"^u_(ahb|cmd_fifo|rsp_fifo)\.", None, "all"),
    ("lockup latches", r"^scan_lockup_", None, "all"),
    ("other", r".", None, "all"),
]


def classify(group, start, end):
    for name, end_pattern, start_pattern, wanted in CLASSES:
        if wanted != group:
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        return name
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("ends")
    args = parser.parse_args()
    lines = open(args.ends).read().splitlines()
    if not lines or not lines[0].startswith("classes ") or lines[-1] != "end":
        sys.exit(f"{args.ends}: not a complete endpoint list")
    worst = {}
    failing = {}
    for line in lines[1:-1]:
        words = line.split()
        if len(words) != 4:
            sys.exit(f"{args.ends}: unreadable line: {line}")
        group, slack, start, end = words[0], float(words[1]), words[2], words[3]
        name = classify(group, start, end)
        if name is None:
            continue
        if name not in worst or slack < worst[name][0]:
            worst[name] = (slack, start, end)
        failing[name] = failing.get(name, 0) + (slack < 0)
    print(lines[0])
    print(f"{'class':40}{'worst ns':>10}{'failing':>9}  worst endpoint (startpoint)")
    for name, _, _, _ in CLASSES:
        if name in worst:
            slack, start, end = worst[name]
            print(f"{name:40}{slack:10.3f}{failing[name]:9d}  {end} ({start})")
        else:
            print(f"{name:40}{'> 2.0':>10}{0:9d}")


if __name__ == "__main__":
    main()
