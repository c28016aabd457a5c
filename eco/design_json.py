#!/usr/bin/env python3
"""Write design.json for the patched copy, with its sources under that copy."""
import json
import sys

source, out = sys.argv[1], sys.argv[2]
design = json.load(open("design.json"))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["inc"] = [moved(path) for path in design["bench"]["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
for macro in design["macros"]:
    macro["model"] = moved(macro["model"])
with open(out, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
