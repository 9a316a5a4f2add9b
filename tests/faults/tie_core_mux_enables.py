#!/usr/bin/env python3
# deliberate test bug: the core_slow enable pin of the core clock mux is tied to the core_fast
# enable net in the final netlist, so both clocks reach the core clock together.
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/itchen_frl/6_final.v")
text = netlist.read_text()

# The mux cell keeps its RTL name, while its nets are renamed by every layout.
match = re.search(r"AO222x\w+ \\u_clocks\.u_core_mux\.u_root \s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"{netlist}: no core clock mux cell")
pins = match.group(1)
fast_enable = re.search(r"\.A2\(([^()]*)\)", pins)
slow_enable = re.search(r"\.B2\(([^()]*)\)", pins)
if not fast_enable or not slow_enable:
    sys.exit(f"{netlist}: the core clock mux has no A2 or B2 connection")

tied = pins[:slow_enable.start(1)] + fast_enable.group(1) + pins[slow_enable.end(1):]
netlist.write_text(text[:match.start(1)] + tied + text[match.end(1):])
print(f"core clock mux B2 moved from {slow_enable.group(1)} to {fast_enable.group(1)}")
