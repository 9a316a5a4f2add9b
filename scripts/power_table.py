#!/usr/bin/env python3
"""Power at the sign-off workload by class of cell, and the register clock gates with their enables."""

import argparse
import csv
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "macro_power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"]
TOLERANCE = 0.005
CLASSES = ["macros, Liberty part", "macros, added per macro", "registers", "clock gates, macro", "clock gates, register",
           "clock buffers", "clock muxes", "hold buffers", "other logic"]


def fail(message):
    print(f"power_table: {message}", file=sys.stderr)
    sys.exit(1)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"no {what} at {path}")
    return path


def read_text(path):
    return gzip.open(path, "rt").read() if str(path).endswith(".gz") else Path(path).read_text()


def read_liberty(files):
    """Per cell: pin directions, clock pins, and whether it is a register, a clock gate or a buffer."""
    cells = {}
    for name in files:
        text = read_text(need(name, "Liberty"))
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            cell = re.match(r'\s*"?([\w]+)"?\s*\)', chunk).group(1)
            pins = {}
            clocks = set()
            functions = {}
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)(?=\n\s*(?:pin|bus)\s*\(|\Z)',
                                   chunk, re.S):
                body = pin.group(2)
                direction = re.search(r"direction\s*:\s*(\w+)", body)
                if not direction:
                    continue
                pins[pin.group(1)] = direction.group(1)
                if re.search(r"\b(clock|clock_gate_clock_pin)\s*:\s*true", body):
                    clocks.add(pin.group(1))
                function = re.search(r'function\s*:\s*"([^"]*)"', body)
                if function:
                    functions[pin.group(1)] = function.group(1).replace(" ", "")
            inputs = [pin for pin, way in pins.items() if way == "input"]
            outputs = [pin for pin, way in pins.items() if way == "output"]
            gate = "clock_gating_integrated_cell" in chunk
            register = not gate and re.search(r"\n\s*(ff|latch|ff_bank|latch_bank)\s*\(", chunk) is not None
            buffer = (len(inputs) == 1 and len(outputs) == 1
                      and functions.get(outputs[0], "") in (inputs[0], f"!{inputs[0]}", f"({inputs[0]})", f"(!{inputs[0]})"))
            cells[cell] = dict(pins=pins, clocks=clocks, gate=gate, register=register, buffer=buffer,
                               combinational=bool(outputs) and all(pin in functions for pin in outputs))
    return cells


def read_netlist(path):
    """Instances of the flat netlist: cell and net of every pin, buses as lists of nets."""
    text = read_text(need(path, "netlist"))
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    ports = {}
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "supply0", "supply1"}
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if statement.startswith("assign"):
            fail(f"{path} has assign statements, which this table does not follow")
        head = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if head is None or head.group(1) in keywords:
            declaration = re.match(r"(input|output|inout)\s+(?:\[[^\]]*\]\s*)?(.*)", statement, re.S)
            if declaration:
                for port in declaration.group(2).split(","):
                    ports[port.strip().lstrip("\\")] = declaration.group(1)
            continue
        cell, instance, body = head.group(1), head.group(2).lstrip("\\"), head.group(3)
        connections = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)", body):
            value = pin.group(2).strip()
            if value.startswith("{"):
                nets = [net.strip().lstrip("\\") for net in value[1:-1].split(",") if net.strip()]
            else:
                nets = [value.lstrip("\\")] if value else []
            connections[pin.group(1)] = nets
        instances[instance] = (cell, connections)
    if not instances:
        fail(f"{path} holds no instances")
    return instances, ports


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in read_text(need(path, "activity file")).splitlines():
        match = pattern.match(line)
        if match:
            activity[re.sub(r"\\(.)", r"\1", match.group(1))] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path} has no activity lines")
    return activity


def read_macro_figures(path, macros):
    text = need(path, "limits file").read_text()
    figures = {}
    for macro in macros:
        match = re.search(rf"^\s*macro_mw\.{macro}\s*=\s*([\d.eE+-]+)", text, re.M)
        if match is None:
            fail(f"{path} gives no macro_mw for {macro}")
        figures[macro] = float(match.group(1))
    return figures


