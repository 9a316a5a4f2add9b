#!/usr/bin/env python3
"""Compares port arcs of the Liberty models with the final layout's own timing."""

import argparse
import os
import re
import shlex
import subprocess
import sys

# Arcs compared in each mode: port, clock (port and clock share the name) and direction.
PORT_ARCS = {
    "func48": [
        ("dp_line_start", "dp_clk", "input"),
        ("dp_data[0]", "dp_clk", "input"),
        ("phy_lane0_data[0]", "phy_clk", "output"),
        ("ring_in[0]", "ring_clk", "input"),
        ("ring_out[0]", "ring_clk", "output"),
    ],
    "shift": [
        ("scan_in[0]", "scan_clk", "input"),
        ("scan_out[0]", "scan_clk", "output"),
    ],
}
PORT_ARCS["func24"] = PORT_ARCS["func48"]
KINDS = {"input": ("setup", "hold"), "output": ("max", "min")}
EDGES = ("rise", "fall")

# Both sides are read at a grid point of the models' slew axes. The load of 5 fF
# is the block's own, and lies between grid points of the load axis.
PORT_SLEW = 20.0
PORT_LOAD = 5.0

# The arcs must agree to within 2 ps or 1% of the arc, whichever is larger. The model
# and the block are timed from the same layout and parasitics, so only rounding and the
# interpolation between the model's load points remain (up to 1.8 ps on a 790 ps
# clock-to-output arc). 2 ps is a quarter of the 8 ps hold uncertainty of every clock,
# and 1% is what the sign-off allows between a committed and a rebuilt Liberty view.
TOLERANCE_PS = 2.0
TOLERANCE_SHARE = 0.01

SESSION_SECONDS = 600


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def find(self, kind, name=None):
        return [g for g in self.groups if g.kind == kind and (name is None or (g.args and g.args[0] == name))]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in re.finditer(r'"([^"]*)"|([(){}:;,])|([^\s(){}:;,"]+)', text):
        quoted, mark, word = match.groups()
        if quoted is not None:
            yield ("word", quoted)
        elif mark is not None:
            yield ("mark", mark)
        else:
            yield ("word", word)


def parse_liberty(path):
    stream = list(tokens(open(path).read()))
    stream.append(("end", ""))
    position = 0

    def take():
        nonlocal position
        token = stream[position]
        position += 1
        return token

    def peek(offset=0):
        return stream[min(position + offset, len(stream) - 1)]

    def arguments():
        if take() != ("mark", "("):
            raise ValueError(f"{path}: '(' expected near token {position}")
        words = []
        while peek() != ("mark", ")"):
            kind, value = take()
            if kind == "end":
                raise ValueError(f"{path}: file ends inside parentheses")
            if kind == "word":
                words.append(value)
        take()
        return words

    def body(group):
        while True:
            kind, name = take()
            if (kind, name) == ("mark", "}"):
                return
            if kind != "word":
                raise ValueError(f"{path}: unexpected '{name}' in {group.kind}")
            if peek() == ("mark", ":"):
                take()
                words = []
                # a simple attribute ends at ';', or at the next 'name :' where ';' is left out
                while peek() not in (("mark", ";"), ("mark", "}"), ("end", "")):
                    if words and peek()[0] == "word" and peek(1) == ("mark", ":"):
                        break
                    words.append(take()[1])
                if peek() == ("mark", ";"):
                    take()
                group.attributes.setdefault(name, []).append(" ".join(words))
            elif peek() == ("mark", "("):
                args = arguments()
                if peek() == ("mark", "{"):
                    take()
                    child = Group(name, args)
                    body(child)
                    group.groups.append(child)
                else:
                    if peek() == ("mark", ";"):
                        take()
                    group.attributes.setdefault(name, []).append(args)
            else:
                raise ValueError(f"{path}: unexpected '{peek()[1]}' after {name}")

    kind, name = take()
    library = Group(name, arguments())
    if name != "library" or take() != ("mark", "{"):
        raise ValueError(f"{path}: no library group")
    body(library)
    return library


