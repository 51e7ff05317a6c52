#!/usr/bin/env python3
"""Copy of a block LEF in which one pin carries another name."""

import re
import sys


def main():
    lef_path, out_path, old, new = sys.argv[1:5]
    with open(lef_path) as file:
        text = file.read()
    pattern = re.compile(r"^(\s*(?:PIN|END)\s+)" + re.escape(old) + r"\s*$", re.M)
    renamed, count = pattern.subn(lambda match: match.group(1) + new, text)
    if count != 2:
        sys.exit(f"lef_rename_pin: {count} PIN and END lines of {old}, expected 2")
    with open(out_path, "w") as file:
        file.write(renamed)
    print(f"pin {old} renamed {new}")


if __name__ == "__main__":
    main()
