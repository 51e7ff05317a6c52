#!/usr/bin/env python3
"""Copy of an SRAM wrapper whose selected_last takes csb in place of !csb."""

import sys

SELECTED = "selected_last <= !csb;"
INVERTED = "selected_last <= csb;"


def main():
    source_path, out_path = sys.argv[1:3]
    with open(source_path) as file:
        source = file.read()
    if source.count(SELECTED) != 1:
        sys.exit(f"sram_clock_inverted: {SELECTED} occurs {source.count(SELECTED)} times in {source_path}")
    with open(out_path, "w") as file:
        file.write(source.replace(SELECTED, INVERTED))
    print(f"{source_path}: {SELECTED} -> {INVERTED}")


if __name__ == "__main__":
    main()
