#!/usr/bin/env python3
# design.json of a patched copy, with its RTL, bench and model paths taken from the copy.
# The bench's data stay the project's, since the bench opens them by relative path.
# usage: eco_design.py COPY_DIR OUT_JSON

import json
import sys

copy, out = sys.argv[1:]
with open(f"{copy}/design.json") as source:
    design = json.load(source)


def moved(path):
    return f"{copy}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["inc"] = [moved(path) for path in design["inc"]]
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(path) for path in bench["files"]]
bench["inc"] = [moved(path) for path in bench["inc"]]

with open(out, "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