def numbers(text):
    return [float(value) for value in text.replace(" ", "").split(",") if value]


class Model:
    def __init__(self, path):
        self.library = parse_liberty(path)
        unit = self.library.attributes.get("time_unit", ["1ps"])[0]
        scale = {"1ps": 1.0, "1ns": 1000.0}.get(unit)
        if scale is None:
            raise ValueError(f"{path}: time unit {unit} not handled")
        self.time_scale = scale
        cap = self.library.attributes.get("capacitive_load_unit", [["1", "ff"]])[0]
        self.cap_scale = {"ff": 1.0, "pf": 1000.0}[cap[1].lower()] * float(cap[0])
        self.templates = {g.args[0]: g for g in self.library.find("lu_table_template")}
        cells = self.library.find("cell")
        if len(cells) != 1:
            raise ValueError(f"{path}: {len(cells)} cells, one expected")
        self.pins = {}
        self.collect(cells[0])

    def collect(self, group):
        for child in group.groups:
            if child.kind == "pin":
                self.pins[child.args[0]] = child
            if child.kind in ("bus", "bundle"):
                self.collect(child)

    def lookup(self, table, variables):
        template = self.templates.get(table.args[0]) if table.args else None
        axes = []
        for number in (1, 2, 3):
            variable = template and template.attributes.get(f"variable_{number}")
            if not variable:
                break
            index = table.attributes.get(f"index_{number}") or template.attributes.get(f"index_{number}")
            name = variable[0]
            if name not in variables:
                raise ValueError(f"table axis {name} not handled")
            scale = self.cap_scale if "capacitance" in name else self.time_scale
            axes.append(([value * scale for value in numbers(index[0][0])], variables[name]))
        rows = [numbers(row) for row in table.attributes["values"][0]]
        if not axes:
            return rows[0][0] * self.time_scale
        if len(axes) == 1:
            rows = [[value] for value in rows[0]]
            axes.append(([0.0], 0.0))
        (index_1, x), (index_2, y) = axes
        return interpolate2(index_1, index_2, rows, x, y) * self.time_scale

    def arcs(self, port, clock, timing_type):
        pin = self.pins.get(port)
        if pin is None:
            return []
        return [g for g in pin.find("timing")
                if g.attributes.get("related_pin", [""])[0] == clock
                and g.attributes.get("timing_type", [""])[0] == timing_type]

    def value(self, port, clock, direction, kind, edge):
        if direction == "input":
            timing_type = {"setup": "setup_rising", "hold": "hold_rising"}[kind]
            table_name = f"{edge}_constraint"
            variables = {"related_pin_transition": PORT_SLEW, "constrained_pin_transition": PORT_SLEW}
        else:
            timing_type = "rising_edge"
            table_name = f"cell_{edge}"
            variables = {"input_net_transition": PORT_SLEW, "total_output_net_capacitance": PORT_LOAD}
        values = []
        for arc in self.arcs(port, clock, timing_type):
            for table in arc.find(table_name):
                values.append(self.lookup(table, variables))
        if not values:
            return None
        # An output has a late and an early group, and a check one group.
        return min(values) if kind == "min" else max(values)


def segment(index, x):
    if len(index) == 1:
        return 0, 0, 0.0
    for i in range(len(index) - 1):
        if x <= index[i + 1] or i == len(index) - 2:
            low, high = index[i], index[i + 1]
            return i, i + 1, (x - low) / (high - low)


def interpolate2(index_1, index_2, rows, x, y):
    i0, i1, fx = segment(index_1, x)
    j0, j1, fy = segment(index_2, y)
    low = rows[i0][j0] + (rows[i0][j1] - rows[i0][j0]) * fy
    high = rows[i1][j0] + (rows[i1][j1] - rows[i1][j0]) * fy
    return low + (high - low) * fx


