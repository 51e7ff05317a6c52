#!/usr/bin/env python3
"""Copy of a netlist in which the buffer that drives one output port becomes an inverter."""

import re
import sys


def main():
    netlist_path, out_path, port = sys.argv[1:4]
    with open(netlist_path) as file:
        netlist = file.read()

    driver = re.compile(r"^ sky130_fd_sc_hd__(\w+?)_(\d+) (\S+)\s+\(\.A\(([^()]+)\),\s*\.X\(" + re.escape(port) + r"\)\);", re.M)
    found = list(driver.finditer(netlist))
    if len(found) != 1:
        sys.exit(f"netlist_invert_port: {len(found)} single-input drivers of {port}, expected 1")
    match = found[0]
    kind, size, name, source = match.groups()
    if not re.fullmatch(r"buf|clkbuf|dlygate4sd[123]|dlymetal6s[246]s", kind):
        sys.exit(f"netlist_invert_port: {port} is driven by {kind}_{size}, not by a buffer")

    inverter = f" sky130_fd_sc_hd__inv_1 {name} (.A({source}),\n    .Y({port}));"
    with open(out_path, "w") as file:
        file.write(netlist[:match.start()] + inverter + netlist[match.end():])
    print(f"{name}: sky130_fd_sc_hd__{kind}_{size} -> sky130_fd_sc_hd__inv_1, driving {port}")


if __name__ == "__main__":
    main()
