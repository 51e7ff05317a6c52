#!/usr/bin/env python3
"""Writes a copy of one figure file of a layout with a fault that a report must catch, and prints
the figure files to give that report: the faulty copy in place of its original."""

import os
import re
import sys

# case: the figure file it alters, the lines it drops, and the change to the first line it edits
CASES = {
    "hold_unclassed": ("func_ss", None, (r"^hold \S+", "hold none")),
    "hold_empty_class": ("func_ss", r"^hold \S+ \S+ macro ", None),
    "hold_no_list": ("func_ss", r"^hold_cell_list ", None),
    "hold_negative": ("func_ff", None, (r"^(hold (\S+) \2 pin \S+) \S+$", r"\1 -0.0123")),
    "crossing_one_way": ("func_ff", r"^crossing clk_half clk_core ", None),
    "gray_missing_bit": ("func_ss", r"^gray u_rsp_fifo read 1 ", None),
    "gray_no_section": ("func_ff", r"^gray(_paths)? ", None),
    "gray_out_of_order": ("func_ss", None, (r"^(gray u_cmd_fifo write 0 \S+ \S+) (\S+)",
                                            lambda match: f"{match.group(1)} {float(match.group(2)) + 25.0:.4f}")),
}


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in CASES:
        sys.exit(f"usage: {sys.argv[0]} {'|'.join(CASES)} FOLDER FIGURE_FILE...")
    case, folder, paths = sys.argv[1], sys.argv[2], sys.argv[3:]
    which, dropped, edit = CASES[case]
    mode, corner = which.split("_")
    original = [path for path in paths if re.match(rf"figures_{mode}_{corner}\w*\.txt$", os.path.basename(path))]
    if len(original) != 1:
        sys.exit(f"{case}: no single {mode} figure file at {corner} among {' '.join(paths)}")
    lines = open(original[0]).read().splitlines()

    changed = 0
    kept = []
    for line in lines:
        if dropped and re.search(dropped, line):
            changed += 1
            continue
        if edit and not changed and re.search(edit[0], line):
            line = re.sub(edit[0], edit[1], line, count=1)
            changed += 1
        kept.append(line)
    if not changed:
        sys.exit(f"{case}: {original[0]} has no line to alter")

    os.makedirs(folder, exist_ok=True)
    faulty = os.path.join(folder, os.path.basename(original[0]))
    with open(faulty, "w") as out:
        out.write("\n".join(kept) + "\n")
    print(" ".join(faulty if path == original[0] else path for path in paths))


if __name__ == "__main__":
    main()
