#!/usr/bin/env python3
"""Shift lengths of the scan chains, as plusargs for the scan testbench."""

import argparse
import re
import sys

CHAINS = 8
LOCKUP = re.compile(r"scan_lockup_\d+_\d+$")
INSTANCE = re.compile(r"^\s*(?:sky130_\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", re.M)


def fail(message):
    print(f"scan_shift: {message}", file=sys.stderr)
    sys.exit(1)


def read_chains(path):
    chains = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) < 4 or fields[0] != "chain" or not fields[1].isdigit() or not fields[2].isdigit():
                fail(f"{path}:{number}: not a chain line")
            chain, count, members = int(fields[1]), int(fields[2]), fields[3:]
            if count != len(members):
                fail(f"{path}:{number}: chain {chain} gives {count} members and lists {len(members)}")
            if chain in chains:
                fail(f"{path}:{number}: chain {chain} listed twice")
            # the list keeps the flow's Tcl quoting of brackets
            chains[chain] = [member.replace("\\", "") for member in members]
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("chains", help="scan_chains.txt written by the stitch step")
    parser.add_argument("--netlist", help="netlist whose instances must include every member")
    arguments = parser.parse_args()
    chains = read_chains(arguments.chains)

    if arguments.netlist:
        with open(arguments.netlist) as file:
            instances = {name.lstrip("\\") for name in INSTANCE.findall(file.read())}
        for chain, members in sorted(chains.items()):
            missing = [member for member in members if member not in instances]
            if missing:
                fail(f"chain {chain}: {len(missing)} members not in {arguments.netlist}, first {missing[0]}")

    # a lockup latch passes its value within the cycle, so only flops count
    plusargs = []
    for chain, members in sorted(chains.items()):
        latches = sum(1 for member in members if LOCKUP.match(member))
        flops = len(members) - latches
        if flops < 1:
            fail(f"chain {chain} holds no flop")
        print(f"chain {chain}: {len(members)} members, {latches} lockup latches, {flops} flops", file=sys.stderr)
        plusargs.append(f"+chain{chain}_length={flops}")
    print(" ".join(plusargs))


if __name__ == "__main__":
    main()
