#!/usr/bin/env python3
"""Write a copy of a compact outline's placed DEF with u_start_phase_a turned to E, its data toward
the die edge, and west_data_h[0] moved to 300 um, below the west column's window.

usage: floorplan_turned.py SOURCE.def TARGET.def
"""
import re
import sys

source, target = sys.argv[1:]
text = open(source).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

text, turned = re.subn(r"(- u_start_phase_a\.u_macro \S+ \+ FIXED \( -?\d+ -?\d+ \) )W ;", r"\1E ;", text)
text, moved = re.subn(r"(- west_data_h\[0\] \+ NET [^;]*?\+ PLACED \( -?\d+ )-?\d+ \)",
                      rf"\g<1>{300 * units} )", text, count=1)
if turned != 1 or moved != 1:
    sys.exit(f"{source}: u_start_phase_a in W and a placed west_data_h[0] expected, found {turned} and {moved}")
open(target, "w").write(text)
