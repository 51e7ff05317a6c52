"""Point the source, bench and data paths of a patched design file into its folder."""
import argparse
import json
import os
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design file to rewrite in place")
parser.add_argument("folder", help="folder that the paths will point into, from the repository")
args = parser.parse_args()

with open(args.design) as handle:
    design = json.load(handle)

root = os.path.dirname(args.design)
missing = []


def moved(paths):
    for path in paths:
        if not os.path.exists(os.path.join(root, path)):
            missing.append(path)
    return [os.path.join(args.folder, path) for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design.get("inc", []))
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = moved(bench.get(key, []))
if "model" in design:
    design["model"] = moved([design["model"]])[0]

if missing:
    sys.exit(f"{args.design}: not in the patched copy: {' '.join(missing)}")

with open(args.design, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
