#!/usr/bin/env python3
"""Hold buffers of the final layout by the class of the endpoint they serve."""

import argparse
import csv
import gzip
import math
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["buffer", "master", "area", "x", "y", "start_ports", "end_ports", "start", "end",
           "start_clock", "end_clock", "slack", "chain_buffers", "chain_delay"]
CLOCK_COLUMNS = ["macro", "clock_pin", "macro_arrival", "launch_flops", "launch_mean", "launch_min", "launch_max"]
# Hold repair aims this far above zero (flow/cts_repair.tcl).
REPAIR_MARGIN = 5.0


def fail(message):
    print(f"hold_buffer_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_table(path, columns):
    if not path.is_file():
        fail(f"no table at {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != columns:
            fail(f"{path} does not start with the expected header")
        rows = list(reader)
    if not rows:
        fail(f"{path} has no rows")
    return rows


def leakage_by_cell(files):
    """Each cell's leakage in nW, from the state-independent leakage_power group of its Liberty."""
    leakage = {}
    for name in files:
        path = Path(name)
        if not path.is_file():
            fail(f"no Liberty at {path}")
        text = gzip.open(path, "rt").read() if path.suffix == ".gz" else path.read_text()
        unit = re.search(r'leakage_power_unit\s*:\s*"?1(\w+)"?', text)
        if not unit:
            fail(f"{path} has no leakage_power_unit")
        scale = {"pW": 1e-3, "nW": 1.0, "uW": 1e3, "mW": 1e6}[unit.group(1)]
        for cell in re.finditer(r"\n\s*cell \((\w+)\) \{(.*?)\n\s*pin \(", text, re.S):
            total = 0.0
            for group in re.finditer(r"leakage_power \(\) \{(.*?)\}", cell.group(2), re.S):
                if "when" not in group.group(1):
                    total += float(re.search(r"value : ([-\d.eE]+)", group.group(1)).group(1))
            leakage[cell.group(1)] = total * scale
    return leakage


def classify(row):
    start_ports, end_ports, end = row["start_ports"], row["end_ports"], row["end"]
    if "scan_en" in start_ports.split(","):
        return "scan", "scan_en"
    if start_ports.startswith("scan_in"):
        return "scan", "scan_in ports"
    if end_ports.startswith("scan_out"):
        return "scan", "scan_out ports (chain ends)"
    if end == "-":
        return "unclassified", "no early path in this mode"
    if "u_macro/" in end:
        unit = "chunk_ram" if end.startswith("u_chunk_buffer") else "lane_ram"
        port = re.sub(r"\[.*", "", end.rpartition("/")[2])
        return "register file inputs", f"{unit} {port}"
    if end.endswith("/SI"):
        return "scan", "SI pins"
    if end.endswith("/SE"):
        return "scan", "SE pins"
    if row["start_clock"] != row["end_clock"] or "first_stage" in end:
        return "crossings", f"{row['start_clock']} to {row['end_clock']}"
    if "/" not in row["start"] or "/" not in end:
        port = row["start"] if "/" not in row["start"] else end
        return "ports", re.sub(r"\[\d+\]", "", port)
    return "register to register", re.sub(r"\[\d+\].*|\$.*", "", end.rpartition("/")[0]).rsplit(".", 1)[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--slow-libs", required=True)
    parser.add_argument("--typical-libs", required=True)
    arguments = parser.parse_args()
    directory = Path(arguments.dir)

    # Each buffer is classed by the mode whose early path through it has the least slack.
    modes = arguments.modes.split()
    chosen = {}
    for mode in modes:
        for row in read_table(directory / f"hold_buffers_{mode}_FF.tsv", COLUMNS):
            row["mode"] = mode
            held = chosen.get(row["buffer"])
            if held is None or (row["slack"] != "-" and (held["slack"] == "-" or float(row["slack"]) < float(held["slack"]))):
                chosen[row["buffer"]] = row
    rows = list(chosen.values())
    slow = leakage_by_cell(arguments.slow_libs.split())
    typical = leakage_by_cell(arguments.typical_libs.split())
    for row in rows:
        for corner, table in (("SS", slow), ("TT", typical)):
            if row["master"] not in table:
                fail(f"{row['master']} has no leakage in the {corner} Liberty")

    totals = defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    details = defaultdict(lambda: [0, 0.0])
    for row in rows:
        group, detail = classify(row)
        row["class"] = group
        entry = totals[group]
        entry[0] += 1
        entry[1] += float(row["area"])
        entry[2] += slow[row["master"]]
        entry[3] += typical[row["master"]]
        details[(group, detail)][0] += 1
        details[(group, detail)][1] += float(row["area"])

    count = len(rows)
    print(f"Hold buffers (hold<N>) in the final layout: {count}, classed by the early path of least slack through each at FF")
    binding = defaultdict(int)
    for row in rows:
        binding[row["mode"] if row["slack"] != "-" else "none"] += 1
    print("Mode of that path: " + ", ".join(f"{mode} {number}" for mode, number in sorted(binding.items())))
    print()
    print(f"{'class':<22} {'buffers':>7} {'share':>6} {'area um2':>9} {'leak SS nW':>11} {'leak TT nW':>11}")
    order = ["register file inputs", "crossings", "scan", "ports", "register to register", "unclassified"]
    for group in order:
        number, area, leak_slow, leak_typical = totals.get(group, [0, 0.0, 0.0, 0.0])
        print(f"{group:<22} {number:>7} {100.0 * number / count:>5.1f}% {area:>9.2f} {leak_slow:>11.1f} {leak_typical:>11.1f}")
    number, area, leak_slow, leak_typical = [sum(values[i] for values in totals.values()) for i in range(4)]
    print(f"{'all':<22} {number:>7} {100.0:>5.1f}% {area:>9.2f} {leak_slow:>11.1f} {leak_typical:>11.1f}")
    print()

    print("By endpoint within each class")
    modes_of = defaultdict(lambda: defaultdict(int))
    for row in rows:
        modes_of[classify(row)][row["mode"] if row["slack"] != "-" else "none"] += 1
    for (group, detail), (number, area) in sorted(details.items(), key=lambda item: (order.index(item[0][0]), -item[1][0])):
        binding_modes = ", ".join(f"{mode} {value}" for mode, value in sorted(modes_of[(group, detail)].items()))
        print(f"  {group:<22} {detail:<32} {number:>6} {area:>8.2f} um2  ({binding_modes})")
    print()

    masters = defaultdict(int)
    for row in rows:
        masters[row["master"]] += 1
    print("Masters: " + ", ".join(f"{name} {number}" for name, number in sorted(masters.items(), key=lambda item: -item[1])))
    print()

    # chain-end flops whose own output carries a chain for scan_out
    shared = defaultdict(int)
    for row in rows:
        if classify(row)[1].startswith("scan_out") and row["start"] != "-":
            shared[row["start"]] += 1
    if shared:
        print("Chain-end outputs that carry scan_out hold buffers ahead of their functional loads")
        for start, number in sorted(shared.items(), key=lambda item: -item[1]):
            print(f"  {number:>3} buffers after {start}")
        print()

    # clock arrivals at the register files against their launch registers
    for corner in ("FF", "SS"):
        clocks = read_table(directory / f"macro_clocks_func48_{corner}.tsv", CLOCK_COLUMNS)
        print(f"Register file clock pins against their launch registers, func48 {corner}, early arrivals (ps)")
        print(f"  {'macro':<40} {'pin':<5} {'macro':>7} {'flops':>5} {'mean':>7} {'early by':>8}")
        for clock in clocks:
            early = float(clock["launch_mean"]) - float(clock["macro_arrival"])
            print(f"  {clock['macro']:<40} {clock['clock_pin']:<5} {float(clock['macro_arrival']):>7.1f} "
                  f"{clock['launch_flops']:>5} {float(clock['launch_mean']):>7.1f} {early:>8.1f}")
        offsets = [float(clock["launch_mean"]) - float(clock["macro_arrival"]) for clock in clocks]
        print(f"  early by {min(offsets):.1f} to {max(offsets):.1f} ps, mean {sum(offsets) / len(offsets):.1f} ps")
        print()

    # what an earlier macro clock would save: the delay each register file pin still needs
    pins = {}
    for row in rows:
        if row["class"] != "register file inputs":
            continue
        pin = pins.setdefault(row["end"], dict(buffers=0, slack=float(row["slack"]),
                                               chain=int(row["chain_buffers"]), delay=float(row["chain_delay"])))
        pin["buffers"] += 1
    actual = sum(pin["buffers"] for pin in pins.values())
    print(f"Register file pins with hold buffers: {len(pins)}, {actual} buffers")
    print("Buffers the repair would need with the macro clocks earlier at FF, from each pin's slack and chain")
    print("(the model rounds each pin's need to whole buffers; the last column scales it to the actual count)")
    print(f"{'earlier by':>11} {'modelled':>9} {'scaled':>7}")
    modelled = {}
    for shift in (0, 5, 10, 15, 20, 30):
        left = 0
        for pin in pins.values():
            step = pin["delay"] / pin["chain"] if pin["chain"] else 15.0
            needed = pin["delay"] - (pin["slack"] - REPAIR_MARGIN) - shift
            left += min(pin["buffers"], math.ceil(needed / step)) if needed > 0 else 0
        modelled[shift] = left
        scaled = round(actual * left / modelled[0]) if modelled[0] else 0
        print(f"{shift:>8} ps {left:>9} {scaled:>7}")


if __name__ == "__main__":
    main()
