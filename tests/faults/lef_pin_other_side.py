#!/usr/bin/env python3
# deliberate test bug: one pin of a built LEF is mirrored to the opposite edge of the outline,
# keeping its place along the edge, so its side no longer matches the reference.
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: lef_pin_other_side.py LEF PIN")
lef = Path(sys.argv[1])
pin = sys.argv[2]
text = lef.read_text()

size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", text, re.M)
block = re.search(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", text, re.M | re.S)
if not size or not block:
    sys.exit(f"{lef}: no SIZE or no pin {pin}")
width, height = float(size.group(1)), float(size.group(2))


def mirror(match):
    x0, y0, x1, y1 = (float(value) for value in match.group(2).split())
    # west and east pins cross in x, south and north pins in y
    if x0 <= 0.0005 or x1 >= width - 0.0005:
        x0, x1 = width - x1, width - x0
    else:
        y0, y1 = height - y1, height - y0
    return f"{match.group(1)}{x0:.3f} {y0:.3f} {x1:.3f} {y1:.3f} ;"


moved, count = re.subn(r"(RECT\s+)([-\d. ]+?) ;", mirror, block.group(0))
if count == 0:
    sys.exit(f"{lef}: pin {pin} has no rectangle")
lef.write_text(text[:block.start()] + moved + text[block.end():])
print(f"{lef}: pin {pin} moved to the opposite edge")