def measure(layout, mode, corner, log_path):
    arcs = " ".join(f"{port} {clock} {direction}" for port, clock, direction in PORT_ARCS[mode])
    environment = dict(os.environ, MODE=mode, CORNER=corner, PORT_ARCS=arcs,
                       PORT_SLEW=str(PORT_SLEW), PORT_LOAD=str(PORT_LOAD))
    command = shlex.split(layout) + ["scripts/check_timing_model.tcl"]
    try:
        result = subprocess.run(command, env=environment, capture_output=True, text=True,
                                timeout=SESSION_SECONDS)
    except subprocess.TimeoutExpired:
        return None, f"timed out after {SESSION_SECONDS} s"
    with open(log_path, "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0:
        return None, f"session ended with {result.returncode}, see {log_path}"
    found = {}
    for line in result.stdout.splitlines():
        if line.startswith("block: "):
            port, clock, kind, edge, value = line.split()[1:]
            found[(port, clock, kind, edge)] = None if value == "none" else float(value)
    return found, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="command that runs an OpenROAD script")
    parser.add_argument("--views", default="views", help="folder of the Liberty models")
    parser.add_argument("--out", default="build/views_check/check", help="folder for the session logs")
    parser.add_argument("--modes", nargs="+", default=["func48", "func24", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    checked = 0
    failed = 0
    for mode in options.modes:
        for corner in options.corners:
            lib_path = os.path.join(options.views, f"itchen_frl_{mode}_{corner}.lib")
            if not os.path.isfile(lib_path):
                print(f"timing-model: {mode} {corner} missing {lib_path} FAIL")
                failed += 1
                continue
            try:
                model = Model(lib_path)
            except (ValueError, KeyError, IndexError) as error:
                print(f"timing-model: {mode} {corner} cannot read {lib_path}: {error} FAIL")
                failed += 1
                continue
            expected = f"itchen_frl_{mode}_{corner}"
            if model.library.args != [expected]:
                print(f"timing-model: {mode} {corner} library name {model.library.args} is not {expected} FAIL")
                failed += 1
            block, error = measure(options.layout, mode, corner,
                                   os.path.join(options.out, f"{mode}_{corner}.log"))
            if block is None:
                print(f"timing-model: {mode} {corner} block timing failed: {error} FAIL")
                failed += 1
                continue
            for port, clock, direction in PORT_ARCS[mode]:
                for kind in KINDS[direction]:
                    # one line a path, for the edge that agrees worse
                    worst = None
                    for edge in EDGES:
                        try:
                            model_value = model.value(port, clock, direction, kind, edge)
                        except (ValueError, KeyError, IndexError) as error:
                            model_value = None
                            print(f"timing-model: {mode} {corner} {port} {kind}-{edge} unreadable arc: {error}")
                        block_value = block.get((port, clock, kind, edge))
                        if model_value is None or block_value is None:
                            line = (f"timing-model: {mode} {corner} {port} {kind}-{edge} model "
                                    f"{'none' if model_value is None else f'{model_value:.1f} ps'} block "
                                    f"{'none' if block_value is None else f'{block_value:.1f} ps'} FAIL")
                            worst = (float("inf"), line, False)
                            break
                        diff = model_value - block_value
                        limit = max(TOLERANCE_PS, TOLERANCE_SHARE * abs(block_value))
                        ok = abs(diff) <= limit
                        line = (f"timing-model: {mode} {corner} {port} {kind}-{edge} model {model_value:.1f} ps "
                                f"block {block_value:.1f} ps diff {diff:+.1f} ps {'ok' if ok else 'FAIL'}")
                        score = abs(diff) / limit
                        if worst is None or score > worst[0]:
                            worst = (score, line, ok)
                    print(worst[1])
                    checked += 1
                    if not worst[2]:
                        failed += 1
    print(f"timing-model: {checked} paths, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
