#!/usr/bin/env python3
# deliberate test bug: one input of a spare cell is taken off its net in a routed DEF, as if
# an ECO had cut it from its tie net and never connected it.
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: float_spare_input.py DEF INSTANCE PIN")
path = Path(sys.argv[1])
instance, pin = sys.argv[2], sys.argv[3]
text = path.read_text()
floated, count = re.subn(rf"\( {re.escape(instance)} {re.escape(pin)} \) ?", "", text)
if count != 1:
    sys.exit(f"{path}: {count} connections of {instance}/{pin}, expected one")
path.write_text(floated)
print(f"{path}: {instance}/{pin} taken off its net")
