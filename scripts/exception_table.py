#!/usr/bin/env python3
"""Timing exceptions by mode, with the endpoints each covers checked against its reason."""

import argparse
import fnmatch
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["mode", "index", "command", "site", "from", "to", "value", "endpoint", "launch"]
BIT = re.compile(r"^(?P<bus>.*?)(\[(?P<bit>\d+)\])?(\$_[A-Za-z0-9_]+)?$")


def fail(message):
    print(f"exception_table: {message}", file=sys.stderr)
    sys.exit(1)


def split_register(instance):
    match = BIT.match(instance)
    bit = match.group("bit")
    return match.group("bus"), int(bit) if bit is not None else None


def bus_of_pin(pin):
    instance, _, name = pin.rpartition("/")
    if not instance:
        return split_register(pin)[0], None, "port"
    bus, bit = split_register(instance)
    return bus, bit, name


def group_buses(pins):
    """Pins grouped by register bus, as 'bus[low:high]/PIN (width)'."""
    buses = defaultdict(set)
    for pin in pins:
        bus, bit, name = bus_of_pin(pin)
        buses[(bus, name)].add(bit)
    lines = []
    for (bus, name), bits in sorted(buses.items()):
        numbered = sorted(bit for bit in bits if bit is not None)
        if numbered:
            lines.append((f"{bus}[{numbered[-1]}:{numbered[0]}]/{name}", len(bits)))
        else:
            lines.append((f"{bus}/{name}", len(bits)))
    return lines


def read_crossings(config_path):
    try:
        config = tomllib.loads(Path(config_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config_path}: {error}")
    crossings = config.get("crossing")
    if not crossings:
        fail(f"{config_path} has no [[crossing]] entries")
    for crossing in crossings:
        if "scheme" not in crossing or "from" not in crossing:
            fail(f"a [[crossing]] entry in {config_path} has no scheme or from")
    return crossings, config.get("inserted", [])


def crossing_of(register, crossings):
    """First [[crossing]] entry whose source pattern names this register or port."""
    bus, _ = split_register(register)
    for number, crossing in enumerate(crossings):
        for pattern in crossing["from"]:
            if fnmatch.fnmatchcase(bus, pattern) or fnmatch.fnmatchcase(register, pattern):
                return number
    return None


def is_first_stage(pin):
    instance = pin.rpartition("/")[0]
    bus = split_register(instance)[0]
    return bus.endswith("first_stage") or bus.endswith("_first") or bus.endswith(".u_first")


def read_mode(directory, mode):
    path = Path(directory) / f"exceptions_{mode}.tsv"
    if not path.is_file():
        fail(f"no endpoint table for mode {mode} ({path})")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the expected header")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number} has {len(fields)} fields, not {len(COLUMNS)}")
        rows.append(dict(zip(COLUMNS, fields)))
    if not rows:
        fail(f"{path} lists no exception")
    summary = Path(directory) / f"exceptions_{mode}_clocks.txt"
    if not summary.is_file():
        fail(f"no clock summary for mode {mode} ({summary})")
    return rows, summary.read_text()


