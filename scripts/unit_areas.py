#!/usr/bin/env python3
"""Cell count and area of each unit of a flat gate netlist, with unnamed cells placed by their fan-out."""

import argparse
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = [
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
    PLATFORM / "lef" / "fakeregfile_64x64.lef",
]

# top-level instances whose second level is a unit of its own
SPLIT_UNITS = ("u_core",)
UNASSIGNED = "unassigned"
GENERATED = re.compile(r"_\d+_$|\$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+)
  | (?P<number>\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;:.=#])
  | (?P<other>.)
""", re.S | re.X)

DECLARATIONS = ("input", "output", "inout", "wire", "reg", "tri")


class NetlistError(Exception):
    pass


def fail(message):
    print(f"unit_areas: FAIL {message}")
    sys.exit(1)


def counted(count, noun):
    return f"{count:,} {noun}" + ("" if count == 1 else "s")


def read_lef(paths):
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"no LEF at {path}")
        name = master = pin = None
        for line in open(path):
            words = line.replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                name = words[1]
                master = {"area": None, "block": False, "clocked": False, "pins": {}}
                masters[name] = master
            elif master is None:
                continue
            elif key == "END" and len(words) > 1 and words[1] == name:
                master = pin = None
            elif key == "PIN":
                pin = words[1]
                master["pins"].setdefault(pin.split("[")[0], None)
            elif pin is not None:
                base = pin.split("[")[0]
                if key == "DIRECTION":
                    master["pins"][base] = words[1]
                elif key == "USE" and words[1] == "CLOCK":
                    master["clocked"] = True
                elif key == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
            elif key == "SIZE":
                master["area"] = float(words[1]) * float(words[3])
            elif key == "CLASS":
                master["block"] = words[1] == "BLOCK"
    return masters


class Parser:
    """Structural Verilog of one flat module: declarations, assigns and instances by named pins."""

    def __init__(self, path):
        self.text = Path(path).read_text()
        self.tokens = []
        for match in TOKEN.finditer(self.text):
            kind = match.lastgroup
            if kind in ("space", "comment"):
                continue
            if kind == "other":
                raise NetlistError(f"line {self.line(match.start())}: unexpected character {match.group()!r}")
            text = match.group()
            if kind == "escaped":
                kind, text = "name", text[1:]
            self.tokens.append((kind, text, match.start()))
        self.tokens.append(("end", "", len(self.text)))
        self.index = 0
        self.widths = {}
        self.ports = []
        self.assigns = []
        self.cells = []

    def line(self, offset):
        return self.text.count("\n", 0, offset) + 1

    def error(self, message):
        raise NetlistError(f"line {self.line(self.tokens[self.index][2])}: {message}")

    def peek(self, ahead=0):
        return self.tokens[min(self.index + ahead, len(self.tokens) - 1)]

    def take(self, expected=None, kind=None):
        token = self.tokens[self.index]
        found = f"'{token[1]}'" if token[0] != "end" else "the end of the file"
        if expected is not None and token[1] != expected:
            self.error(f"expected '{expected}', found {found}")
        if kind is not None and token[0] != kind:
            self.error(f"expected a {kind}, found {found}")
        self.index += 1
        return token[1]

    def number(self):
        return int(self.take(kind="number"))

    def bit_range(self):
        self.take("[")
        first = self.number()
        last = first
        if self.peek()[1] == ":":
            self.take(":")
            last = self.number()
        self.take("]")
        step = 1 if last >= first else -1
        return list(range(first, last + step, step))

    def expression(self):
        kind, text, _ = self.peek()
        if text == "{":
            self.take("{")
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = self.number()
                inner = self.expression()
                self.take("}")
                return inner * count
            bits = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        if kind == "constant":
            self.take()
            size = text.split("'")[0]
            return [None] * (int(size) if size else 32)
        if kind == "number":
            self.take()
            return [None] * 32
        if kind != "name":
            self.error(f"expected a net, found '{text}'")
        self.take()
        if self.peek()[1] == "[":
            return [f"{text}[{bit}]" for bit in self.bit_range()]
        return list(self.widths.get(text, [text]))

    def declaration(self):
        keyword = self.take()
        if self.peek()[1] in ("wire", "reg", "signed"):
            self.take()
        if self.peek()[1] == "signed":
            self.take()
        bits = self.bit_range() if self.peek()[1] == "[" else None
        while True:
            name = self.take(kind="name")
            self.widths[name] = [f"{name}[{bit}]" for bit in bits] if bits else [name]
            if keyword in ("input", "output", "inout"):
                self.ports.append((name, keyword))
            if self.peek()[1] == "=":
                self.take("=")
                self.assigns.append((self.widths[name], self.expression()))
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self):
        master = self.take(kind="name")
        if self.peek()[1] == "#":
            self.error(f"parameters on instance of {master} in a gate netlist")
        name = self.take(kind="name")
        if self.peek()[1] == "[":
            self.error(f"instance array {name}")
        self.take("(")
        pins = {}
        while self.peek()[1] != ")":
            if self.peek()[1] != ".":
                self.error(f"positional connection on {name}")
            self.take(".")
            pin = self.take(kind="name")
            self.take("(")
            pins[pin] = self.expression() if self.peek()[1] != ")" else []
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        self.cells.append((name, master, pins))

    def parse(self):
        modules = 0
        while self.peek()[0] != "end":
            self.take("module")
            modules += 1
            if modules > 1:
                self.error("a second module, but the netlist must be flat")
            self.take(kind="name")
            if self.peek()[1] == "(":
                self.take("(")
                while self.peek()[1] != ")":
                    if self.peek()[1] in DECLARATIONS:
                        self.error("port declarations in the module header")
                    self.take(kind="name")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
            self.take(";")
            while self.peek()[1] != "endmodule":
                kind, text, _ = self.peek()
                if kind == "end":
                    self.error("no endmodule")
                if text in DECLARATIONS:
                    self.declaration()
                elif text == "assign":
                    self.take()
                    target = self.expression()
                    self.take("=")
                    self.assigns.append((target, self.expression()))
                    self.take(";")
                elif kind == "name":
                    self.instance()
                else:
                    self.error(f"unexpected '{text}'")
            self.take("endmodule")
        if modules == 0:
            self.error("no module")
        return self


def name_unit(name):
    """Unit of a hierarchical instance name, or None for a name that synthesis made up."""
    if GENERATED.match(name) or "." not in name:
        return None
    parts = name.split(".")
    top = parts[0].split("[")[0]
    if top in SPLIT_UNITS and len(parts) > 2:
        return f"{top}.{parts[1].split('[')[0]}"
    return top


def port_group(port):
    return f"ports {port.split('_')[0]}_*" if "_" in port else f"ports {port}"


class Nets:
    """Bits joined by assigns share one net."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second


def strongly_connected(count, successors):
    """Tarjan's components, each listed after every component that it reaches."""
    index = [-1] * count
    low = [0] * count
    on_stack = [False] * count
    stack = []
    order = []
    counter = 0
    for root in range(count):
        if index[root] >= 0:
            continue
        work = [(root, 0)]
        while work:
            node, position = work.pop()
            if position == 0:
                index[node] = low[node] = counter
                counter += 1
                stack.append(node)
                on_stack[node] = True
            following = successors[node]
            while position < len(following):
                child = following[position]
                position += 1
                if index[child] < 0:
                    work.append((node, position))
                    work.append((child, 0))
                    break
                if on_stack[child]:
                    low[node] = min(low[node], index[child])
            else:
                if low[node] == index[node]:
                    component = []
                    while True:
                        member = stack.pop()
                        on_stack[member] = False
                        component.append(member)
                        if member == node:
                            break
                    order.append(component)
                if work:
                    parent = work[-1][0]
                    low[parent] = min(low[parent], low[node])
    return order


def attribute(parser, masters):
    cells = parser.cells
    missing = defaultdict(int)
    for _, master, _ in cells:
        if master not in masters or masters[master]["area"] is None:
            missing[master] += 1
    if missing:
        listed = ", ".join(f"{master} ({counted(count, 'cell')})" for master, count in sorted(missing.items()))
        fail(f"no LEF size for {listed}")

    nets = Nets()
    for target, source in parser.assigns:
        for left, right in zip(reversed(target), reversed(source)):
            if left is not None and right is not None:
                nets.join(left, right)

    # drivers and loads of every net
    outputs = [[] for _ in cells]
    inputs = [[] for _ in cells]
    drivers = defaultdict(list)
    loads = defaultdict(list)
    for number, (name, master, pins) in enumerate(cells):
        directions = masters[master]["pins"]
        for pin, bits in pins.items():
            if pin not in directions:
                fail(f"pin {pin} of {name} is not a pin of {master} in the LEF")
            for position, bit in enumerate(bits):
                if bit is None:
                    continue
                net = nets.find(bit)
                if directions[pin] == "OUTPUT":
                    outputs[number].append(net)
                    drivers[net].append(number)
                else:
                    inputs[number].append(net)
                    loads[net].append((number, pin, len(bits) - 1 - position))
    port_loads = defaultdict(list)
    for port, direction in parser.ports:
        if direction != "input":
            for bit in parser.widths[port]:
                port_loads[nets.find(bit)].append((port, None, bit))

    # Endpoints by group, each group one run of bits. A named cell counts once, a register file once
    # for each input bit and a port once for each bit. The walk stops at named logic as well, so the
    # cells in front of the clock roots stay with u_clocks.
    units = [name_unit(name) for name, _, _ in cells]
    endpoint_groups = defaultdict(list)
    endpoint_keys = {}
    for number, (name, master, pins) in enumerate(cells):
        unit = units[number]
        if unit is None:
            continue
        if masters[master]["block"]:
            for pin, bits in pins.items():
                if masters[master]["pins"][pin] != "OUTPUT":
                    for position in range(len(bits)):
                        endpoint_groups[unit].append((number, pin, position))
        else:
            endpoint_groups[unit].append((number, None, None))
    for port, direction in parser.ports:
        if direction != "input":
            endpoint_groups[port_group(port)].extend((port, None, bit) for bit in parser.widths[port])
    ranges = {}
    offset = 0
    for group in sorted(endpoint_groups):
        for key in endpoint_groups[group]:
            endpoint_keys[key] = offset
            offset += 1
        ranges[group] = ((1 << offset) - 1) ^ ((1 << (offset - len(endpoint_groups[group]))) - 1)
    unit_ranges = [(group, mask) for group, mask in ranges.items() if not group.startswith("ports ")]
    port_ranges = [(group, mask) for group, mask in ranges.items() if group.startswith("ports ")]

    # unnamed cells, the endpoints and unnamed cells that they drive, and the named cells that drive them
    walked = [number for number in range(len(cells))
              if units[number] is None and not masters[cells[number][1]]["block"]]
    node_of = {number: node for node, number in enumerate(walked)}
    source_groups = defaultdict(list)
    for number, unit in enumerate(units):
        if unit is not None:
            source_groups[unit].append(number)
    source_keys = {}
    source_ranges = {}
    for group in sorted(source_groups):
        first = len(source_keys)
        for number in source_groups[group]:
            source_keys[number] = len(source_keys)
        source_ranges[group] = ((1 << len(source_keys)) - 1) ^ ((1 << first) - 1)
    direct = [0] * len(walked)
    sources = [0] * len(walked)
    successors = [[] for _ in walked]
    predecessors = [[] for _ in walked]
    for node, number in enumerate(walked):
        reached = 0
        following = set()
        for net in outputs[number]:
            for load, pin, position in loads.get(net, ()):
                master = masters[cells[load][1]]
                if units[load] is None:
                    if not (master["clocked"] or master["block"]):
                        following.add(node_of[load])
                elif master["block"]:
                    reached |= 1 << endpoint_keys[(load, pin, position)]
                else:
                    reached |= 1 << endpoint_keys[(load, None, None)]
            for key in port_loads.get(net, ()):
                reached |= 1 << endpoint_keys[key]
        direct[node] = reached
        successors[node] = sorted(following)
        if not masters[cells[number][1]]["clocked"]:
            for child in following:
                predecessors[child].append(node)
        for net in inputs[number]:
            for driver in drivers.get(net, ()):
                if driver in source_keys:
                    sources[node] |= 1 << source_keys[driver]

    # Registers reached, over components so that a loop of unnamed cells shares one set.
    # A tie on them goes to the unit whose named cells drive the cell most, through unnamed logic.
    order = strongly_connected(len(walked), successors)
    reach = [0] * len(walked)
    for component in order:
        members = set(component)
        reached = 0
        for node in component:
            reached |= direct[node]
            for child in successors[node]:
                if child not in members:
                    reached |= reach[child]
        for node in component:
            reach[node] = reached
    fed = [0] * len(walked)
    for component in reversed(order):
        members = set(component)
        feeding = 0
        for node in component:
            feeding |= sources[node]
            for parent in predecessors[node]:
                if parent not in members:
                    feeding |= fed[parent]
        for node in component:
            fed[node] = feeding

    split = ties = named_ties = 0
    split_area = 0.0
    for node, number in enumerate(walked):
        reached = reach[node]
        if not reached:
            units[number] = UNASSIGNED
            continue
        counts = [(group, (reached & mask).bit_count()) for group, mask in unit_ranges]
        counts = [(group, count) for group, count in counts if count]
        if len(counts) > 1:
            split += 1
            split_area += masters[cells[number][1]]["area"]
        if not counts:
            counts = [(group, (reached & mask).bit_count()) for group, mask in port_ranges]
            counts = [(group, count) for group, count in counts if count]
        most = max(count for _, count in counts)
        leaders = [group for group, count in counts if count == most]
        if len(leaders) > 1:
            ties += 1
            feeding = [(fed[node] & source_ranges.get(group, 0)).bit_count() for group in leaders]
            if feeding.count(max(feeding)) > 1:
                named_ties += 1
            leaders = [leaders[feeding.index(max(feeding))]]
        units[number] = leaders[0]
    return units, set(walked), split, split_area, ties, named_ties


def table(title, header, rows, style):
    if style == "csv":
        lines = [f".. csv-table:: {title}", "   :header: " + ", ".join(f'"{cell}"' for cell in header), ""]
        lines += ["   " + ", ".join(f'"{cell}"' for cell in row) for row in rows]
        return "\n".join(lines)
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="flat gate netlist in structural Verilog")
    parser.add_argument("--lef", nargs="+", default=[str(path) for path in LEF_FILES], help="cell and macro LEF")
    parser.add_argument("--format", choices=("list", "csv"), default="list", help="reStructuredText table kind")
    parser.add_argument("--decimals", type=int, default=1, help="decimals of the areas")
    args = parser.parse_args()

    masters = read_lef(args.lef)
    if not Path(args.netlist).is_file():
        fail(f"no netlist at {args.netlist}")
    try:
        netlist = Parser(args.netlist).parse()
    except (NetlistError, ValueError) as error:
        fail(f"cannot parse {args.netlist}, {error}")
    if not netlist.cells:
        fail(f"no cells in {args.netlist}")
    units, walked, split, split_area, ties, named_ties = attribute(netlist, masters)

    # netlist totals, straight from the instances
    cell_count = macro_count = 0
    cell_area = macro_area = 0.0
    for _, master, _ in netlist.cells:
        if masters[master]["block"]:
            macro_count += 1
            macro_area += masters[master]["area"]
        else:
            cell_count += 1
            cell_area += masters[master]["area"]

    # one row for each cell
    rows = defaultdict(lambda: [0, 0, 0.0])
    for number, (name, master, _) in enumerate(netlist.cells):
        if masters[master]["block"]:
            row = rows[f"macro {master}"]
        elif units[number] is None:
            fail(f"cell {name} has no unit")
        else:
            row = rows[units[number]]
        row[0] += 1
        row[1] += number in walked
        row[2] += masters[master]["area"]

    cell_rows = sorted(name for name in rows if not name.startswith(("macro ", "ports ")) and name != UNASSIGNED)
    cell_rows += sorted(name for name in rows if name.startswith("ports "))
    cell_rows += [UNASSIGNED] if UNASSIGNED in rows else []
    macro_rows = sorted(name for name in rows if name.startswith("macro "))

    def row_sum(names, column):
        return sum(rows[name][column] for name in names)

    problems = []
    for what, count, area, names in (("cell", cell_count, cell_area, cell_rows),
                                     ("macro", macro_count, macro_area, macro_rows)):
        if row_sum(names, 0) != count or abs(row_sum(names, 2) - area) > 1e-6 * max(1.0, area):
            problems.append(f"the {what} rows add up to {counted(row_sum(names, 0), what)} and "
                            f"{row_sum(names, 2):.3f} um^2, the netlist has {counted(count, what)} and {area:.3f} um^2")
    if problems:
        fail("; ".join(problems))

    def line(name, cells, by_fanout, area):
        return [name, f"{cells:,}", f"{by_fanout:,}", f"{area:,.{args.decimals}f}"]

    body = [line(name, *rows[name]) for name in cell_rows]
    body.append(line("Standard cells", cell_count, row_sum(cell_rows, 1), cell_area))
    body += [line(name, *rows[name]) for name in macro_rows]
    body.append(line("Macros", macro_count, 0, macro_area))
    body.append(line("Total", cell_count + macro_count, row_sum(cell_rows, 1), cell_area + macro_area))
    header = ["Unit", "Cells", "By fan-out", "Area (um^2)"]
    print(table(f"Cell area by unit, {Path(args.netlist).name}", header, body, args.format))
    print()

    digits = args.decimals
    unassigned = rows.get(UNASSIGNED, [0, 0, 0.0])
    print(f"split between units: {counted(split, 'cell')}, {split_area:,.{digits}f} um^2")
    print(f"tied between units: {counted(ties, 'cell')}, {ties - named_ties:,} placed by their drivers "
          f"and {named_ties:,} by unit name")
    print(f"unassigned: {counted(unassigned[0], 'cell')}, {unassigned[2]:,.{digits}f} um^2")
    print(f"unit_areas: PASS {counted(cell_count + macro_count, 'cell')}, {cell_area:,.{digits}f} um^2 of cells "
          f"and {macro_area:,.{digits}f} um^2 of macros in {len(rows)} rows")


if __name__ == "__main__":
    main()
