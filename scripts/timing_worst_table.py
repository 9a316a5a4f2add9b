#!/usr/bin/env python3
"""Worst setup and hold paths of the final layout, each with its class and what limits it."""

import argparse
import re
import sys
from pathlib import Path

PIN_LINE = re.compile(r"^\s*(?:(\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)\s+\((.*)\)\s*$")
VALUE_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.+?)\s*$")
TOTAL_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+(data arrival time|data required time)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", re.M)
CLOCK_PINS = ("/CLK", "/clk", "/rclk", "/wclk", "/GCLK")


def fail(message):
    print(f"timing_worst_table: {message}", file=sys.stderr)
    sys.exit(1)


def parse_report(path):
    if not path.is_file():
        fail(f"no report at {path}")
    text = path.read_text()
    chunks = text.split("Startpoint: ")[1:]
    if not chunks:
        fail(f"{path} holds no path")
    return [parse_path(chunk, path) for chunk in chunks]


def parse_path(chunk, path):
    header = {}
    for key in ("Endpoint", "Path Group", "Path Type"):
        match = re.search(rf"^{key}: (\S+.*)$", chunk, re.M)
        if not match:
            fail(f"{path}: a path has no '{key}' line")
        header[key] = match.group(1).strip()
    start = chunk.split()[0]
    end = header["Endpoint"].split()[0]
    slack = SLACK_LINE.search(chunk)
    if not slack:
        fail(f"{path}: the path from {start} has no slack line")

    launch, capture, section = [], [], 0
    values = {}
    for line in chunk.splitlines():
        if TOTAL_LINE.match(line):
            section += 1
            continue
        pin = PIN_LINE.match(line)
        if pin:
            fanout, delay, time, _, name, cell = pin.groups()
            entry = dict(fanout=fanout, delay=float(delay), time=float(time), pin=name, cell=cell)
            (launch if section == 0 else capture).append(entry)
            continue
        value = VALUE_LINE.match(line)
        if value and section == 1:
            values[value.group(3)] = (float(value.group(1)), float(value.group(2)))
        elif value and section == 0 and value.group(3).startswith("clock ") and "edge" in value.group(3):
            values["launch edge"] = (float(value.group(1)), float(value.group(2)))

    begin = next((index for index, entry in enumerate(launch)
                  if entry["pin"] == start or entry["pin"].startswith(start + "/")), None)
    if begin is None:
        fail(f"{path}: cannot find the startpoint {start} in its path")
    first = launch[begin]
    from_clock_pin = first["pin"].endswith(CLOCK_PINS)
    launch_edge = values.get("launch edge", (0.0, 0.0))[1]
    launch_latency = first["time"] - launch_edge if from_clock_pin else 0.0
    data = launch[begin + 1:] if from_clock_pin else launch[begin:]
    if not data:
        fail(f"{path}: the path from {start} has no data pins")
    clock_to_output = data[0]["delay"] if from_clock_pin else 0.0
    cells = [entry for entry in data[1:] if entry["fanout"] is not None]
    wires = [entry for entry in data if entry["fanout"] is None]
    hold_buffers = [entry for entry in cells if entry["pin"].startswith("hold")]

    capture_edge = next((value[1] for key, value in values.items() if key.startswith("clock ") and "edge" in key), None)
    capture_pin = next((entry for entry in capture if entry["pin"].startswith(end + "/")), None)
    capture_latency = None
    if capture_pin is not None and capture_edge is not None:
        capture_latency = capture_pin["time"] - capture_edge

    ports = [entry["pin"] for entry in launch[begin:] if entry["cell"] in ("in", "out")]
    return dict(
        start=start, end=end, group=header["Path Group"], kind=header["Path Type"],
        slack=float(slack.group(1)), launch_latency=launch_latency, capture_latency=capture_latency,
        clock_to_output=clock_to_output, start_cell=first["cell"],
        end_cell=data[-1]["cell"], end_pin=data[-1]["pin"],
        depth=len(cells), cell_delay=sum(entry["delay"] for entry in cells),
        wire_delay=sum(entry["delay"] for entry in wires),
        hold_count=len(hold_buffers), hold_delay=sum(entry["delay"] for entry in hold_buffers),
        macro_in_path=any("fakeregfile" in entry["cell"] for entry in data),
        cells=[(entry["cell"], entry["delay"]) for entry in cells],
        ports=ports, bounded=header["Path Group"] in ("path delay", "asynchronous"),
        values=values,
    )


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    return ".".join(parts[:-1]) if len(parts) > 1 else name


def path_class(path):
    names = (path["start"], path["end"])
    if path["ports"]:
        return "port"
    if path["end_pin"].endswith("/SI"):
        return "scan shift (SI)"
    if all("_reset.u_" in name for name in names):
        return "reset synchronizer"
    if path["bounded"] and path["start"].startswith("u_ingest.u_queue.entry_end"):
        return "crossing bound, entry-end select"
    if path["bounded"]:
        return "crossing bound"
    if "fakeregfile" in path["start_cell"] and "u_chunk_buffer" in path["start"]:
        return "chunk buffer read through the bank mux"
    if "fakeregfile" in path["start_cell"] or "fakeregfile" in path["end_cell"]:
        return "register file " + ("read" if "fakeregfile" in path["start_cell"] else "write")
    if any(".u_scheduler.g_model" in name for name in names):
        return "rate-model loop"
    if any("u_rs_encoder" in name for name in names):
        return "Reed-Solomon"
    if path["end"].startswith("u_core.u_packetizer.available"):
        return "packetizer byte count"
    if any(name.startswith("u_chunk_buffer") for name in names):
        return "chunk buffer (" + unit_of(path["end"]).replace("u_chunk_buffer.", "") + ")"
    return "other: " + unit_of(path["end"])


