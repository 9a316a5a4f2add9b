#!/usr/bin/env python3
"""Prints a placed DEF's cell density in square bins, north at the top: the share of each
bin's row area that standard cells fill, '##' for a bin without rows (macros and keep-outs)."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_floorplan import LEF_FILES, read_lef_sizes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--bin", type=float, default=10.0, help="bin size in um")
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    columns = int((die[2] - die[0]) / args.bin + 0.999)
    rows = int((die[3] - die[1]) / args.bin + 0.999)
    row_area = [[0.0] * columns for _ in range(rows)]
    cell_area = [[0.0] * columns for _ in range(rows)]

    def spread(grid, x0, y0, x1, y1):
        for j in range(max(0, int(y0 // args.bin)), min(rows, int(y1 // args.bin) + 1)):
            for i in range(max(0, int(x0 // args.bin)), min(columns, int(x1 // args.bin) + 1)):
                dx = min(x1, (i + 1) * args.bin) - max(x0, i * args.bin)
                dy = min(y1, (j + 1) * args.bin) - max(y0, j * args.bin)
                if dx > 0 and dy > 0:
                    grid[j][i] += dx * dy

    for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M):
        x0, y0 = float(x) / units, float(y) / units
        spread(row_area, x0, y0, x0 + int(count) * float(step) / units, y0 + 0.27)

    sizes = read_lef_sizes(LEF_FILES)
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for master, x, y in re.findall(r"-\s+\S+\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)", section):
        if master.startswith(("fakeregfile", "FILLER", "DECAP")) or master not in sizes:
            continue
        width, height = sizes[master]
        x0, y0 = float(x) / units, float(y) / units
        spread(cell_area, x0, y0, x0 + width, y0 + height)

    print(f"density_map: {args.def_file}, {args.bin:g} um bins, percent of each bin's row area, north up")
    print("      " + "".join(f"{i * args.bin:>4.0f}" for i in range(columns)))
    peak = 0.0
    for j in reversed(range(rows)):
        line = []
        for i in range(columns):
            if row_area[j][i] < 0.2 * args.bin * args.bin:
                line.append("  ##")
            else:
                share = 100 * cell_area[j][i] / row_area[j][i]
                peak = max(peak, share)
                line.append(f"{min(share, 999):4.0f}")
        print(f"{j * args.bin:5.0f} " + "".join(line))
    print(f"density_map: peak {peak:.0f}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
