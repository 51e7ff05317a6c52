#!/usr/bin/env python3
"""Copy of an SRAM wrapper whose port 0 clock gate is always enabled."""

import sys

ENABLE = ".enable  (!csb || selected_last),"
ALWAYS = ".enable  (1'b1),"


def main():
    source_path, out_path = sys.argv[1:3]
    with open(source_path) as file:
        source = file.read()
    if source.count(ENABLE) != 1:
        sys.exit(f"sram_clock_ungated: {ENABLE} occurs {source.count(ENABLE)} times in {source_path}")
    with open(out_path, "w") as file:
        file.write(source.replace(ENABLE, ALWAYS))
    print(f"{source_path}: {ENABLE} -> {ALWAYS}")


if __name__ == "__main__":
    main()
