#!/usr/bin/env python3
"""Static IR drop of two layouts side by side: drop, current and grid by bin, region and class of cell."""

import argparse
import csv
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy

CLASSES = ["macros", "registers", "clock gates", "clock buffers", "hold buffers", "other logic"]


def fail(message):
    print(f"ir_compare: {message}", file=sys.stderr)
    sys.exit(1)


def need(path, what):
    path = Path(path)
    if not path.is_file():
        fail(f"no {what} at {path}")
    return path


def classify(instance, cell):
    if cell.startswith("fakeregfile") or cell.startswith("fakeram"):
        return "macros"
    if re.match(r"(S?DFF|SDF|DHL|DLL)", cell):
        return "registers"
    if cell.startswith("ICG"):
        return "clock gates"
    if instance.startswith("hold"):
        return "hold buffers"
    if re.match(r"(clkbuf|clkload|macro_clock_delay|scan_clock_delay)", instance):
        return "clock buffers"
    return "other logic"


class Layout:
    """One sign-off folder's drop map, solver inputs and cell names for one rail."""

    def __init__(self, folder, rail):
        folder = Path(folder)
        self.folder = folder
        script = need(folder / f"ir/{rail}.tcl", "drop analysis script").read_text()
        volts = re.search(r'set ::so::volts "([\d.eE+-]+)"', script)
        watts = re.search(r"set ::so::watts \[list (.*?)\]\n", script, re.S)
        if not volts or not watts:
            fail(f"{folder}/ir/{rail}.tcl has no supply voltage or instance power list")
        self.volts = float(volts.group(1))
        tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', watts.group(1))
        self.watts = {tokens[index].replace("\\", ""): float(tokens[index + 1]) for index in range(0, len(tokens), 2)}

        self.cells = {}
        with need(folder / "power/instances.tsv", "instance table").open() as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                self.cells[row["instance"]] = row["cell"]

        names, xs, ys, voltages = [], [], [], []
        with need(folder / f"ir/{rail}.voltage.csv", "voltage map").open() as handle:
            reader = csv.reader(handle)
            if next(reader, [None])[0] != "Instance":
                fail(f"{folder}/ir/{rail}.voltage.csv does not start with the expected header")
            for row in reader:
                names.append(row[0].replace("\\", ""))
                xs.append(float(row[3]))
                ys.append(float(row[4]))
                voltages.append(float(row[5]))
        self.names = names
        self.x = numpy.array(xs)
        self.y = numpy.array(ys)
        voltage = numpy.array(voltages)
        self.supply = self.volts if numpy.median(voltage) > self.volts / 2 else 0.0
        self.drop = numpy.abs(voltage - self.supply) * 1e3
        self.where = {name: index for index, name in enumerate(names)}
        missing = [name for name in self.watts if name not in self.where]
        if missing:
            fail(f"{len(missing)} instances of {folder}/ir/{rail}.tcl are not in the voltage map, {missing[0]} the first")

        segments = []
        with need(folder / f"ir/{rail}.current.csv", "current map").open() as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                segments.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])))
        if not segments:
            fail(f"{folder}/ir/{rail}.current.csv has no segments")
        self.segments = segments

    def current(self):
        """Current drawn by every instance in mA, at its terminal."""
        for name, power in self.watts.items():
            index = self.where[name]
            yield name, self.x[index], self.y[index], power / self.volts * 1e3

    def worst(self):
        index = int(numpy.argmax(self.drop))
        return self.names[index], self.x[index], self.y[index], self.drop[index]

    def drop_near(self, x, y, radius):
        near = (numpy.abs(self.x - x) <= radius) & (numpy.abs(self.y - y) <= radius)
        return float(self.drop[near].max()) if near.any() else float("nan")

    def grid(self):
        """Segments above M1, which the cells' own rail pieces do not change."""
        return {(a, round(xa, 3), round(ya, 3), b, round(xb, 3), round(yb, 3))
                for a, xa, ya, b, xb, yb, _ in self.segments if not (a == "M1" and b == "M1") and not (a == "M1" or b == "M1")}


def binned(values, x, y, size, shape, how="sum"):
    grid = numpy.zeros(shape) if how == "sum" else numpy.full(shape, numpy.nan)
    columns = numpy.clip((numpy.asarray(x) / size).astype(int), 0, shape[0] - 1)
    rows = numpy.clip((numpy.asarray(y) / size).astype(int), 0, shape[1] - 1)
    if how == "sum":
        numpy.add.at(grid, (columns, rows), values)
    else:
        grid = numpy.zeros(shape)
        numpy.maximum.at(grid, (columns, rows), values)
    return grid


