#!/usr/bin/env python3
# deliberate test bug: one ring node flop takes its scan input from the flop ahead of its
# neighbour in the final netlist, so that neighbour drops out of the chain and the chain
# is one flop short.
import re
import sys
from pathlib import Path

netlist = Path(sys.argv[1] if len(sys.argv) > 1 else "build/itchen_frl/6_final.v")
text = netlist.read_text()

# cell instances with their pin connections
cells = {}
for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*(\..*?)\);", text, re.M | re.S):
    master, name, pins = match.groups()
    connections = {}
    for pin in re.finditer(r"\.(\w+)\(\s*([^()\s]*)\s*\)", pins):
        connections[pin.group(1)] = (pin.group(2), match.start(3) + pin.start(2))
    cells[name] = (master, connections)

drivers = {}
for name, (master, connections) in cells.items():
    for pin in ("Y", "QN", "Q"):
        if pin in connections:
            drivers[connections[pin][0]] = name


def scan_flop_ahead(net):
    """The scan flop whose output reaches a net through buffers, or None."""
    while net in drivers:
        name = drivers[net]
        master, connections = cells[name]
        if master.startswith("SDF"):
            return name
        if not re.match(r"(BUF|HB)", master) or "A" not in connections:
            return None
        net = connections["A"][0]
    return None


# Flops are taken by their RTL names, in name order, since the chain order follows placement.
for name in sorted(n for n, (master, _) in cells.items() if master.startswith("SDF") and n.startswith("\\u_ring.")):
    neighbour = scan_flop_ahead(cells[name][1]["SI"][0])
    if neighbour is None:
        continue
    new_net = cells[neighbour][1]["SI"][0]
    if new_net.startswith("\\"):
        new_net += " "
    old_net, offset = cells[name][1]["SI"]
    netlist.write_text(text[:offset] + new_net + text[offset + len(old_net):])
    print(f"{name} SI moved from {old_net} to {new_net}, which skips {neighbour}")
    break
else:
    sys.exit(f"{netlist}: no ring node scan flop follows another scan flop")
