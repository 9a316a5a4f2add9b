#!/usr/bin/env python3
# deliberate test bug: DROPPED_LINES steps past FFFF to 0000,
# as if the saturation compare were left out.
import sys
from pathlib import Path

ring = Path(sys.argv[1] if len(sys.argv) > 1 else "rtl/itchen_ring.sv")
text = ring.read_text()
compare = "overflow_event && dropped_lines != 16'hFFFF"
if text.count(compare) != 1:
    sys.exit(f"{ring}: the saturation compare of dropped_lines is not there once")
ring.write_text(text.replace(compare, "overflow_event"))
print(f"{ring}: dropped_lines wraps at FFFF")
