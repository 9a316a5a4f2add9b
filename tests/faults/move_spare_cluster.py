#!/usr/bin/env python3
# deliberate test bug: every cell of one spare cluster is moved by DX, DY um in a placed DEF,
# so the logic near its planned place is left out of reach.
import re
import sys
from pathlib import Path

if len(sys.argv) != 5:
    sys.exit("usage: move_spare_cluster.py DEF CLUSTER DX_UM DY_UM")
path = Path(sys.argv[1])
cluster = int(sys.argv[2])
text = path.read_text()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
dx = round(float(sys.argv[3]) * units)
dy = round(float(sys.argv[4]) * units)


def move(match):
    return f"{match.group(1)}( {int(match.group(2)) + dx} {int(match.group(3)) + dy} )"


pattern = rf"^(\s*-\s+spare_c{cluster:02d}_\S+\s+\S+.*?\+ (?:PLACED|FIXED) )\( (-?\d+) (-?\d+) \)"
moved, count = re.subn(pattern, move, text, flags=re.M)
if count == 0:
    sys.exit(f"{path}: no cell of spare cluster {cluster:02d}")
path.write_text(moved)
print(f"{path}: {count} cells of spare cluster {cluster:02d} moved by {sys.argv[3]}, {sys.argv[4]} um")
