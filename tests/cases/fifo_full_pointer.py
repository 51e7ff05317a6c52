#!/usr/bin/env python3
"""Copy of the clock-domain FIFO with one bit of the read pointer seen by the write side inverted,
in the command FIFO (WIDTH 47) or the response FIFO (WIDTH 33) alone."""

import sys

KINDS = {
    # the command FIFO's read_pointer_stage3[0] inverted on its way to stage 4
    "command_stage3": (
        "read_pointer_stage4 <= read_pointer_stage3;",
        "read_pointer_stage4 <= WIDTH == 47 ? {read_pointer_stage3[2:1], ~read_pointer_stage3[0]}"
        " : read_pointer_stage3;",
    ),
    # the response FIFO's read pointer bit 1 inverted into its synchronizer
    "response_sync": (
        ".d      (read_pointer_gray),",
        ".d      (WIDTH == 33 ? {read_pointer_gray[2], ~read_pointer_gray[1], read_pointer_gray[0]}"
        " : read_pointer_gray),",
    ),
}


def main():
    kind, source_path, out_path = sys.argv[1:4]
    original, changed = KINDS[kind]
    with open(source_path) as file:
        source = file.read()
    if source.count(original) != 1:
        sys.exit(f"fifo_full_pointer: {original} occurs {source.count(original)} times in {source_path}")
    with open(out_path, "w") as file:
        file.write(source.replace(original, changed))
    print(f"{source_path}: {original} -> {changed}")


if __name__ == "__main__":
    main()
