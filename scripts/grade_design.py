#!/usr/bin/env python3
"""Write the design description of a speed grade: a release's description with the core clock's period."""

import argparse
import json

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="design description of the release")
parser.add_argument("--clock", default="clk")
parser.add_argument("--period", type=float, required=True, help="period in ns")
parser.add_argument("--output", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
clocks = [clock for clock in design["clocks"] if clock["port"] == args.clock]
if len(clocks) != 1:
    raise SystemExit(f"grade_design: {args.design} has no single clock {args.clock}")
clocks[0]["period_ns"] = args.period
clocks[0]["target_ns"] = args.period

with open(args.output, "w") as output:
    json.dump(design, output, indent=2)
    output.write("\n")
