#!/usr/bin/env python3
# deliberate test bug: rewires the scan flops of a placed DEF in one of three ways.
#   spare_in_chain     a spare flop is put into a chain between two logic flops
#   spare_on_scan_en   a spare flop takes scan_en on SE instead of its low tie
#   logic_flop_open    a logic flop is bypassed, so it is in no chain
import re
import sys
from pathlib import Path

FAULTS = ("spare_in_chain", "spare_on_scan_en", "logic_flop_open")
if len(sys.argv) != 3 or sys.argv[2] not in FAULTS:
    sys.exit(f"usage: rewire_scan_def.py DEF {'|'.join(FAULTS)}")
path = Path(sys.argv[1])
fault = sys.argv[2]
text = path.read_text()

nets_match = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS", text, re.M | re.S)
components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components, re.M))

# nets as name, connections; routing is not kept, so this suits a placed DEF only
nets = {}
order = []
for entry in nets_match.group(2).split(";"):
    match = re.match(r"\s*-\s+(\S+)(.*)", entry, re.S)
    if not match:
        continue
    name, rest = match.groups()
    head, _, options = rest.partition(" + ")
    nets[name] = {"connections": re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head), "options": options.strip()}
    order.append(name)
net_of = {connection: name for name, net in nets.items() for connection in net["connections"]}


def move(connection, net):
    nets[net_of[connection]]["connections"].remove(connection)
    nets[net]["connections"].append(connection)
    net_of[connection] = net


def new_net(name, connections):
    nets[name] = {"connections": [], "options": "USE SIGNAL"}
    order.append(name)
    for connection in connections:
        move(connection, name)


def logic_link():
    """A logic flop whose QN reaches the scan input of exactly one other flop directly."""
    for flop, master in sorted(masters.items()):
        if not master.startswith("SDF") or flop.startswith("spare_") or (flop, "SI") not in net_of:
            continue
        outgoing = nets.get(net_of.get((flop, "QN")), {"connections": []})["connections"]
        following = [inst for inst, pin in outgoing if pin == "SI" and masters.get(inst, "").startswith("SDF")]
        if len(following) == 1 and not following[0].startswith("spare_"):
            return flop, following[0]
    sys.exit(f"{path}: no logic scan flop drives the scan input of another")


spare = next((name for name in sorted(masters) if re.match(r"spare_c\d\d_SDFH_\d+$", name)), None)
if fault != "logic_flop_open" and spare is None:
    sys.exit(f"{path}: no spare flop")

if fault == "spare_in_chain":
    flop, _ = logic_link()
    move((spare, "SI"), net_of[(flop, "SI")])
    new_net("fault_spare_chain", [(flop, "SI")])
    if (spare, "QN") in net_of:
        move((spare, "QN"), "fault_spare_chain")
    else:
        nets["fault_spare_chain"]["connections"].append((spare, "QN"))
    print(f"{spare} now sits in the chain ahead of {flop}")
elif fault == "spare_on_scan_en":
    scan_en = net_of.get(("PIN", "scan_en"))
    if scan_en is None:
        sys.exit(f"{path}: no scan_en port net")
    move((spare, "SE"), scan_en)
    print(f"{spare} SE moved to {scan_en}")
else:
    flop, following = logic_link()
    move((following, "SI"), net_of[(flop, "SI")])
    new_net("fault_open_scan_input", [(flop, "SI")])
    print(f"{flop} bypassed, {following} takes its scan input")

body = "".join(f"    - {name} " + " ".join(f"( {inst} {pin} )" for inst, pin in nets[name]["connections"])
               + (f" + {nets[name]['options']}" if nets[name]["options"] else "") + " ;\n" for name in order)
path.write_text(text[:nets_match.start()] + f"NETS {len(order)} ;\n" + body + text[nets_match.end(2):])
