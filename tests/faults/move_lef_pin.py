#!/usr/bin/env python3
# deliberate test bug: one pin of a LEF is moved along its edge by a distance in um, so it no
# longer lies where release 1.2 put it.
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: move_lef_pin.py LEF PIN DISTANCE_UM")
lef = Path(sys.argv[1])
pin = sys.argv[2]
distance = float(sys.argv[3])
text = lef.read_text()

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not size or not block:
    sys.exit(f"{lef}: no SIZE or no pin {pin}")
width = float(size.group(1))


def move(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    # pins on the west and east edges move in y, the others in x
    if x0 <= 0.0005 or x1 >= width - 0.0005:
        y0, y1 = y0 + distance, y1 + distance
    else:
        x0, x1 = x0 + distance, x1 + distance
    return f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


moved, count = re.subn(r"(RECT\s+)([-\d. ]+?) ;", move, block.group(0))
if count == 0:
    sys.exit(f"{lef}: pin {pin} has no rectangle")
lef.write_text(text[:block.start()] + moved + text[block.end():])
print(f"{lef}: pin {pin} moved {distance:+g} um along its edge")
