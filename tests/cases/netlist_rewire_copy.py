#!/usr/bin/env python3
"""Copy of a netlist in which one clock-gate copy takes its test enable from another gate's enable."""

import re
import sys


def main():
    netlist_path, out_path = sys.argv[1:3]
    with open(netlist_path) as file:
        netlist = file.read()

    copy = re.search(r"^ sky130_fd_sc_hd__sdlclkp_\d+ (gate_copy_\S+)\s+\([^;]*?\.SCE\(([^()]+)\)", netlist, re.M | re.S)
    other = re.search(r"^ sky130_fd_sc_hd__sdlclkp_\d+ \\u_rot_h\.u_icg\.u_cell\s+\([^;]*?\.GATE\(([^()]+)\)",
                      netlist, re.M | re.S)
    if not copy or not other:
        sys.exit("netlist_rewire_copy: no gate copy or no rotator gate in the netlist")
    start, end = copy.span(2)
    with open(out_path, "w") as file:
        file.write(netlist[:start] + other.group(1) + netlist[end:])
    print(f"{copy.group(1)}: SCE {copy.group(2)} -> {other.group(1)}")


if __name__ == "__main__":
    main()
