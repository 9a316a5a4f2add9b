#!/usr/bin/env python3
"""Writes the compact derivative's place_pin commands from release 2.1's LEF and its settings.

Each pin keeps its name, layer, size and side, and moves along its edge with its group by a
whole number of tracks, so the order along every edge and the spacing inside a group stay as
in 2.1. With --check, the committed file must equal what the generator writes.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_settings  # noqa: E402

TRACK = 0.048          # M4 rows and M5 columns, the pins' layers
EDGE_BAND = 0.5        # a pin this near an edge of the die lies on it


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        sys.exit(f"compact_pins: no SIZE in {path}")
    pins = []
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            continue
        shapes = re.findall(r"LAYER (\S+) ;\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(shapes) != 1:
            sys.exit(f"compact_pins: {name} has {len(shapes)} shapes, one expected")
        layer, *box = shapes[0]
        pins.append((name, layer, tuple(float(v) for v in box)))
    if not pins:
        sys.exit(f"compact_pins: no signal pins in {path}")
    return float(size.group(1)), float(size.group(2)), pins


def side_of(box, width, height):
    x0, y0, x1, y1 = box
    sides = [side for side, near in (("west", x0 < EDGE_BAND), ("east", x1 > width - EDGE_BAND),
                                     ("south", y0 < EDGE_BAND), ("north", y1 > height - EDGE_BAND)) if near]
    if len(sides) != 1:
        sys.exit(f"compact_pins: a pin at {box} lies on {sides or 'no edge'}")
    return sides[0]


def whole_tracks(value, what):
    tracks = value / TRACK
    if abs(tracks - round(tracks)) > 1e-6:
        sys.exit(f"compact_pins: {what} of {value} um is not a whole number of {TRACK} um tracks")
    return round(tracks) * TRACK


def generate(settings, reference):
    width, height, pins = read_lef(reference)
    new_width = settings["core_width"] + 2 * settings["margin"]
    new_height = settings["core_height"] + 2 * settings["margin"]
    grow_x = whole_tracks(round(new_width - width, 6), "the change of die width")
    grow_y = round(new_height - height, 6)
    west = whole_tracks(settings["pin_shift_west"], "pin_shift_west")
    north = whole_tracks(settings["pin_shift_north"], "pin_shift_north")
    south = whole_tracks(settings["pin_shift_south"], "pin_shift_south")
    lanes = [whole_tracks(v, "pin_shift_lanes") for v in settings["pin_shift_lanes"]]

    # A PHY pin that belongs to no lane moves with the lane whose first pin lies at or below it.
    lane_start = {}
    for name, _, box in pins:
        match = re.match(r"phy_lane(\d+)_", name)
        if match:
            lane = int(match.group(1))
            lane_start[lane] = min(lane_start.get(lane, box[1]), box[1])
    if sorted(lane_start) != list(range(len(lanes))):
        sys.exit(f"compact_pins: the LEF has lanes {sorted(lane_start)}, the settings {len(lanes)} shifts")

    placed = []
    for name, layer, (x0, y0, x1, y1) in pins:
        side = side_of((x0, y0, x1, y1), width, height)
        cx, cy = (x0 + x1) / 2, (y0 + y1) / 2
        if side == "west":
            cy += west
        elif side == "east":
            cx += grow_x
            match = re.match(r"phy_lane(\d+)_", name)
            if match:
                lane = int(match.group(1))
            else:
                below = [lane for lane, start in lane_start.items() if start <= y0]
                lane = max(below, key=lambda l: lane_start[l]) if below else 0
            cy += lanes[lane]
        else:
            # The ends of an edge keep their distance from the corners; the middle moves.
            if cx < width / 4:
                shift = 0.0
            elif cx > 3 * width / 4:
                shift = grow_x
            else:
                shift = north if side == "north" else south
            cx += shift
            if side == "north":
                cy += grow_y
        placed.append((name, layer, side, cx, cy, x1 - x0, y1 - y0))
        if not (0 <= cx <= new_width and -0.25 <= cy <= new_height + 0.25):
            sys.exit(f"compact_pins: {name} would lie outside the die at {cx:.4f} {cy:.4f}")

    # the order along each edge stays that of the reference
    along = {}
    for name, _, (x0, y0, x1, y1) in pins:
        side = side_of((x0, y0, x1, y1), width, height)
        along[name] = (y0 + y1) / 2 if side in ("west", "east") else (x0 + x1) / 2
    for side in ("west", "east", "south", "north"):
        edge = [p for p in placed if p[2] == side]
        before = [p[0] for p in sorted(edge, key=lambda p: (along[p[0]], p[0]))]
        after = [p[0] for p in sorted(edge, key=lambda p: (p[4] if side in ("west", "east") else p[3], p[0]))]
        if before != after:
            sys.exit(f"compact_pins: the {side} edge's order would change")

    lines = [
        "# Generated by scripts/compact_pins.py from release 2.1's hand-off LEF and",
        "# flow/layouts/compact.tcl; do not edit. Every signal pin keeps its name, layer, size,",
        "# side and order along its edge, and moves with its group by whole tracks.",
    ]
    for name, layer, side, cx, cy, w, h in sorted(placed, key=lambda p: p[0]):
        lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} "
                     f"-location {{{cx:.4f} {cy:.4f}}} -pin_size {{{w:.4f} {h:.4f}}}")
    return "\n".join(lines) + "\n", len(placed)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", default="flow/layouts/compact.tcl", help="the layout's settings")
    parser.add_argument("--check", action="store_true", help="compare with the committed file instead")
    args = parser.parse_args()

    settings = layout_settings.read(args.layout)
    root = layout_settings.ROOT
    text, count = generate(settings, root / settings["pins_reference"])
    target = root / "flow" / settings["pins_script"]
    if args.check:
        if not target.exists() or target.read_text() != text:
            print(f"compact_pins: FAIL {target.relative_to(root)} is not what the generator writes; run make compact-pins")
            return 1
        print(f"compact_pins: {target.relative_to(root)} is current, {count} pins")
        return 0
    target.write_text(text)
    print(f"compact_pins: wrote {count} pins to {target.relative_to(root)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
