#!/usr/bin/env python3
"""Writes the design JSON of the version 03 ECO from design.json.

The RTL, bench and model are the patched copies in the ECO's build folder, and the bench
runs take the version 03 test. With --check the file is compared with a fresh copy.
"""
import argparse
import json
import sys

SOURCE_DIR = "build/eco_version_03/src"

# The APPLY refusal test shares the shortest run of the version 02 list.
ECO_TESTS = {"held_slice": "apply_while_pending"}


def patched(path):
    if path.startswith(("rtl/", "tb/", "model/")):
        return f"{SOURCE_DIR}/{path}"
    return path


def eco(design):
    design["files"] = [patched(path) for path in design["files"]]
    design["model"] = patched(design["model"])
    bench = design["bench"]
    bench["files"] = [patched(path) for path in bench["files"]]
    bench["inc"] = [patched(path) for path in bench["inc"]]
    runs = bench["plusargs"]
    for test, added in ECO_TESTS.items():
        holders = [index for index, run in enumerate(runs)
                   if test in run.split()[0].removeprefix("+test=").split(",")]
        if len(holders) != 1:
            sys.exit(f"eco_design: {len(holders)} runs hold the {test} test, expected one")
        words = runs[holders[0]].split()
        words[0] += "," + added
        runs[holders[0]] = " ".join(words)
    return design


parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("--check", action="store_true")
args = parser.parse_args()

with open(args.source) as file:
    text = json.dumps(eco(json.load(file)), indent=2) + "\n"

if args.check:
    try:
        with open(args.target) as file:
            committed = file.read()
    except OSError as error:
        sys.exit(f"eco_design: {error}")
    if committed != text:
        sys.exit(f"eco_design: {args.target} differs from a fresh copy of {args.source}")
    print(f"eco_design: {args.target} is current")
else:
    with open(args.target, "w") as file:
        file.write(text)
    print(f"eco_design: wrote {args.target}")
