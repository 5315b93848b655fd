#!/usr/bin/env python3
"""Write the design description of the patched copy: design_json.py SRC_DIR > FILE.

The RTL, bench, vectors and model are read from the patched copy in SRC_DIR;
everything else stays where design.json has it.
"""
import json
import sys

source = sys.argv[1].rstrip("/")
design = json.load(open("design.json"))


def moved(path):
    return f"{source}/{path}"


design["files"] = [moved(path) for path in design["files"]]
design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
design["bench"]["data"] = [moved(path) for path in design["bench"]["data"]]
design["model"] = moved(design["model"])
extra = json.load(open(f"{source}/tb/bench.json")).get("plusargs")
if extra:
    design["bench"]["plusargs"] = extra
json.dump(design, sys.stdout, indent=2)
sys.stdout.write("\n")
