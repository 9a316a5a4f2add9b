#!/usr/bin/env python3
# deliberate test bug: a clearing write of DROPPED_LINES loses an event of the same cycle,
# where the specification counts it after the clear.
import sys
from pathlib import Path

ring = Path(sys.argv[1] if len(sys.argv) > 1 else "rtl/itchen_ring.sv")
text = ring.read_text()
clear = "dropped_lines <= 16'(overflow_event);"
if text.count(clear) != 1:
    sys.exit(f"{ring}: the clear of dropped_lines is not there once")
ring.write_text(text.replace(clear, "dropped_lines <= '0;"))
print(f"{ring}: a clear of dropped_lines drops the event of its cycle")
