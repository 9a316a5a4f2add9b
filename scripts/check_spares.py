#!/usr/bin/env python3
"""Spare-cell clusters of a placed DEF: counts, ties, reach and share of the logic."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = [
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
    PLATFORM / "lef" / "fakeregfile_64x64.lef",
]

# cluster grid of the layout's settings (LAYOUT_SETTINGS, else the block's), index =
# column * rows + row; the reach is measured from the clusters' real centres
sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_settings  # noqa: E402

_GRID = layout_settings.read()
COLUMNS_X = tuple(_GRID["spare_columns"])
ROWS_Y = tuple(_GRID["spare_rows"])
CLUSTERS = len(COLUMNS_X) * len(ROWS_Y)

# cells of one cluster, by the kind in the instance name
CLUSTER_CELLS = {
    "INV": ("INVx2_ASAP7_75t_L", 3),
    "BUF": ("BUFx2_ASAP7_75t_L", 2),
    "NAND2": ("NAND2xp5_ASAP7_75t_L", 3),
    "NOR2": ("NOR2xp33_ASAP7_75t_L", 3),
    "AND2": ("AND2x2_ASAP7_75t_L", 2),
    "OR2": ("OR2x2_ASAP7_75t_L", 2),
    "AOI22": ("AOI22xp5_ASAP7_75t_L", 2),
    "OAI22": ("OAI22xp5_ASAP7_75t_L", 2),
    "XOR2": ("XOR2xp5_ASAP7_75t_L", 1),
    "TIEHI": ("TIEHIx1_ASAP7_75t_L", 1),
    "TIELO": ("TIELOx1_ASAP7_75t_L", 1),
    "SDFH": ("SDFHx1_ASAP7_75t_L", 2),
}
FLOP_PINS = {"CLK", "D", "SI", "SE"}

MAX_DISTANCE = 30.0
SHARE_RANGE = (0.008, 0.015)
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP", "FILL", "fakeregfile_")
SPARE_NAME = re.compile(r"spare_c(\d\d)_([A-Z0-9]+)_(\d+)$")

SHOWN_PER_KIND = 10
failures = []


def fail(text, kind=None):
    failures.append(kind or text)
    if failures.count(kind or text) <= SHOWN_PER_KIND:
        print(f"check_spares: FAIL {text}")


def read_lef(paths):
    """Size and signal pin directions of every cell."""
    cells = {}
    cell = None
    pin = None
    for path in paths:
        if not Path(path).is_file():
            fail(f"cell LEF {path} is missing")
            continue
        for line in Path(path).read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) == 2:
                cell = cells.setdefault(words[1], {"size": None, "inputs": set(), "outputs": set()})
                pin = None
            elif cell is None:
                continue
            elif words[0] == "SIZE" and len(words) == 4:
                cell["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = words[1]
            elif words[0] == "DIRECTION" and pin:
                if words[1] == "INPUT":
                    cell["inputs"].add(pin)
                elif words[1] in ("OUTPUT", "INOUT"):
                    cell["outputs"].add(pin)
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                cell["inputs"].discard(pin)
                cell["outputs"].discard(pin)
    return cells


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
        return ""
    return match.group(1)


def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path} gives no UNITS")
        return {}, {}, (0.0, 0.0)
    units = float(units.group(1))

    # The grid is given from the core's lower left corner, the first row's origin.
    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) ", text, re.M)
    if rows:
        origin = (min(float(x) for x, _ in rows) / units, min(float(y) for _, y in rows) / units)
    else:
        fail(f"{path} has no rows to place the cluster grid")
        origin = (0.0, 0.0)

    components = {}
    for entry in section(text, "COMPONENTS", path).split(";"):
        if not entry.strip():
            continue
        match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            fail(f"cannot parse component '{entry.strip()[:80]}'")
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", rest)
        components[name.replace("\\", "")] = {
            "master": master,
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    # Only the connections ahead of the first option of a net are pins; the
    # routing after them holds points in the same brackets.
    nets = {}
    for entry in section(text, "NETS", path).split(";"):
        if not entry.strip():
            continue
        head = re.split(r"\s\+\s", entry, 1)[0]
        match = re.match(r"\s*-\s+(\S+)(.*)", head, re.S)
        if not match:
            fail(f"cannot parse net '{entry.strip()[:80]}'")
            continue
        name, connections = match.groups()
        nets[name.replace("\\", "")] = [(inst.replace("\\", ""), pin)
                                        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections)]
    return components, nets, origin


def centre(component, cells):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"] + width / 2, component["y"] + height / 2


def check_cluster_cells(spares, cells):
    """Every cluster holds the table's cells under their names and masters."""
    found = {}
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            fail(f"spare {name} does not follow spare_cCC_KIND_N")
            continue
        cluster, kind, index = int(match.group(1)), match.group(2), int(match.group(3))
        if cluster >= CLUSTERS or kind not in CLUSTER_CELLS:
            fail(f"spare {name} names no cluster or cell of the table")
            continue
        master, count = CLUSTER_CELLS[kind]
        if component["master"] != master:
            fail(f"spare {name} is a {component['master']}, the table has {master}")
        if index >= count:
            fail(f"spare {name} is beyond the table's {count} {kind}")
        found.setdefault((cluster, kind), []).append(name)
    for cluster in range(CLUSTERS):
        for kind, (master, count) in CLUSTER_CELLS.items():
            have = len(found.get((cluster, kind), []))
            if have < count:
                fail(f"cluster {cluster:02d} lacks {count - have} of {count} {master}")


