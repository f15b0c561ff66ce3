"""Rewrite the paths of a design description to start at a given folder."""

import json
import sys

source, prefix = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))


def moved(path):
    return f"{prefix}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
bench = design["bench"]
for key in ("files", "inc", "data"):
    bench[key] = [moved(path) for path in bench[key]]
for key in ("spec", "model"):
    design[key] = moved(design[key])
flow = design["flow"]
flow["config"] = moved(flow["config"])
flow["sdc"] = [moved(path) for path in flow["sdc"]]
json.dump(design, sys.stdout, indent=2)
print()