def setup_limit(path):
    data = path["clock_to_output"] + path["cell_delay"] + path["wire_delay"]
    skew = (path["launch_latency"] - path["capture_latency"]) if path["capture_latency"] is not None else 0.0
    if path["ports"]:
        return "port budget"
    if "fakeregfile" in path["start_cell"] and path["clock_to_output"] > 0.25 * data:
        return f"macro clock-to-output {path['clock_to_output']:.0f} ps"
    if path["hold_delay"] > 0.2 * data:
        return f"{path['hold_count']} hold buffers, {path['hold_delay']:.0f} ps"
    if path["wire_delay"] > 0.3 * data:
        return f"wire {path['wire_delay']:.0f} ps"
    if skew > 40:
        return f"clock skew {skew:.0f} ps"
    return f"logic depth {path['depth']} cells"


def hold_limit(path):
    skew = (path["capture_latency"] - path["launch_latency"]) if path["capture_latency"] is not None else 0.0
    library = path["values"].get("library hold time", (0.0, 0.0))[0]
    if path["ports"]:
        return "port budget"
    if "fakeregfile" in path["end_cell"]:
        return f"macro hold time {library:.0f} ps"
    if skew > 20:
        return f"clock skew {skew:.0f} ps"
    if path["depth"] <= 1:
        return f"short path ({path['depth']} cells), library hold {library:.0f} ps"
    return f"clock skew {skew:.0f} ps against {path['depth']} cells"


def short(name, width=58):
    name = name.replace("$_", "$").replace("_ASAP7_75t", "")
    return name if len(name) <= width else "..." + name[-(width - 3):]


def table(title, rows, limit):
    print(title)
    print()
    header = f"{'slack':>7}  {'class':<32} {'limit':<34} {'skew':>5} {'depth':>5}  start -> end"
    print(header)
    print("-" * len(header))
    for path in rows:
        if path["capture_latency"] is None or path["ports"]:
            skew = "-"
        elif path["kind"] == "max":
            skew = f"{path['launch_latency'] - path['capture_latency']:.0f}"
        else:
            skew = f"{path['capture_latency'] - path['launch_latency']:.0f}"
        pin = path["end_pin"].rpartition("/")[2] if "/" in path["end_pin"] else "port"
        print(f"{path['slack']:>7.1f}  {path_class(path):<32} {limit(path):<34} {skew:>5} {path['depth']:>5}  "
              f"{short(path['start'], 50)} -> {short(path['end'], 56)}/{pin}")
    print()


def worst(paths, count):
    seen, chosen = set(), []
    for path in sorted(paths, key=lambda item: item["slack"]):
        if path["end"] in seen:
            continue
        seen.add(path["end"])
        chosen.append(path)
        if len(chosen) == count:
            break
    return chosen


def summary_value(directory, tag, key):
    path = directory / f"worst_{tag}.txt"
    if not path.is_file():
        fail(f"no summary at {path}")
    match = re.search(rf"^{key} (-?[\d.]+)$", path.read_text(), re.M)
    if not match:
        fail(f"{path} has no '{key}' line")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    arguments = parser.parse_args()
    directory = Path(arguments.dir)
    modes = arguments.modes.split()

    print("Worst paths of the final layout (ps; skew is the part of the clock arrivals that works against the check)")
    print()
    setup = parse_report(directory / "setup_func48_SS.rpt")
    print(f"func48 SS setup worst {summary_value(directory, 'func48_SS', 'setup worst'):.1f}, "
          f"hold worst {summary_value(directory, 'func48_SS', 'hold worst'):.1f}")
    print()
    table("Setup, func48 at SS, ten worst endpoints", worst(setup, 10), setup_limit)

    classes = {}
    parts = parse_report(directory / "parts_func48_SS.rpt")
    for path in sorted(setup + parts, key=lambda item: item["slack"]):
        classes.setdefault(path_class(path), path)
    table("Setup, func48 at SS, worst endpoint of each class", list(classes.values()), setup_limit)
    print("Cells that take the most delay on each class's worst path (master, ps; SLVT masters end in _SL)")
    print()
    for name, path in classes.items():
        slowest = sorted(path["cells"], key=lambda cell: -cell[1])[:4]
        listed = ", ".join(f"{short(cell, 30)} {delay:.0f}" for cell, delay in slowest)
        slvt = sum(1 for cell, _ in path["cells"] if cell.endswith("_SL"))
        print(f"  {name}: {listed}; {slvt} of {len(path['cells'])} cells SLVT")
    print()

    from_files = parse_report(directory / "regfile_from_func48_SS.rpt")
    to_files = parse_report(directory / "regfile_to_func48_SS.rpt")
    table("ESTIMATE (typical-only register file views, 10% derate): setup from register file outputs, func48 SS",
          worst(from_files, 5), setup_limit)
    table("ESTIMATE (typical-only register file views, 10% derate): setup into register file inputs, func48 SS",
          worst(to_files, 5), setup_limit)

    for mode in modes:
        hold = parse_report(directory / f"hold_{mode}_FF.rpt")
        print(f"{mode} FF hold worst {summary_value(directory, f'{mode}_FF', 'hold worst'):.1f}, "
              f"setup worst {summary_value(directory, f'{mode}_FF', 'setup worst'):.1f}")
        table(f"Hold, {mode} at FF, ten worst endpoints", worst(hold, 10), hold_limit)
        into_files = parse_report(directory / f"regfile_hold_{mode}_FF.rpt")
        table(f"ESTIMATE (typical-only register file views): hold into register file inputs, {mode} FF",
              worst(into_files, 3), hold_limit)


if __name__ == "__main__":
    main()
