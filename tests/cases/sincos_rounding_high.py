#!/usr/bin/env python3
"""Copy of the converter whose sine rounds with 1032 in place of 8, so that the largest sines
reach the saturation."""

import sys

ROUNDING = "sin_sum = 21'(sin_source) + 21'sd8;"
HIGH = "sin_sum = 21'(sin_source) + 21'sd1032;"


def main():
    source_path, out_path = sys.argv[1:3]
    with open(source_path) as file:
        source = file.read()
    if source.count(ROUNDING) != 1:
        sys.exit(f"sincos_rounding_high: {ROUNDING} occurs {source.count(ROUNDING)} times in {source_path}")
    with open(out_path, "w") as file:
        file.write(source.replace(ROUNDING, HIGH))
    print(f"{source_path}: {ROUNDING} -> {HIGH}")


if __name__ == "__main__":
    main()