def check_ties(spares, nets, cells, used):
    """Spare inputs on the cluster's tie nets, the flops on its low net, outputs free.

    A spare that an ECO has taken into the logic has every input on a logic net and
    drives a load instead."""
    net_of = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst in spares:
                net_of[(inst, pin)] = net

    for name, component in sorted(spares.items()):
        match = SPARE_NAME.match(name)
        cell = cells.get(component["master"])
        if not match or cell is None:
            continue
        cluster = match.group(1)
        low, high = f"spare_c{cluster}_lo", f"spare_c{cluster}_hi"
        is_flop = match.group(2) == "SDFH"
        if name in used:
            for pin in sorted(cell["inputs"]):
                net = net_of.get((name, pin))
                if net is None or net.startswith("spare_"):
                    fail(f"used spare {name} {pin} is on {net or 'no net'}, not on a logic net", "used input")
            loads = [f"{inst}/{other}" for pin in sorted(cell["outputs"]) if net_of.get((name, pin))
                     for inst, other in nets[net_of[(name, pin)]] if (inst, other) != (name, pin)]
            if not loads:
                fail(f"used spare {name} drives nothing", "used output")
            continue
        for pin in sorted(cell["inputs"]):
            net = net_of.get((name, pin))
            if is_flop and pin in FLOP_PINS:
                if net != low:
                    fail(f"spare flop {name} {pin} is on {net or 'no net'}, not {low}", "flop pin")
            elif net not in (low, high):
                fail(f"spare {name} {pin} is on {net or 'no net'}, not {low} or {high}", "input")
        for pin in sorted(cell["outputs"]):
            net = net_of.get((name, pin))
            if net is None:
                continue
            if (match.group(2), pin) in (("TIELO", "L"), ("TIEHI", "H")):
                expected = low if pin == "L" else high
                if net != expected:
                    fail(f"spare {name} {pin} drives {net}, not {expected}", "tie")
                continue
            others = [f"{inst}/{other}" for inst, other in nets[net] if (inst, other) != (name, pin)]
            if others:
                fail(f"spare {name} {pin} drives {net} ({len(others)} loads, such as {others[0]})", "output")

    # The tie nets reach nothing but their own cluster's spares.
    for cluster in range(CLUSTERS):
        for net in (f"spare_c{cluster:02d}_lo", f"spare_c{cluster:02d}_hi"):
            if net not in nets:
                fail(f"no net {net}")
                continue
            strangers = [f"{inst}/{pin}" for inst, pin in nets[net]
                         if not inst.startswith(f"spare_c{cluster:02d}_")]
            if strangers:
                fail(f"{net} reaches {len(strangers)} pins outside its cluster, such as {strangers[0]}", "stranger")


