#!/usr/bin/env python3
"""Copy of the core reset synchronizer whose bypass mux takes the raw reset outside test mode."""

import sys

SELECT = ".S  (test_mode),"
INVERTED = ".S  (!test_mode),"


def main():
    source_path, out_path = sys.argv[1:3]
    with open(source_path) as file:
        source = file.read()
    if source.count(SELECT) != 1:
        sys.exit(f"reset_bypass_inverted: {SELECT} occurs {source.count(SELECT)} times in {source_path}")
    with open(out_path, "w") as file:
        file.write(source.replace(SELECT, INVERTED))
    print(f"{source_path}: {SELECT} -> {INVERTED}")


if __name__ == "__main__":
    main()
