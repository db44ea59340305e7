#!/usr/bin/env python3
"""Flow slack against sign-off slack for the worst setup and hold paths of each mode and corner.

'endpoints' lists the sign-off's worst endpoints from its timing reports. 'table' reads the
slacks that scripts/flow_slack.tcl gives at them and at the flow's worst paths between
registers, in the flow's view and in the sign-off's (its Liberty and SPEF), and prints the
table with the range of the differences for setup and for hold."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = {"slow": "slow_1p08V_125C", "typical": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
MODES = ["func", "shift"]
KINDS = {"max": "setup", "min": "hold"}
PER_CASE = 3


def signoff_paths(timing, mode, corner, kind):
    report = Path(timing) / mode / CORNERS[corner] / f"{KINDS[kind]}.rpt"
    if not report.is_file():
        sys.exit(f"correlation: no report {report}")
    paths = []
    pin = None
    last = None
    for line in report.read_text().splitlines():
        found = re.match(r"\s+(?:\S+\s+){2,5}[\^v] (\S+) \(", line)
        if found:
            last = found.group(1)
        if line.strip().endswith("data arrival time") and pin is None:
            pin = last
        slack = re.match(r"\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if slack:
            if pin is None:
                sys.exit(f"correlation: a path in {report} has no endpoint pin")
            paths.append((float(slack.group(1)), pin))
            pin = None
    if not paths:
        sys.exit(f"correlation: no path in {report}")
    worst = {}
    for slack, pin in sorted(paths):
        worst.setdefault(pin, slack)
    return sorted((slack, pin) for pin, slack in worst.items())[:PER_CASE]


def endpoints(args):
    with open(args.output, "w") as output:
        for mode in MODES:
            for corner in CORNERS:
                for kind in KINDS:
                    for slack, pin in signoff_paths(args.timing, mode, corner, kind):
                        output.write(f"{mode}\t{corner}\t{kind}\t{pin}\n")


def slack_file(path):
    endpoints = {}
    worst = {}
    registers = {}
    between = {}
    for line in Path(path).read_text().splitlines():
        mode, corner, kind, what, name, slack = line.split("\t")
        if what == "worst":
            worst[mode, corner, kind] = (float(slack), name)
        elif what == "register":
            registers.setdefault((mode, corner, kind), []).append((name, float(slack)))
        elif what == "between":
            between[mode, corner, kind, name] = float(slack)
        else:
            endpoints[mode, corner, kind, name] = float(slack)
    return endpoints, worst, registers, between


def table(args):
    flow, flow_worst, registers = {}, {}, {}
    for path in args.flow:
        endpoints, worst, found, _ = slack_file(path)
        flow.update(endpoints)
        flow_worst.update(worst)
        registers.update(found)
    view = {}
    view_between = {}
    for path in args.signoff_view:
        endpoints, _, _, between = slack_file(path)
        view.update(endpoints)
        view_between.update(between)

    def at(table_, key, source):
        if key not in table_:
            sys.exit(f"correlation: {source} gave no slack for {key}")
        return table_[key]

    rows = []
    gaps = {}
    for mode in MODES:
        for corner in CORNERS:
            for kind in KINDS:
                if (mode, corner, kind) not in flow_worst:
                    sys.exit(f"correlation: the flow gave no {kind} slack for {mode} at {corner}")
                for slack, pin in signoff_paths(args.timing, mode, corner, kind):
                    key = (mode, corner, kind, pin)
                    flow_slack = at(flow, key, "the flow")
                    gap = flow_slack - slack
                    gaps.setdefault((kind, "report"), []).append((gap, mode, corner, pin))
                    rows.append((mode, corner, KINDS[kind], pin, slack, at(view, key, "the sign-off view"), flow_slack, gap))
                for pin, flow_slack in registers.get((mode, corner, kind), []):
                    key = (mode, corner, kind, pin)
                    view_slack = at(view_between, key, "the sign-off view")
                    gap = flow_slack - view_slack
                    gaps.setdefault((kind, "register"), []).append((gap, mode, corner, pin))
                    rows.append((mode, corner, KINDS[kind], "register: " + pin, None, view_slack, flow_slack, gap))
    width = max(len(row[3]) for row in rows)

    def number(value, size):
        return f"{value:+{size}.3f}" if value is not None else " " * size

    print(f"{'mode':6} {'corner':8} {'check':6} {'endpoint':{width}} {'report':>7} {'view':>7} {'flow':>7} {'flow-so':>8}")
    for mode, corner, check, pin, report, view_slack, flow_slack, gap in rows:
        print(f"{mode:6} {corner:8} {check:6} {pin:{width}} {number(report, 7)} {number(view_slack, 7)} "
              f"{number(flow_slack, 7)} {number(gap, 8)}")
    for (kind, source), entries in sorted(gaps.items()):
        low = min(entries)
        high = max(entries)
        what = "the sign-off's worst reported paths" if source == "report" else "the flow's worst paths between registers"
        print(f"{KINDS[kind]}, {what}: flow minus sign-off from {low[0]:+.3f} ({low[1]}, {low[2]}, {low[3]}) "
              f"to {high[0]:+.3f} ({high[1]}, {high[2]}, {high[3]})")


parser = argparse.ArgumentParser(description=__doc__)
commands = parser.add_subparsers(dest="command", required=True)
first = commands.add_parser("endpoints")
first.add_argument("timing", help="the sign-off's timing folder")
first.add_argument("--output", required=True)
second = commands.add_parser("table")
second.add_argument("timing", help="the sign-off's timing folder")
second.add_argument("--flow", nargs="+", required=True, help="the flow's slack files")
second.add_argument("--signoff-view", nargs="+", required=True, help="slack files of the sign-off's view")
arguments = parser.parse_args()
{"endpoints": endpoints, "table": table}[arguments.command](arguments)