def box(column, row, size):
    return f"({column * size:.0f}-{(column + 1) * size:.0f}, {row * size:.0f}-{(row + 1) * size:.0f})"


def write_png(path, grid, title):
    try:
        import matplotlib
        matplotlib.use("Agg")
        import matplotlib.pyplot as pyplot
    except ImportError:
        return False
    figure, axes = pyplot.subplots(figsize=(7, 5.5))
    image = axes.imshow(grid.T, origin="lower", cmap="inferno")
    figure.colorbar(image, ax=axes)
    axes.set_title(title)
    figure.savefig(path, dpi=120)
    pyplot.close(figure)
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="sign-off folder of the earlier layout")
    parser.add_argument("--after", required=True, help="sign-off folder of the later layout")
    parser.add_argument("--rails", default="VDD VSS")
    parser.add_argument("--bin", type=float, default=5.0, help="bin size in um")
    parser.add_argument("--region", type=float, default=20.0, help="region size in um")
    parser.add_argument("--radius", type=float, default=5.0, help="half width of the window around each worst point, um")
    parser.add_argument("--top", type=int, default=8)
    parser.add_argument("--png", help="folder for heat maps, if matplotlib is present")
    arguments = parser.parse_args()

    for rail in arguments.rails.split():
        before = Layout(arguments.before, rail)
        after = Layout(arguments.after, rail)
        width = max(before.x.max(), after.x.max())
        height = max(before.y.max(), after.y.max())
        print(f"Rail {rail} at {after.supply} V, drop in % of {after.volts} V; before {arguments.before}, after {arguments.after}")
        print()

        # worst and mean drop
        print(f"  {'':<30} {'before':>24} {'after':>24}")
        worst = {"before": before.worst(), "after": after.worst()}
        for label, (name, x, y, drop) in worst.items():
            print(f"  worst drop, {label:<18} {drop:8.2f} mV {100 * drop / 1e3 / before.volts:5.2f}%   "
                  f"at {name} ({x:.2f}, {y:.2f})")
        print(f"  {'mean drop over cell terminals':<30} {before.drop.mean():21.3f} mV {after.drop.mean():21.3f} mV")
        for label, (name, x, y, _) in worst.items():
            print(f"  {'worst within ' + format(arguments.radius, 'g') + ' um of ' + label + ' worst':<30} "
                  f"{before.drop_near(x, y, arguments.radius):21.2f} mV {after.drop_near(x, y, arguments.radius):21.2f} mV")
        print()

        # total current and by class
        totals = {}
        classes = {}
        for label, layout in (("before", before), ("after", after)):
            per_class = defaultdict(float)
            counts = defaultdict(int)
            for name, _, _, milliamps in layout.current():
                group = classify(name, layout.cells.get(name, ""))
                per_class[group] += milliamps
                counts[group] += 1
            totals[label] = sum(per_class.values())
            classes[label] = (per_class, counts)
        print(f"  total current: before {totals['before']:.3f} mA, after {totals['after']:.3f} mA "
              f"({totals['after'] - totals['before']:+.3f} mA)")
        print(f"  {'class':<16} {'cells before':>12} {'mA before':>10} {'cells after':>12} {'mA after':>10} {'change':>9}")
        for group in CLASSES:
            one, two = classes["before"], classes["after"]
            print(f"  {group:<16} {one[1][group]:>12} {one[0][group]:>10.3f} {two[1][group]:>12} {two[0][group]:>10.3f} "
                  f"{two[0][group] - one[0][group]:>+9.3f}")
        print()

        # current by bin and region
        size, coarse = arguments.bin, arguments.region
        shape = (int(width // size) + 1, int(height // size) + 1)
        regions = (int(width // coarse) + 1, int(height // coarse) + 1)
        maps = {}
        for label, layout in (("before", before), ("after", after)):
            entries = list(layout.current())
            xs = [entry[1] for entry in entries]
            ys = [entry[2] for entry in entries]
            amps = [entry[3] for entry in entries]
            maps[label] = dict(
                current=binned(amps, xs, ys, size, shape),
                region=binned(amps, xs, ys, coarse, regions),
                drop=binned(layout.drop, layout.x, layout.y, size, shape, "max"))
        share = maps["after"]["current"].max() / totals["after"] if totals["after"] else 0.0
        print(f"  busiest {size:g} um bin draws {maps['before']['current'].max():.4f} mA before, "
              f"{maps['after']['current'].max():.4f} mA after ({100 * share:.1f}% of the rail)")
        change = maps["after"]["region"] - maps["before"]["region"]
        order = numpy.argsort(-numpy.abs(change), axis=None)[:arguments.top]
        print(f"  biggest current changes by {coarse:g} um region (x, y in um): before, after, change in mA")
        for flat in order:
            column, row = numpy.unravel_index(flat, change.shape)
            print(f"    {box(column, row, coarse):<22} {maps['before']['region'][column, row]:8.4f} "
                  f"{maps['after']['region'][column, row]:8.4f} {change[column, row]:+8.4f}")
        rise = maps["after"]["drop"] - maps["before"]["drop"]
        order = numpy.argsort(-rise, axis=None)[:arguments.top]
        print(f"  biggest rises of the worst drop by {size:g} um bin: drop before, after (mV), current before, after (mA)")
        for flat in order:
            column, row = numpy.unravel_index(flat, rise.shape)
            print(f"    {box(column, row, size):<22} {maps['before']['drop'][column, row]:7.2f} {maps['after']['drop'][column, row]:7.2f}"
                  f"   {maps['before']['current'][column, row]:8.4f} {maps['after']['current'][column, row]:8.4f}")
        print()

        # cells around each worst point
        for label, (name, x, y, _) in worst.items():
            print(f"  cells within {arguments.radius:g} um of the {label} worst point ({x:.2f}, {y:.2f}), by class: "
                  "count and mA before, after")
            for group in CLASSES:
                figures = []
                for layout in (before, after):
                    count, amps = 0, 0.0
                    for other, cx, cy, milliamps in layout.current():
                        if abs(cx - x) <= arguments.radius and abs(cy - y) <= arguments.radius and \
                                classify(other, layout.cells.get(other, "")) == group:
                            count += 1
                            amps += milliamps
                    figures.append((count, amps))
                if figures[0][0] or figures[1][0]:
                    print(f"    {group:<16} {figures[0][0]:>5} {figures[0][1]:8.4f}   {figures[1][0]:>5} {figures[1][1]:8.4f}")
            heavy = sorted(((milliamps, other, cx, cy) for other, cx, cy, milliamps in after.current()
                            if abs(cx - x) <= arguments.radius and abs(cy - y) <= arguments.radius), reverse=True)[:4]
            print("    heaviest after: " + ", ".join(f"{other} {after.cells.get(other, '?')} {1e3 * milliamps:.1f} uA "
                                                     f"({cx:.2f}, {cy:.2f})" for milliamps, other, cx, cy in heavy))
            heavy = sorted(((milliamps, other, cx, cy) for other, cx, cy, milliamps in before.current()
                            if abs(cx - x) <= arguments.radius and abs(cy - y) <= arguments.radius), reverse=True)[:4]
            print("    heaviest before: " + ", ".join(f"{other} {before.cells.get(other, '?')} {1e3 * milliamps:.1f} uA "
                                                      f"({cx:.2f}, {cy:.2f})" for milliamps, other, cx, cy in heavy))
            for tag, layout in (("before", before), ("after", after)):
                stacks = [(abs(xa - x) + abs(ya - y), xa, ya, amps) for a, xa, ya, b, _, _, amps in layout.segments
                          if a == "M2" and b == "M3" and abs(ya - y) < 0.3]
                if stacks:
                    distance, xa, ya, amps = min(stacks)
                    print(f"    nearest rail via to M3 {tag}: ({xa:.2f}, {ya:.2f}), {distance:.2f} um away, {1e6 * amps:.1f} uA")
        print()

        # grid
        grid_before, grid_after = before.grid(), after.grid()
        print(f"  grid segments above M1: {len(grid_before)} before, {len(grid_after)} after, "
              f"{len(grid_before ^ grid_after)} differ in place")
        for tag, layout in (("before", before), ("after", after)):
            layers = defaultdict(float)
            for a, _, _, b, _, _, amps in layout.segments:
                if a != b:
                    layers[f"{a}-{b}"] = max(layers[f"{a}-{b}"], amps)
            print(f"  largest via current {tag} (mA): " + ", ".join(f"{pair} {1e3 * amps:.3f}" for pair, amps in sorted(layers.items())))
        print()

        if arguments.png:
            folder = Path(arguments.png)
            folder.mkdir(parents=True, exist_ok=True)
            written = [write_png(folder / f"{rail}_{label}.png", maps[label]["drop"], f"{rail} drop {label}, mV")
                       for label in ("before", "after")]
            written.append(write_png(folder / f"{rail}_difference.png", rise, f"{rail} drop after - before, mV"))
            if not all(written):
                print("  no heat maps: matplotlib is not installed")
                print()


if __name__ == "__main__":
    main()
