#!/usr/bin/env python3
"""Holds a built LEF's pins to the names, layers, sides and order along each edge of another
release's LEF, where the outline and the positions along the edges may differ."""

import argparse
import re
import sys
from pathlib import Path

EDGE_BAND = 0.5
SHOWN = 10
failures = []


def fail(text):
    failures.append(text)
    if len(failures) <= SHOWN:
        print(f"compare_lef_order: FAIL {text}")


def read_lef(path):
    """Outline and, for each signal pin, its layers, side and centre along that side."""
    path = Path(path)
    if not path.is_file():
        raise SystemExit(f"compare_lef_order: FAIL {path} is missing")
    text = path.read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        raise SystemExit(f"compare_lef_order: FAIL {path} has no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if not shapes:
            fail(f"pin {name} in {path.name} has no shape")
            continue
        layers = sorted({layer for layer, *_ in shapes})
        x0 = min(float(s[1]) for s in shapes)
        y0 = min(float(s[2]) for s in shapes)
        x1 = max(float(s[3]) for s in shapes)
        y1 = max(float(s[4]) for s in shapes)
        sides = [side for side, near in (("west", x0 < EDGE_BAND), ("east", x1 > width - EDGE_BAND),
                                         ("south", y0 < EDGE_BAND), ("north", y1 > height - EDGE_BAND)) if near]
        side = sides[0] if len(sides) == 1 else None
        if side is None:
            fail(f"pin {name} in {path.name} lies on {sides or 'no edge'}")
        along = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
        pins[name] = {"layers": layers, "side": side, "along": along}
    if not pins:
        raise SystemExit(f"compare_lef_order: FAIL {path} has no signal pins")
    return (width, height), pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("built")
    parser.add_argument("--reference", required=True)
    args = parser.parse_args()

    built_size, built = read_lef(args.built)
    reference_size, reference = read_lef(args.reference)
    print(f"compare_lef_order: {args.built} ({built_size[0]} x {built_size[1]} um, {len(built)} pins) "
          f"against {args.reference} ({reference_size[0]} x {reference_size[1]} um, {len(reference)} pins)")

    for name in sorted(set(reference) - set(built)):
        fail(f"pin {name} is missing")
    for name in sorted(set(built) - set(reference)):
        fail(f"pin {name} is not in the reference")
    common = sorted(set(built) & set(reference))
    for name in common:
        if built[name]["layers"] != reference[name]["layers"]:
            fail(f"pin {name} on {built[name]['layers']}, the reference has {reference[name]['layers']}")
        if built[name]["side"] != reference[name]["side"]:
            fail(f"pin {name} on the {built[name]['side']} edge, the reference has the {reference[name]['side']}")

    # order along each edge: the pins of that edge in both, sorted by their centres
    for side in ("west", "east", "south", "north"):
        names = [n for n in common if built[n]["side"] == side and reference[n]["side"] == side]
        before = sorted(names, key=lambda n: (reference[n]["along"], n))
        after = sorted(names, key=lambda n: (built[n]["along"], n))
        if before != after:
            index = next(i for i, (a, b) in enumerate(zip(before, after)) if a != b)
            fail(f"{side} edge out of order at position {index}: {after[index]} where the reference has "
                 f"{before[index]}")
        ties = [(a, b) for a, b in zip(after, after[1:]) if abs(built[a]["along"] - built[b]["along"]) < 1e-6]
        for a, b in ties:
            fail(f"pins {a} and {b} share a place on the {side} edge")
        print(f"compare_lef_order: {side} edge, {len(names)} pins")

    if failures:
        print(f"compare_lef_order: {len(failures)} failures, at most {SHOWN} shown")
        return 1
    print("compare_lef_order: names, layers, sides and order match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