def explain(row, crossings, inserted_ports):
    """The reason an endpoint is covered and the [[crossing]] entries behind it, or None where
    the listed reasons don't explain it."""
    endpoint = row["endpoint"]
    launch = row["launch"].split()
    pin = endpoint.rpartition("/")[2]
    if row["command"] == "set_false_path":
        return ("scan flop D pin, idle while scan_en is high", ()) if pin == "D" else None
    if not launch:
        return None
    ports = [name for name in launch if "/" not in name and not name.startswith("u_") and "." not in name]
    if ports and len(ports) == len(launch):
        if all(fnmatch.fnmatchcase(port, pattern) for port in ports for pattern in ["*rst_n"]):
            if pin in ("RESETN", "SETN") and ".u_" in endpoint and "_reset." in endpoint:
                entries = tuple(sorted({crossing_of(port, crossings) for port in ports} - {None}))
                return f"reset synchronizer stage ({', '.join(ports)})", entries
            return None
        if all(any(fnmatch.fnmatchcase(port, pattern) for pattern in inserted_ports) for port in ports):
            return ("head of a scan chain (SI)", ()) if pin == "SI" else None
        return None
    entries = {crossing_of(name, crossings) for name in launch}
    if None in entries:
        return None
    schemes = {crossings[entry]["scheme"] for entry in entries}
    entries = tuple(sorted(entries))
    if schemes <= {"synchroniser", "reset"}:
        return ("synchronizer first stage", entries) if is_first_stage(endpoint) else None
    if schemes == {"qualified"}:
        return "qualified field", entries
    return ("synchronizer first stage", entries) if is_first_stage(endpoint) else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--config", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--signoff", default="build/signoff/itchen_frl/report.json")
    arguments = parser.parse_args()

    crossings, inserted = read_crossings(arguments.config)
    inserted_ports = [port for entry in inserted for port in entry.get("ports", [])]
    modes = arguments.modes.split()
    if not modes:
        fail("no modes given")

    sites = set()
    pin_exceptions = 0
    unexplained_total = 0
    case_sites = set()
    entry_counts = defaultdict(int)
    print("Timing exceptions by mode (SS)")
    print()
    for mode in modes:
        rows, clock_summary = read_mode(arguments.dir, mode)
        by_index = defaultdict(list)
        for row in rows:
            by_index[int(row["index"])].append(row)
        print(f"== {mode}")
        print(f"{'#':>3}  {'command':<18} {'from':<12} {'to':<12} {'endpoints':>9} {'explained':>9}  site")
        covered = {}
        mode_endpoints = 0
        details = []
        for index in sorted(by_index):
            group = by_index[index]
            first = group[0]
            command = first["command"]
            sites.add(first["site"])
            if command == "set_case_analysis":
                case_sites.add(first["site"])
                print(f"{index:>3}  {'case ' + first['value']:<18} {first['from']:<25} {first['endpoint']:>30}  {first['site']}")
                continue
            if first["value"] == "unhandled":
                fail(f"{mode} exception {index} ({command} at {first['site']}) is of a kind this table cannot count")
            if first["endpoint"] == "same":
                count = covered.get(index - 1)
                if count is None:
                    fail(f"{mode} exception {index} is a hold-only false path without a bound before it")
                explained_count = count[1]
            else:
                endpoints = [row for row in group if row["endpoint"] != "-"]
                reasons = [explain(row, crossings, inserted_ports) for row in endpoints]
                count = (len(endpoints), sum(reason is not None for reason in reasons))
                explained_count = count[1]
                if endpoints:
                    details.append((index, first, endpoints, reasons))
            covered[index] = count
            mode_endpoints += count[0]
            pin_exceptions += count[0]
            print(f"{index:>3}  {command:<18} {first['from']:<12} {first['to']:<12} {count[0]:>9} {explained_count:>9}  {first['site']}")
        print(f"     endpoints covered in {mode}, bound and hold counted apart: {mode_endpoints}")
        print()

        for index, first, endpoints, reasons in details:
            print(f"-- {mode} #{index} {first['command']} {first['from']} -> {first['to'] or 'any'} ({first['site']})")
            by_reason = defaultdict(list)
            for row, reason in zip(endpoints, reasons):
                label = reason[0] if reason else "UNEXPLAINED"
                by_reason[label].append(row)
                for entry in reason[1] if reason else ():
                    entry_counts[(mode, entry)] += 1
            for label in sorted(by_reason, key=lambda name: (name == "UNEXPLAINED", name)):
                group = by_reason[label]
                print(f"   {label}: {len(group)}")
                if label == "UNEXPLAINED":
                    unexplained_total += len(group)
                sources = defaultdict(set)
                for row in group:
                    for name in row["launch"].split():
                        sources[bus_of_pin(row["endpoint"])[0]].add(split_register(name)[0])
                buses = group_buses([row["endpoint"] for row in group])
                if len(buses) > 40:
                    units = defaultdict(int)
                    for row in group:
                        parent = bus_of_pin(row["endpoint"])[0].rpartition(".")[0] or "(top)"
                        units[re.sub(r"\[\d+\]", "[*]", parent)] += 1
                    buses = sorted(units.items())
                    print("     (by unit)")
                for bus, width in buses:
                    launch = sorted(sources.get(bus.split("[")[0].rsplit("/", 1)[0], []))
                    shown = ", ".join(launch[:4]) + (f" and {len(launch) - 4} more" if len(launch) > 4 else "")
                    print(f"     {width:>5}  {bus}" + (f"  <-  {shown}" if shown else ""))
            print()
        print(clock_summary.rstrip())
        print()

    print("== endpoints by [[crossing]] entry (an endpoint fed by sources of two entries counts in both)")
    print(f"{'scheme':<13} " + " ".join(f"{mode:>7}" for mode in modes) + "  sources")
    for number, crossing in enumerate(crossings):
        counts = " ".join(f"{entry_counts[(mode, number)]:>7}" for mode in modes)
        print(f"{crossing['scheme']:<13} {counts}  {', '.join(crossing['from'])}")
    print()

    print("== totals")
    print(f"exception commands (distinct call sites over the modes): {len(sites)}, of which case analysis {len(case_sites)}")
    print(f"endpoints covered, summed over the modes with bound and hold counted apart: {pin_exceptions}")
    print(f"endpoints that no listed reason explains: {unexplained_total}")
    signoff = Path(arguments.signoff)
    if signoff.is_file():
        figures = json.loads(signoff.read_text()).get("figures", {})
        print(f"sign-off's record: {figures.get('exceptions')} exceptions, {figures.get('excepted_endpoints')} excepted endpoints")
    else:
        print(f"sign-off's record: not found at {signoff}")


if __name__ == "__main__":
    main()
