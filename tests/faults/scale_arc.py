#!/usr/bin/env python3
# deliberate test bug: the clock-to-output delays of one output pin in a committed Liberty
# model are scaled, as in a view left over from another layout.
import re
import sys
from pathlib import Path

path = Path(sys.argv[1] if len(sys.argv) > 1 else "views/itchen_frl_func48_fast.lib")
pin = sys.argv[2] if len(sys.argv) > 2 else "ring_out[0]"
factor = float(sys.argv[3]) if len(sys.argv) > 3 else 0.95

text = path.read_text()
start = text.find(f'pin("{pin}")')
if start < 0:
    sys.exit(f"{path}: no pin {pin}")
end = text.find("pin(", start + 1)
end = len(text) if end < 0 else end


def scale_table(match):
    numbers = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                     lambda number: f"{float(number.group()) * factor:.2f}", match.group(2))
    return match.group(1) + numbers


body, count = re.subn(r"(cell_(?:rise|fall)\([^)]*\)\s*\{\s*values\()([^;]*)", scale_table, text[start:end])
if count == 0:
    sys.exit(f"{path}: pin {pin} has no delay table")
path.write_text(text[:start] + body + text[end:])
print(f"{path}: {count} delay tables of {pin} scaled by {factor}")