def clock_ports(sdc_path, extra):
    ports = set(extra)
    for match in re.finditer(r"create_clock\b[^\n]*\[get_ports \{?([^}\]]+)\}?\]", need(sdc_path, "mode constraints").read_text()):
        ports.update(match.group(1).split())
    return ports


def close(value, reference):
    return abs(value - reference) <= TOLERANCE * max(abs(reference), 1e-9)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", default="build/signoff/itchen_frl")
    parser.add_argument("--netlist", help="default: the sign-off folder's layout/final.v")
    parser.add_argument("--liberty", nargs="+", help="default: the typical LVT, SLVT and register-file views of the kit")
    parser.add_argument("--limits", default="signoff/itchen_frl.limits.toml")
    parser.add_argument("--clock-ports", default="scan_clk",
                        help="clock ports beside those of the power run's mode, which reach the roots through muxes")
    parser.add_argument("--csv", help="also write the class table here")
    arguments = parser.parse_args()
    signoff = Path(arguments.signoff)
    if not signoff.is_dir():
        fail(f"no sign-off folder at {signoff}")

    # sign-off figures and the per-instance table
    try:
        report = json.loads(need(signoff / "report.json", "report").read_text())
    except json.JSONDecodeError as error:
        fail(f"{signoff / 'report.json'} is not JSON: {error}")
    figures = report.get("figures", {})
    for name in FIGURES:
        if not isinstance(figures.get(name), (int, float)):
            fail(f"report.json has no figure {name}")
    rows = []
    with need(signoff / "power/instances.tsv", "instance table").open() as handle:
        reader = csv.reader(handle, delimiter="\t")
        if next(reader, None) != COLUMNS:
            fail("instances.tsv does not start with the expected header")
        for number, row in enumerate(reader, 2):
            if len(row) != len(COLUMNS):
                fail(f"instances.tsv line {number} has {len(row)} fields")
            try:
                values = [float(value) for value in row[2:]]
            except ValueError:
                fail(f"instances.tsv line {number} holds a value that is not a number")
            rows.append((row[0], row[1], values))
    if not rows:
        fail("instances.tsv has no rows")

    flow = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    libraries = arguments.liberty or sorted(
        glob.glob(f"{flow}/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LS]*VT_TT_nldm_*.lib*")
        + glob.glob(f"{flow}/platforms/asap7/lib/NLDM/fakeregfile_*.lib"))
    cells = read_liberty(libraries)
    instances, ports = read_netlist(arguments.netlist or signoff / "layout/final.v")
    activity = read_activity(signoff / "activity/activity.tcl")
    roots = clock_ports(signoff / "power/mode.sdc", arguments.clock_ports.split())
    for port in roots:
        if port not in ports:
            fail(f"clock port {port} is not a port of the netlist")

    # connectivity
    for instance, (cell, _) in instances.items():
        if cell not in cells:
            fail(f"{instance} is a {cell}, which no Liberty given holds")
    drivers = {}
    loads = defaultdict(list)
    for instance, (cell, connections) in instances.items():
        directions = cells[cell]["pins"]
        for pin, nets in connections.items():
            for net in nets:
                if directions.get(pin) == "output":
                    drivers[net] = (instance, pin)
                else:
                    loads[net].append((instance, pin))
    outputs_of = {instance: [net for pin, nets in connections.items() if cells[cell]["pins"].get(pin) == "output" for net in nets]
                  for instance, (cell, connections) in instances.items()}
    macros = {instance for instance, (cell, _) in instances.items()
              if not cell.startswith("asap7sc7p5t") and not re.search(r"_ASAP7_", cell)}

    def is_clock_pin(instance, pin):
        cell = cells[instances[instance][0]]
        return pin in cell["clocks"] and (cell["register"] or cell["gate"] or instance in macros)

    # Cells reached from a clock port through combinational cells and clock gates.
    reached = set()
    frontier = [net for net in roots]
    seen = set(frontier)
    while frontier:
        net = frontier.pop()
        for instance, pin in loads.get(net, []):
            cell = cells[instances[instance][0]]
            if cell["register"] or instance in macros or instance in reached:
                continue
            if cell["gate"] and pin not in cell["clocks"]:
                continue
            if not (cell["combinational"] or cell["gate"]):
                continue
            reached.add(instance)
            for out in outputs_of[instance]:
                if out not in seen:
                    seen.add(out)
                    frontier.append(out)

    # A reached buffer, inverter or mux is on the clock tree when every load of its output is a clock pin or
    # another clock-tree cell; an output with no load at all is a dummy load of the tree builder.
    tree = {instance for instance in reached if not cells[instances[instance][0]]["gate"]}
    changed = True
    while changed:
        changed = False
        for instance in list(tree):
            for net in outputs_of[instance]:
                if not all(is_clock_pin(load, pin) or load in tree for load, pin in loads.get(net, [])):
                    tree.discard(instance)
                    changed = True
                    break

    # clock gates: follow GCLK through the tree to register and macro clock pins
    def fanout(instance):
        flops, macro_pins, stack, visited = set(), set(), list(outputs_of[instance]), set()
        while stack:
            net = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for load, pin in loads.get(net, []):
                if load in macros and is_clock_pin(load, pin):
                    macro_pins.add(f"{load}/{pin}")
                elif cells[instances[load][0]]["register"] and is_clock_pin(load, pin):
                    flops.add(load)
                elif load in tree and cells[instances[load][0]]["buffer"]:
                    stack.extend(outputs_of[load])
        return flops, macro_pins

    gates = {}
    for instance, (cell, _) in instances.items():
        if cells[cell]["gate"]:
            flops, macro_pins = fanout(instance)
            gates[instance] = dict(flops=flops, macro_pins=macro_pins, macro=bool(macro_pins))
    named = {instance for instance in gates if re.search(r"u_(read|write)_gate\.u_icg$", instance)}
    disagree = sorted(instance for instance in gates if gates[instance]["macro"] != (instance in named))

    def classify(instance, cell):
        if instance in macros:
            return "macros, Liberty part"
        if cells[cell]["register"]:
            return "registers"
        if cells[cell]["gate"]:
            return "clock gates, macro" if gates[instance]["macro"] else "clock gates, register"
        if instance.startswith("hold"):
            return "hold buffers"
        if instance in tree:
            return "clock buffers" if cells[cell]["buffer"] else "clock muxes"
        return "other logic"

    # classes
    totals = {group: [0, 0.0, 0.0, 0.0] for group in CLASSES}
    physical = [0, 0.0]
    macro_counts = defaultdict(int)
    table_instances = set()
    for instance, cell, (internal, switching, leakage, total) in rows:
        table_instances.add(instance)
        if instance not in instances:
            if total != 0.0:
                fail(f"{instance} ({cell}) draws power in instances.tsv but is not in the netlist")
            physical[0] += 1
            continue
        if instances[instance][0] != cell:
            fail(f"{instance} is a {cell} in instances.tsv and a {instances[instance][0]} in the netlist")
        group = classify(instance, cell)
        if group == "macros, Liberty part":
            macro_counts[cell] += 1
        entry = totals[group]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
    missing = [instance for instance in instances if instance not in table_instances]
    if missing:
        fail(f"{len(missing)} netlist instances have no row in instances.tsv, {missing[0]} the first")

    # Sign-off adds a fixed figure for each macro on top of its Liberty rows, with no split into parts.
    per_macro = read_macro_figures(need(arguments.limits, "limits file"), sorted(macro_counts))
    added = sum(per_macro[cell] * count for cell, count in macro_counts.items())
    liberty_part = sum(totals["macros, Liberty part"][1:])
    macro_share = figures["macro_power_mw"]
    logic_classes = CLASSES[2:]
    logic = sum(sum(totals[group][1:]) for group in logic_classes)
    whole = liberty_part + added + logic
    parts = [sum(totals[group][index] for group in CLASSES) for index in (1, 2, 3)]
    checks = [
        ("all classes against power_mw", whole, figures["power_mw"]),
        ("logic against power_mw - macro_power_mw", logic, figures["power_mw"] - macro_share),
        ("macros against macro_power_mw", liberty_part + added, macro_share),
        ("internal against internal_power_mw", parts[0], figures["internal_power_mw"]),
        ("switching against switching_power_mw", parts[1], figures["switching_power_mw"]),
        ("leakage against leakage_power_mw", parts[2], figures["leakage_power_mw"]),
    ]

    # table
    def share(value):
        return f"{100.0 * value / logic:.1f}%" if logic else "-"

    table = []
    for group in CLASSES:
        count, internal, switching, leakage = totals[group]
        total = internal + switching + leakage
        if group == "macros, added per macro":
            count, total = sum(macro_counts.values()), added
            table.append([f"{group} (estimate)", count, "", "", "", f"{total:.3f}", ""])
            continue
        label = f"{group} (estimate)" if group.startswith("macros") else group
        table.append([label, count, f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{total:.3f}",
                      "" if group.startswith("macros") else share(total)])
    logic_parts = [sum(totals[group][index] for group in logic_classes) for index in (1, 2, 3)]
    table.append(["logic (power_mw - macro_power_mw)", sum(totals[group][0] for group in logic_classes),
                  *[f"{value:.3f}" for value in logic_parts], f"{logic:.3f}", "100.0%"])
    table.append(["macros (macro_power_mw, estimate)", sum(macro_counts.values()), "", "", "", f"{liberty_part + added:.3f}", ""])
    table.append(["all (power_mw)", sum(totals[group][0] for group in CLASSES), *[f"{value:.3f}" for value in parts],
                  f"{whole:.3f}", ""])

    workload = report.get("checks", {}).get("power", {}).get("items", [])
    run = next((item["text"] for item in workload if item.get("name") == "total"), "text of the total not found")
    layout = next((f"{name} sha256 {digest[:16]}" for name, digest in report.get("inputs", {}).items() if name.endswith(".def")),
                  "no DEF among the report's inputs")
    print(f"Power by class, sign-off folder {signoff} ({run}), layout {layout}, mW")
    print()
    print(".. csv-table::")
    print("   :header: Class, Cells, Internal, Switching, Leakage, Total, Share of logic")
    print("   :delim: |")
    print()
    for line in table:
        print("   " + " | ".join(str(field) for field in line))
    print()
    print(f"Rows of instances.tsv that are not in the netlist, all at zero power (fill, tap, decap): {physical[0]}.")
    print(f"Macros: {', '.join(f'{count} {cell} at {per_macro[cell]} mW added' for cell, count in sorted(macro_counts.items()))}; "
          "the added part has no split into internal, switching and leakage.")
    print("Rules: a net's switching power (its wire and every pin it drives) is charged to the cell that drives it, so")
    print("the clock tree's wires and the register and macro clock pins are in the clock buffers, gates and muxes,")
    print("while each register's own clock-pin energy is in its internal power. The nets that the clock ports drive")
    print("have no driving cell and are in no row, nor in power_mw.")
    print(f"Clock buffers are buffers and inverters reached from the clock ports ({', '.join(sorted(roots))}) whose")
    print("outputs drive only register, gate or macro clock pins and other clock-tree cells (or nothing, for the tree")
    print("builder's dummy loads); clock muxes are the other cells on such nets. A gate is a macro gate when its")
    print("GCLK reaches a register-file clock pin through the tree. Hold buffers are the instances named hold*.")
    prefixes = defaultdict(int)
    for instance in tree:
        if cells[instances[instance][0]]["buffer"]:
            prefixes[re.sub(r"[_\d]+$", "", re.match(r"[A-Za-z_]+", instance).group(0)) if re.match(r"[A-Za-z_]+", instance) else "other"] += 1
    print("Clock buffers by name: " + ", ".join(f"{prefix}* {count}" for prefix, count in sorted(prefixes.items(), key=lambda item: -item[1])) + ".")
    named_buffers = [instance for instance in instances if re.match(r"clk(buf|load)", instance)]
    odd = [instance for instance in named_buffers if classify(instance, instances[instance][0]) != "clock buffers"]
    print(f"Of the {len(named_buffers)} cells named clkbuf* or clkload*, {len(odd)} fall outside the clock buffers"
          + (f" ({', '.join(odd[:5])})." if odd else "."))
    if disagree:
        print(f"Gates whose name and fanout disagree on macro or register: {', '.join(disagree)}.")
    print()
    print("Sign-off's own groups, for comparison: sequential {:.3f} against registers {:.3f}, clock network {:.3f} against"
          " clock gates and buffers {:.3f}, combinational {:.3f} against muxes, hold buffers and other logic {:.3f}.".format(
              figures.get("sequential_power_mw", float("nan")), sum(totals["registers"][1:]),
              figures.get("clock_power_mw", float("nan")),
              sum(sum(totals[group][1:]) for group in ("clock gates, macro", "clock gates, register", "clock buffers")),
              figures.get("combinational_power_mw", float("nan")),
              sum(sum(totals[group][1:]) for group in ("clock muxes", "hold buffers", "other logic"))))
    print()
    print("Reconciliation (limit 0.5%)")
    failed = []
    for name, value, reference in checks:
        gap = 100.0 * (value - reference) / reference if reference else 0.0
        print(f"  {name:<42} {value:9.3f} {reference:9.3f} {gap:+7.3f}%")
        if not close(value, reference):
            failed.append(name)
    if not close(added + liberty_part, macro_share):
        print(f"  macro_mw in {arguments.limits} gives {added:.3f} mW added, the report {macro_share - liberty_part:.3f} mW")
    print()

    # register clock gates
    register_gates = sorted(instance for instance, gate in gates.items() if not gate["macro"])
    print(".. csv-table:: Register clock gates")
    print("   :header: Gate, Flops clocked, ENA duty (fraction high), ENA toggle density (1/s)")
    print("   :delim: |")
    print()
    for instance in register_gates:
        key = f"{instance.replace('/', '.')}.ENA"
        duty, density = ("no line in activity.tcl", "no line in activity.tcl")
        if key in activity:
            density, duty = f"{activity[key][0]:.4g}", f"{activity[key][1]:.4f}"
        print(f"   {instance} | {len(gates[instance]['flops'])} | {duty} | {density}")
    if not register_gates:
        print("   (none in this netlist) | | |")
    print()
    macro_gates = sorted(instance for instance, gate in gates.items() if gate["macro"])
    print(f"Macro clock gates: {len(macro_gates)}, each driving "
          + ", ".join(sorted({f"{len(gates[gate]['macro_pins'])} macro pin" + ("s" if len(gates[gate]['macro_pins']) > 1 else "")
                              + (f" and {len(gates[gate]['flops'])} flops" if gates[gate]["flops"] else "") for gate in macro_gates}))
          + ".")
    unread = [gate for gate in macro_gates if f"{gate.replace('/', '.')}.ENA" not in activity]
    if macro_gates:
        duties = [activity[f"{gate.replace('/', '.')}.ENA"][1] for gate in macro_gates if gate not in unread]
        if duties:
            print(f"Their ENA duty runs from {min(duties):.4f} to {max(duties):.4f}"
                  + (f"; {len(unread)} have no line in activity.tcl." if unread else "."))
        elif unread:
            print(f"None of their ENA pins has a line in activity.tcl.")

    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["class", "cells", "internal_mw", "switching_mw", "leakage_mw", "total_mw", "share_of_logic"])
            writer.writerows(table)

    if failed:
        fail("reconciliation gap over 0.5%: " + ", ".join(failed))


if __name__ == "__main__":
    main()
