#!/usr/bin/env python3
"""Early paths into the chunk_ram inputs and the scan enable pins, set beside another database's."""

import argparse
import csv
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

PATH_COLUMNS = ["class", "port", "endpoint", "slack", "startpoint", "start_master", "launch_clock", "launch_arrival",
                "capture_clock", "capture_arrival", "uncertainty", "pessimism", "hold_time", "clock_to_output",
                "data_delay", "cells", "driver", "driver_master", "driver_vt", "slvt", "lvt", "other_vt", "path_cells",
                "launch_depth", "launch_hang", "launch_delays", "launch_gate", "capture_depth", "capture_hang",
                "capture_gate", "launch_branch", "capture_branch", "setup", "setup_group"]
FANOUT_COLUMNS = ["kind", "name", "master", "vt", "level", "fanout"]
SCAN_CLOCK_COLUMNS = ["clock_pin", "master", "early", "late", "root", "depth"]
# Hold repair aims this far above zero (flow/cts_repair.tcl), so a pin below it takes a cell.
REPAIR_MARGIN = 5.0
CLASSES = [("chunk_ram", "wdata_in", "chunk_ram write data (wdata_in), func48 FF"),
           ("scan_en", "SE", "scan enable pins from scan_en, func48 FF")]


def fail(message):
    print(f"hold_trace_table: {message}", file=sys.stderr)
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


def read_paths(path):
    rows = read_table(path, PATH_COLUMNS)
    for row in rows:
        for key in ("slack", "launch_arrival", "capture_arrival", "pessimism", "hold_time", "clock_to_output",
                    "data_delay"):
            row[key] = float(row[key])
        for key in ("cells", "slvt", "lvt", "other_vt", "launch_depth", "launch_hang", "launch_delays",
                    "capture_depth", "capture_hang"):
            row[key] = int(row[key])
        row["setup"] = None if row["setup"] == "-" else float(row["setup"])
    return rows


def vt_of(master):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if master.endswith(suffix):
            return vt
    return "other"


def short_master(master):
    return master.replace("_ASAP7_75t", "")


def stem(endpoint):
    """The endpoint without the synthesis suffix of its instance, for pins renamed between netlists."""
    return re.sub(r"\$_[A-Za-z0-9_]+(?=/)", "", endpoint)


class Run:
    def __init__(self, directory, label):
        self.directory = directory
        self.label = label
        rows = read_paths(directory / "hold_trace_paths_func48_FF.tsv")
        self.slow = {row["endpoint"]: row for row in read_paths(directory / "hold_trace_paths_func48_SS.tsv")}
        self.rows = rows
        self.by_endpoint = {row["endpoint"]: row for row in rows}
        self.by_stem = defaultdict(list)
        for row in rows:
            self.by_stem[stem(row["endpoint"])].append(row)
        self.fanout = read_table(directory / "hold_trace_fanout_func48_FF.tsv", FANOUT_COLUMNS)
        self.scan_clock = read_table(directory / "hold_trace_scan_clock_shift_FF.tsv", SCAN_CLOCK_COLUMNS)
        for group, port, _ in CLASSES:
            if not self.pins(group, port):
                fail(f"{directory} has no {group} path to a {port} pin")

    def pins(self, group, port):
        return [row for row in self.rows if row["class"] == group and row["port"] == port]

    def match(self, endpoint):
        if endpoint in self.by_endpoint:
            return self.by_endpoint[endpoint], ""
        found = self.by_stem.get(stem(endpoint), [])
        if len(found) == 1:
            return found[0], "by stem"
        return None, "no match"


def pin_label(endpoint):
    return endpoint.replace("u_chunk_buffer.", "").replace(".u_ram.u_macro", "")


