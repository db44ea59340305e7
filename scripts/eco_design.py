#!/usr/bin/env python3
"""Write the design description of a patched copy of the tree."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design description of the tree")
parser.add_argument("copy", help="folder of the patched copy, from the project's root")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
prefix = args.copy.rstrip("/") + "/"


def moved(paths):
    return [prefix + path for path in paths]


design["files"] = moved(design["files"])
design["inc"] = moved(design["inc"] or [])
bench = design["bench"]
bench["files"] = moved(bench["files"])
bench["inc"] = moved(bench["inc"] or [])
bench["data"] = moved(bench["data"])

# the bench reads its case files from the folder that +cases names
cases = prefix + "tests/cases/bench"
bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
design["model"] = prefix + design["model"]

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
