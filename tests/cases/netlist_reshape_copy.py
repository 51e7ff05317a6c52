#!/usr/bin/env python3
"""Copy of a netlist in which one clock-gate copy takes its enable from a NOR gate of its gate's enable."""

import re
import sys


def flat(name):
    return re.sub(r"[.\[\]]", "_", name.replace("\\", ""))


def main():
    netlist_path, out_path = sys.argv[1:3]
    with open(netlist_path) as file:
        netlist = file.read()

    gates = {}
    for match in re.finditer(r"^ sky130_fd_sc_hd__sdlclkp_\d+ (\S+)\s+\([^;]*?\.GATE\(([^()]+)\)", netlist, re.M | re.S):
        gates[match.group(1)] = match
    copy = next((match for name, match in gates.items() if name.startswith("gate_copy_")), None)
    if copy is None:
        sys.exit("netlist_reshape_copy: no gate copy in the netlist")
    original = re.match(r"gate_copy_\d+_(\S+)$", copy.group(1)).group(1)
    gate = next((match for name, match in gates.items() if not name.startswith("gate_copy_") and flat(name) == original), None)
    if gate is None:
        sys.exit(f"netlist_reshape_copy: no gate for {copy.group(1)}")

    enable = gate.group(2).strip()
    cell = f" sky130_fd_sc_hd__nor2_1 reshaped_enable (.A({enable} ),\n    .B({enable} ),\n    .Y(reshaped_enable));\n"
    start, end = copy.span(2)
    text = netlist[:copy.start()] + cell + netlist[copy.start():start] + "reshaped_enable" + netlist[end:]
    text = text.replace("\n wire ", "\n wire reshaped_enable;\n wire ", 1)
    with open(out_path, "w") as file:
        file.write(text)
    print(f"{copy.group(1)}: GATE {copy.group(2).strip()} -> NOR of {enable} with itself")


if __name__ == "__main__":
    main()