def row_text(label, row):
    vt_mix = f"{row['slvt']}/{row['lvt']}/{row['other_vt']}"
    driver = f"{short_master(row['driver_master'])} {row['driver_vt']}"
    return (f"{label:<8} {row['slack']:>8.2f} {row['launch_arrival']:>7.1f} {row['capture_arrival']:>7.1f} "
            f"{row['launch_arrival'] - row['capture_arrival']:>6.1f} {row['pessimism']:>6.1f} "
            f"{row['clock_to_output']:>5.1f} {row['data_delay']:>6.1f} {row['cells']:>5} {driver:<21} {vt_mix:>7} "
            f"{short_master(row['start_master']):<14} {row['capture_clock']}")


def worst_table(first, second, group, port, title, count):
    if second:
        print(f"Worst {count} {title} in {first.label}, and the same pins in {second.label}")
    else:
        print(f"Worst {count} {title} in {first.label}")
    print("  lead = launch - capture; crpr is credited to the check; Vt S/L/o counts the data path cells")
    print(f"  {'pin':<44} {'run':<8} {'slack':>8} {'launch':>7} {'capture':>7} {'lead':>6} {'crpr':>6} "
          f"{'c-q':>5} {'data':>6} {'cells':>5} {'driver':<21} {'S/L/o':>7} {'launch cell':<14} clock")
    rows = sorted(first.pins(group, port), key=lambda row: row["slack"])[:count]
    missing = 0
    for row in rows:
        print(f"  {pin_label(row['endpoint']):<44} {row_text(first.label, row)}")
        if not second:
            continue
        other, how = second.match(row["endpoint"])
        if other is None:
            missing += 1
            print(f"  {'':<44} {second.label:<8} no pin of this name")
        else:
            note = f"  ({how}: {pin_label(other['endpoint'])})" if how else ""
            print(f"  {'':<44} {row_text(second.label, other)}{note}")
    if second:
        print(f"  {len(rows) - missing} of {len(rows)} matched in {second.label}")
    print()


def mean(values):
    values = list(values)
    return statistics.mean(values) if values else float("nan")


def class_summary(runs, group, port, title, count):
    print(f"Summary, {title} (means in ps)")
    print(f"  {'':<8} {'':>5} {'':>7} {'':>7}   {f'worst {count}':<29}   all pins")
    print(f"  {'run':<8} {'pins':>5} {'under 5':>7} {'worst':>7}   {'launch capture   data cells':<29}   "
          f"launch capture   data cells")
    for run in runs:
        pins = run.pins(group, port)
        worst = sorted(pins, key=lambda row: row["slack"])[:count]
        critical = sum(row["slack"] < REPAIR_MARGIN for row in pins)

        def figures(rows):
            return (f"{mean(r['launch_arrival'] for r in rows):>6.1f} {mean(r['capture_arrival'] for r in rows):>7.1f} "
                    f"{mean(r['data_delay'] for r in rows):>6.1f} {mean(r['cells'] for r in rows):>5.2f}")
        print(f"  {run.label:<8} {len(pins):>5} {critical:>7} {worst[0]['slack']:>7.1f}   {figures(worst):<29}   "
              f"{figures(pins)}")
    print()


def bank_key(row):
    found = re.search(r"bank\[(\d+)\]", row["endpoint"])
    return int(found.group(1)) if found else -1


def chunk_banks(runs):
    print("chunk_ram write data by bank, func48 FF (means over each bank's 64 pins)")
    print("  hang = clock cells from the root mux down to the tap, delay buffer or gate of the branch")
    print(f"  {'bank':<5} {'run':<8} {'launch hang':>11} {'delays':>6} {'capture hang':>12} {'launch':>7} "
          f"{'capture':>7} {'lead':>6} {'crpr':>6} {'worst':>7} {'under 5':>7}")
    banks = sorted({bank_key(row) for row in runs[0].pins("chunk_ram", "wdata_in")})
    for bank in banks:
        for run in runs:
            rows = [row for row in run.pins("chunk_ram", "wdata_in") if bank_key(row) == bank]
            if not rows:
                print(f"  {bank:<5} {run.label:<8} no pins")
                continue
            hangs = Counter(row["launch_hang"] for row in rows)
            delays = Counter(row["launch_delays"] for row in rows)
            captures = Counter(row["capture_hang"] for row in rows)
            launch = mean(row["launch_arrival"] for row in rows)
            capture = mean(row["capture_arrival"] for row in rows)
            print(f"  {bank:<5} {run.label:<8} {'/'.join(map(str, sorted(hangs))):>11} "
                  f"{'/'.join(map(str, sorted(delays))):>6} {'/'.join(map(str, sorted(captures))):>12} "
                  f"{launch:>7.1f} {capture:>7.1f} {launch - capture:>6.1f} {mean(r['pessimism'] for r in rows):>6.1f} "
                  f"{min(r['slack'] for r in rows):>7.2f} {sum(r['slack'] < REPAIR_MARGIN for r in rows):>7}")
    print()


