import re
import sys


def strap_ends(def_path):
    text = open(def_path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nSPECIALNETS"):text.index("END SPECIALNETS")]
    ends = {}
    for block in re.split(r"\n\s*- ", section)[1:]:
        net = block.split()[0]
        for x0, y0, x1, y1 in re.findall(r"met5 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+) (\d+) \)", block):
            if y0 == y1:
                y = int(y0) / units
                ends.setdefault(net, []).append((int(x0) / units + 1.0, y))
                ends.setdefault(net, []).append((int(x1) / units - 1.0, y))
    return ends


def main(def_path):
    ends = strap_ends(def_path)
    if set(ends) != {"vccd1", "vssd1"}:
        sys.exit(f"met5 straps found on {sorted(ends)}, expected vccd1 and vssd1")
    print("# feed points at both ends of every met5 strap, written by scripts/power_sources.py")
    for net in ("vccd1", "vssd1"):
        points = ", ".join(f'["met5", {x:.2f}, {y:.2f}]' for x, y in sorted(ends[net]))
        print(f"sources.{net} = [{points}]")


if __name__ == "__main__":
    main(sys.argv[1])