def count_netlist_flops(path):
    """Spare flops of a Verilog netlist, each with CLK, D, SI and SE on its cluster's low tie."""
    if not Path(path).is_file():
        print(f"check_spares: FAIL, {path} is missing")
        return 1
    text = Path(path).read_text()
    flops = 0
    spares = 0
    for match in re.finditer(r"^\s*(SDF\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        flops += 1
        name = match.group(2).lstrip("\\")
        spare = re.match(r"spare_c(\d\d)_SDFH_\d+$", name)
        if not spare:
            continue
        spares += 1
        pins = dict(re.findall(r"\.(\w+)\(\s*([^()\s]*)\s*\)", match.group(3)))
        low = f"spare_c{spare.group(1)}_lo"
        for pin in sorted(FLOP_PINS):
            if pins.get(pin) != low:
                fail(f"spare flop {name} has {pin} on {pins.get(pin) or 'no net'}, not {low}", "flop pin")
    if flops == 0:
        fail(f"{path} holds no scan flop")
    print(f"check_spares: {spares} spare flops outside the chains, of {flops} scan flops in {path}")
    if failures:
        print(f"check_spares: FAIL, {len(failures)} failures")
        return 1
    print("check_spares: PASS")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", nargs="?")
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in LEF_FILES])
    parser.add_argument("--flops", metavar="NETLIST", help="count the spare flops of a netlist instead")
    parser.add_argument("--used", metavar="CHANGES",
                        help="an ECO's change table, whose 'connect' lines name the spares taken into the logic")
    arguments = parser.parse_args()

    if arguments.flops:
        return count_netlist_flops(arguments.flops)
    if not arguments.def_file:
        parser.error("a DEF or --flops NETLIST is needed")
    if not Path(arguments.def_file).is_file():
        print(f"check_spares: FAIL, {arguments.def_file} is missing")
        return 1
    cells = read_lef(arguments.lef)
    components, nets, origin = read_def(arguments.def_file)
    if not components:
        fail(f"{arguments.def_file} has no components")

    unknown = sorted({c["master"] for c in components.values()
                      if c["master"] not in cells or cells[c["master"]]["size"] is None})
    if unknown:
        fail(f"{len(unknown)} masters have no LEF size, such as {unknown[0]}")
    unplaced = sorted(name for name, c in components.items() if c["x"] is None)
    if unplaced:
        fail(f"{len(unplaced)} components are not placed, such as {unplaced[0]}")
    if unknown or unplaced:
        print(f"check_spares: FAIL, {len(failures)} failures")
        return 1

    spares = {name: c for name, c in components.items() if name.startswith("spare_")}
    logic = {name: c for name, c in components.items()
             if name not in spares and not c["master"].startswith(NOT_LOGIC)}

    # counts by cell
    print(f"check_spares: {arguments.def_file}")
    by_master = {}
    for component in spares.values():
        by_master[component["master"]] = by_master.get(component["master"], 0) + 1
    for kind, (master, count) in CLUSTER_CELLS.items():
        print(f"check_spares: {master:24} {by_master.pop(master, 0):4d} (table {count * CLUSTERS})")
    for master, count in sorted(by_master.items()):
        print(f"check_spares: {master:24} {count:4d} (not in the table)")
    check_cluster_cells(spares, cells)

    # cluster centres, the mean of their cells' centres
    members = {}
    for name, component in spares.items():
        match = SPARE_NAME.match(name)
        if match and int(match.group(1)) < CLUSTERS:
            members.setdefault(int(match.group(1)), []).append(centre(component, cells))
    centres = {}
    for cluster in range(CLUSTERS):
        points = members.get(cluster)
        plan = (origin[0] + COLUMNS_X[cluster // len(ROWS_Y)], origin[1] + ROWS_Y[cluster % len(ROWS_Y)])
        if not points:
            print(f"check_spares: cluster {cluster:02d} is empty, planned at ({plan[0]:.1f}, {plan[1]:.1f})")
            continue
        x = sum(point[0] for point in points) / len(points)
        y = sum(point[1] for point in points) / len(points)
        centres[cluster] = (x, y)
        print(f"check_spares: cluster {cluster:02d} centre ({x:6.1f}, {y:6.1f}) um, {len(points)} cells, "
              f"{math.dist((x, y), plan):.1f} um from its plan ({plan[0]:.1f}, {plan[1]:.1f})")

    # share of the logic cells
    share = len(spares) / len(logic) if logic else 0.0
    print(f"check_spares: {len(spares)} spares, {len(logic)} logic cells, share {100 * share:.2f}% "
          f"(from {100 * SHARE_RANGE[0]:.1f}% to {100 * SHARE_RANGE[1]:.1f}%)")
    if not SHARE_RANGE[0] <= share <= SHARE_RANGE[1]:
        fail(f"spare share {100 * share:.2f}% is outside {100 * SHARE_RANGE[0]:.1f}% to {100 * SHARE_RANGE[1]:.1f}%")

    # reach: every logic cell to its nearest cluster
    if centres and logic:
        points = list(centres.items())
        farthest = (-1.0, None, None)
        for name, component in logic.items():
            x, y = centre(component, cells)
            cluster, (cx, cy) = min(points, key=lambda item: (item[1][0] - x) ** 2 + (item[1][1] - y) ** 2)
            distance = math.hypot(cx - x, cy - y)
            if distance > farthest[0]:
                farthest = (distance, name, cluster)
        distance, name, cluster = farthest
        print(f"check_spares: greatest distance to a cluster {distance:.1f} um (limit {MAX_DISTANCE:.0f}), "
              f"from {name} ({logic[name]['master']}) to cluster {cluster:02d}")
        if distance > MAX_DISTANCE:
            fail(f"{name} lies {distance:.1f} um from the nearest cluster, over {MAX_DISTANCE:.0f} um")
    else:
        fail("no cluster or no logic cell to measure the reach")

    used = set()
    if arguments.used:
        if not Path(arguments.used).is_file():
            fail(f"change table {arguments.used} is missing")
        else:
            for line in Path(arguments.used).read_text().splitlines():
                words = line.split("#")[0].split()
                if len(words) == 4 and words[0] == "connect" and words[1].startswith("spare_"):
                    used.add(words[1])
            if not used:
                fail(f"change table {arguments.used} names no spare")
        for name in sorted(used - set(spares)):
            fail(f"used spare {name} is not in the DEF")

    # used and unused spares of each cluster
    for cluster in range(CLUSTERS):
        names = sorted(name for name in spares if name.startswith(f"spare_c{cluster:02d}_"))
        taken = [name for name in names if name in used]
        print(f"check_spares: cluster {cluster:02d} {len(taken)} used, {len(names) - len(taken)} unused"
              + (f" ({', '.join(taken)})" if taken else ""))

    check_ties(spares, nets, cells, used)

    if failures:
        print(f"check_spares: FAIL, {len(failures)} failures, at most {SHOWN_PER_KIND} of a kind shown")
        return 1
    print("check_spares: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