def chunk_vt(runs):
    print(f"Cells on the early paths into chunk_ram with less than {REPAIR_MARGIN:.0f} ps of hold, func48 FF")
    print("  data path cells counted once each; launch registers apart")
    print(f"  {'run':<8} {'port':<9} {'pins':>5} {'SLVT':>5} {'LVT':>5} {'other':>5}   launch SLVT, LVT")
    for run in runs:
        ports = sorted({row["port"] for row in run.rows if row["class"] == "chunk_ram"})
        total_cells = {}
        total_launch = {}
        total_pins = 0
        for port in ports + ["all"]:
            if port == "all":
                cells, launch, pins = total_cells, total_launch, total_pins
            else:
                critical = [row for row in run.pins("chunk_ram", port) if row["slack"] < REPAIR_MARGIN]
                if not critical:
                    continue
                cells = {}
                for row in critical:
                    for entry in filter(None, row["path_cells"].split(",")):
                        name, master = entry.split("=")
                        cells[name] = master
                launch = {row["startpoint"]: row["start_master"] for row in critical}
                pins = len(critical)
                total_cells.update(cells)
                total_launch.update(launch)
                total_pins += pins
            vts = Counter(vt_of(master) for master in cells.values())
            launch_vts = Counter(vt_of(master) for master in launch.values())
            print(f"  {run.label:<8} {port:<9} {pins:>5} {vts['SLVT']:>5} {vts['LVT']:>5} "
                  f"{sum(vts.values()) - vts['SLVT'] - vts['LVT']:>5}   {launch_vts['SLVT']}, {launch_vts['LVT']}")
    print()


def scan_tree(runs):
    print("scan_en fanout through buffers and inverters (the database's own tree, before hold repair)")
    for run in runs:
        cells = [row for row in run.fanout if row["kind"] == "cell"]
        sinks = [row for row in run.fanout if row["kind"] == "sink"]
        vts = Counter(row["vt"] for row in cells)
        levels = Counter(int(row["level"]) for row in cells)
        sink_levels = [int(row["level"]) for row in sinks if row["name"].endswith("/SE")]
        first = [row for row in cells if row["level"] == "1"]
        print(f"  {run.label}: {len(cells)} cells, {vts['SLVT']} SLVT, {vts['LVT']} LVT, "
              f"{len(cells) - vts['SLVT'] - vts['LVT']} other; depth to an SE pin {min(sink_levels) - 1} to "
              f"{max(sink_levels) - 1}, mean {mean(sink_levels) - 1:.2f}")
        print("    on the port net: " + ", ".join(f"{row['name']} {short_master(row['master'])} ({row['fanout']})"
                                               for row in first))
        print("    cells by level: " + ", ".join(f"{level} {levels[level]}" for level in sorted(levels)))
        by_vt_level = defaultdict(Counter)
        for row in cells:
            by_vt_level[int(row["level"])][row["vt"]] += 1
        slvt_levels = [f"{level} {by_vt_level[level]['SLVT']}" for level in sorted(by_vt_level)
                       if by_vt_level[level]["SLVT"]]
        print("    SLVT cells by level: " + (", ".join(slvt_levels) if slvt_levels else "none"))
        masters = Counter(short_master(row["master"]) for row in cells)
        print("    masters: " + ", ".join(f"{name} {number}" for name, number in masters.most_common(10)))
    print()


