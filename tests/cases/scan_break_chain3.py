#!/usr/bin/env python3
"""Copy of a netlist in which the middle flop of scan chain 3 takes the scan input of the flop before it."""

import re
import sys

CHAIN = 3


def instance_span(netlist, name):
    for form in ("\\" + name + " ", name + " "):
        match = re.search(r"^\s*sky130_\w+\s+" + re.escape(form) + r"\s*\(", netlist, re.M)
        if match:
            return match.start(), netlist.index(");", match.end()) + 2
    sys.exit(f"scan_break_chain3: no instance {name}")


def scan_input(netlist, span):
    match = re.compile(r"\.SCD\((\\\S+ |[^\s)]+)\s*\)").search(netlist, *span)
    if not match:
        sys.exit("scan_break_chain3: no SCD connection")
    return match


def main():
    chains_path, netlist_path, out_path = sys.argv[1:4]
    with open(chains_path) as file:
        chains = {int(line.split()[1]): line.split()[3:] for line in file if line.startswith("chain ")}
    members = [member.replace("\\", "") for member in chains[CHAIN]]
    middle = len(members) // 2
    target, previous = members[middle], members[middle - 1]

    with open(netlist_path) as file:
        netlist = file.read()
    wanted = scan_input(netlist, instance_span(netlist, previous)).group(1)
    found = scan_input(netlist, instance_span(netlist, target))
    broken = netlist[:found.start(1)] + wanted + netlist[found.end(1):]
    with open(out_path, "w") as file:
        file.write(broken)
    print(f"chain {CHAIN} member {middle} {target}: SCD {found.group(1).strip()} -> {wanted.strip()}")


if __name__ == "__main__":
    main()
