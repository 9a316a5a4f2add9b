#!/usr/bin/env python3
"""Draws a box round each cell that the ECO added, on a picture of an area of the DEF."""
import argparse
import re
import subprocess

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--cells", required=True, help="names of the new cells, one a line")
parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the cells' sizes")
parser.add_argument("--area", required=True, help="x0 y0 x1 y1 in um, as given to save_image")
parser.add_argument("--picture", required=True)
args = parser.parse_args()

sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            macro = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and macro:
            sizes[macro] = (float(found.group(1)), float(found.group(2)))

names = {line.strip() for line in open(args.cells) if line.strip()}
units = None
boxes = []
for line in open(args.def_file):
    found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
    if found:
        units = int(found.group(1))
    found = re.match(r"\s*- (\S+) (\S+) .*PLACED \( (\d+) (\d+) \) (\S+)", line)
    if found and found.group(1) in names:
        width, height = sizes[found.group(2)]
        if found.group(5) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(found.group(3)) / units, int(found.group(4)) / units
        boxes.append((x, y, x + width, y + height))
if len(boxes) != len(names):
    raise SystemExit(f"mark_eco_cells: {len(boxes)} of {len(names)} cells found in {args.def_file}")

x0, y0, x1, y1 = (float(value) for value in args.area.split())
width = int(subprocess.run(["magick", "identify", "-format", "%w", args.picture],
                           capture_output=True, text=True, check=True).stdout)
scale = width / (x1 - x0)
height = round((y1 - y0) * scale)
draw = []
for bx0, by0, bx1, by1 in boxes:
    left, right = (bx0 - x0) * scale, (bx1 - x0) * scale
    top, bottom = height - (by1 - y0) * scale, height - (by0 - y0) * scale
    draw.append(f"rectangle {left:.1f},{top:.1f} {right:.1f},{bottom:.1f}")
subprocess.run(["magick", args.picture, "-fill", "#ff00ff", "-stroke", "#ffffff", "-strokewidth", "1",
                "-draw", " ".join(draw), args.picture], check=True)
print(f"mark_eco_cells: {len(boxes)} cells marked")