def scan_clock(runs):
    print("Clock arrival at the registers and gates of the scan enable pins")
    print("  scan_clk in shift at FF (early and late, ps), by root mux")
    for run in runs:
        roots = defaultdict(list)
        for row in run.scan_clock:
            roots[row["root"]].append(row)
        roots["all"] = run.scan_clock
        for root, rows in sorted(roots.items(), key=lambda item: (item[0] == "all", item[0])):
            early = [float(row["early"]) for row in rows]
            late = [float(row["late"]) for row in rows]
            print(f"    {run.label:<8} {root:<26} {len(rows):>5} pins  early {min(early):6.1f} to {max(early):6.1f}  "
                  f"late {min(late):6.1f} to {max(late):6.1f}, spread {max(late) - min(early):5.1f}, "
                  f"mean late {mean(late):6.1f}")
    print("  capture clock of each check in func48 at FF (late, ps), with the hold slack")
    for run in runs:
        clocks = defaultdict(list)
        for row in run.pins("scan_en", "SE"):
            clocks[row["capture_clock"]].append(row)
        for clock, rows in sorted(clocks.items()):
            captures = [row["capture_arrival"] for row in rows]
            print(f"    {run.label:<8} {clock:<10} {len(rows):>5} pins  capture {min(captures):6.1f} to "
                  f"{max(captures):6.1f}, mean {mean(captures):6.1f}; data {mean(r['data_delay'] for r in rows):6.1f}; "
                  f"slack worst {min(r['slack'] for r in rows):7.1f}, mean {mean(r['slack'] for r in rows):6.1f}, "
                  f"under 5 {sum(r['slack'] < REPAIR_MARGIN for r in rows)}")
    print()


def scan_setup(runs):
    print("Setup room of the scan enable paths, func48 SS (late paths from scan_en, the bound of each named)")
    print("  A hold cell ahead of a branch may take no more than the least setup slack below it.")
    for run in runs:
        groups = defaultdict(list)
        missing = 0
        for row in run.pins("scan_en", "SE"):
            slow = run.slow.get(row["endpoint"])
            if slow is None or slow["setup"] is None:
                missing += 1
                continue
            groups[(slow["setup_group"], row["capture_clock"])].append(slow["setup"])
        if missing:
            fail(f"{run.label}: {missing} scan enable pins have no late path at SS")
        every = [value for values in groups.values() for value in values]
        print(f"    {run.label:<8} all {len(every):>5} pins, worst {min(every):6.1f}, "
              f"under 250 ps {sum(value < 250 for value in every)}")
        for (group, clock), values in sorted(groups.items()):
            print(f"    {run.label:<8} {group:<11} to {clock:<10} {len(values):>5} pins, worst {min(values):6.1f}, "
                  f"mean {mean(values):6.1f}")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--against")
    parser.add_argument("--count", type=int, default=20)
    arguments = parser.parse_args()

    runs = [Run(Path(arguments.dir), Path(arguments.dir).name)]
    if arguments.against:
        runs.append(Run(Path(arguments.against), Path(arguments.against).name))
    if len(runs) == 2 and runs[0].label == runs[1].label:
        fail("both folders have the same name, which labels the runs")

    for group, port, title in CLASSES:
        if len(runs) == 2:
            worst_table(runs[0], runs[1], group, port, title, arguments.count)
            worst_table(runs[1], runs[0], group, port, title, arguments.count)
        else:
            worst_table(runs[0], None, group, port, title, arguments.count)
        class_summary(runs, group, port, title, arguments.count)
    chunk_banks(runs)
    chunk_vt(runs)
    scan_tree(runs)
    scan_setup(runs)
    scan_clock(runs)


if __name__ == "__main__":
    main()
