#!/usr/bin/env python3
"""Writes the 1.25 GHz grade's design JSON from design.json.

The grade's runs are those of design.json. Only the core clocks change, to
0.7993 ns and its double, and the capacity run clocks the PHY at about 1.4 ns.
With --check the file is compared with a fresh copy instead of written.
"""
import argparse
import json
import sys

CORE_CLOCKS = {"core_fast_clk": (0.7993, 0.8), "core_slow_clk": (1.5986, 1.6)}
CAPACITY_TEST = "capacity"

# The capacity run times its window between restarts, which fall on PHY edges. A PHY of
# 7/4 core periods (1.398775 ns, the grade's 1.4 ns within 0.1%) puts both clocks on one
# grid, so the window holds whole cycles of each and the count has no phase error.
CAPACITY_PHY = f"+capacity_phy_ns={1.75 * CORE_CLOCKS['core_fast_clk'][0]:.6f}"


def grade(design):
    clocks = {clock["port"]: clock for clock in design["clocks"]}
    for port, (period, target) in CORE_CLOCKS.items():
        if port not in clocks:
            sys.exit(f"grade_design: clock {port} is not in the design JSON")
        clocks[port]["period_ns"] = period
        clocks[port]["target_ns"] = target

    runs = design["bench"]["plusargs"]
    capacity = [index for index, run in enumerate(runs)
                if CAPACITY_TEST in run.split()[0].removeprefix("+test=").split(",")]
    if len(capacity) != 1:
        sys.exit(f"grade_design: {len(capacity)} runs hold the {CAPACITY_TEST} test, expected one")
    runs[capacity[0]] += " " + CAPACITY_PHY
    return design


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

with open(args.source) as file:
    text = json.dumps(grade(json.load(file)), indent=2) + "\n"

if args.check:
    try:
        with open(args.target) as file:
            committed = file.read()
    except OSError as error:
        sys.exit(f"grade_design: {error}")
    if committed != text:
        sys.exit(f"grade_design: {args.target} differs from a fresh copy of {args.source}; run make {args.target}")
    print(f"grade_design: {args.target} is current")
else:
    with open(args.target, "w") as file:
        file.write(text)
    print(f"grade_design: wrote {args.target}")
