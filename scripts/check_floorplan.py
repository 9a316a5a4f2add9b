#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import layout_settings  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
LEF_FILES = [
    PLATFORM / "lef" / "asap7sc7p5t_28_L_1x_220121a.lef",
    PLATFORM / "lef" / "asap7sc7p5t_28_SL_1x_220121a.lef",
    PLATFORM / "lef" / "fakeregfile_128x64.lef",
    PLATFORM / "lef" / "fakeregfile_64x64.lef",
]

CHUNK_MASTER = "fakeregfile_128x64"
LANE_MASTER = "fakeregfile_64x64"
ASPECT = 1.3
ASPECT_TOLERANCE = 0.02
CHANNEL = 8.0
ROW_HEIGHT = 0.27
SITE_WIDTH = 0.054
MARGIN = 1.08

# Each layout's targets, from the specification, independent of the flow's settings, which are
# held to them: the block's outline fixed at RTL freeze with its 70% ceiling, and the compact
# derivative's slot, from which its outline follows, with the ceiling that its section derives.
TARGETS = {
    "block": {"core": (168.48, 129.60), "start": 0.53, "ceiling": 0.70, "core_clock": "middle"},
    "compact": {"slot": 19150.0, "start": 0.62, "ceiling": 0.71, "core_clock": "core domain"},
}


def slot_outline(slot):
    """The largest core on whole rows and sites at an aspect of 1.3 (within the tolerance)
    whose die, with the margin all round, is at most the slot's area."""
    best = None
    for rows in range(1, int(slot ** 0.5 / ROW_HEIGHT) + 1):
        height = round(rows * ROW_HEIGHT, 6)
        sites = int(((slot / (height + 2 * MARGIN)) - 2 * MARGIN) / SITE_WIDTH + 1e-9)
        while sites > 0:
            width = round(sites * SITE_WIDTH, 6)
            if (width + 2 * MARGIN) * (height + 2 * MARGIN) <= slot + 1e-9:
                break
            sites -= 1
        if sites <= 0:
            continue
        # the widest core in the slot may be too wide for the aspect: take the widest that fits
        while sites > 0 and round(sites * SITE_WIDTH, 6) / height > ASPECT + ASPECT_TOLERANCE:
            sites -= 1
        width = round(sites * SITE_WIDTH, 6)
        if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
            continue
        if best is None or width * height > best[0] * best[1] + 1e-9:
            best = (width, height)
    return best


def layout_targets(settings):
    name = Path(settings["_path"]).stem
    if name not in TARGETS:
        fail(f"no targets for layout {name}")
        return name, TARGETS["block"] | {"die": (0.0, 0.0)}
    targets = dict(TARGETS[name])
    if "slot" in targets:
        targets["core"] = slot_outline(targets["slot"])
    targets["die"] = tuple(round(v + 2 * MARGIN, 6) for v in targets["core"])
    return name, targets
SCAN_CHAINS = int(os.environ.get("SCAN_CHAINS", 8))
SIGNAL_LAYERS = {f"M{n}" for n in range(1, 8)}
KEPT_ORIENTATIONS = {"N", "FN", "S", "FS"}
EDGES = [
    ("dp_*", "west"),
    ("phy_*", "east"),
    ("ring_*", "north"),
    ("core_*", "south"),
    ("scan_*", "south"),
]

# Spare flops sit in their clusters with CLK, D, SI and SE on the cluster's low tie net.
SPARE_FLOP = re.compile(r"spare_c(\d\d)_SDFH_\d+$")
FLOP_TIE_PINS = ("CLK", "D", "SI", "SE")

SHOWN_PER_KIND = 10
failures = []


def fail(text, kind=None):
    failures.append(kind or text)
    if failures.count(kind or text) <= SHOWN_PER_KIND:
        print(f"check_floorplan: FAIL {text}")


def read_settings(path, targets):
    """Keep-outs, outline and channels as the layout's settings give them to the floorplan."""
    raw = layout_settings.read(path)
    shown = Path(raw["_path"]).name
    settings = {}
    for name in ("halo_x", "halo_y", "core_width", "core_height", "channel"):
        if not isinstance(raw.get(name), float):
            fail(f"{shown} sets no {name}")
            continue
        settings[name] = raw[name]
    core = targets["core"]
    if (settings.get("core_width"), settings.get("core_height")) != core:
        fail(f"{shown} sets a core of {settings.get('core_width')} x {settings.get('core_height')} um, "
             f"fixed at {core[0]} x {core[1]}")
    if settings.get("channel") != CHANNEL:
        fail(f"{shown} sets {settings.get('channel')} um channels, target {CHANNEL}")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    name = None
    for path in paths:
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}}
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    design["die"] = die

    rows = re.findall(r"^ROW \S+ \S+ (\S+) (\S+) \S+ DO (\d+) BY 1 STEP (\d+)", text, re.M)
    design["rows"] = [(float(x) / units, float(y) / units, (float(x) + int(n) * float(step)) / units,
                       float(y) / units + 0.27) for x, y, n, step in rows]
    xs = [float(x) / units for x, _, _, _ in rows]
    ys = [float(y) / units for _, y, _, _ in rows]
    ends = [(float(x) + int(n) * float(step)) / units for x, _, n, step in rows]
    design["core"] = [min(xs), min(ys), max(ends), max(ys) + 0.27]

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (\S+) (\S+) \) (\S+)", rest)
        design["components"][name.replace("\\", "")] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "orient": place.group(4) if place else None,
        }

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match or "+ SPECIAL" in entry:
            continue
        place = re.search(r"\+ (PLACED|FIXED) \( (\S+) (\S+) \)", entry)
        layers = set(re.findall(r"\+ LAYER (\S+)", entry))
        design["pins"][match.group(1).replace("\\", "")] = {
            "x": float(place.group(2)) / units if place else None,
            "y": float(place.group(3)) / units if place else None,
            "layers": layers,
        }

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S).group(1)
    for entry in section.split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        connections = re.findall(r"\( (\S+) (\S+) \)", rest)
        layers = set(re.findall(r"(?:ROUTED|NEW) (M\d+)", rest))
        design["nets"][name.replace("\\", "")] = {
            "connections": [(inst.replace("\\", ""), pin) for inst, pin in connections],
            "layers": layers,
        }
    return design


def check_outline(floorplan_log, design, sizes, targets):
    match = re.search(r"floorplan: cells (\S+) um2, macros (\S+) um2, core (\S+) x (\S+) um",
                      Path(floorplan_log).read_text())
    if not match:
        fail(f"no outline line in {floorplan_log}")
        return
    cells, macros, width, height = map(float, match.groups())
    die_width = design["die"][2] - design["die"][0]
    die_height = design["die"][3] - design["die"][1]
    core_width = design["core"][2] - design["core"][0]
    core_height = design["core"][3] - design["core"][1]
    print(f"check_floorplan: die {die_width:.2f} x {die_height:.2f} um ({die_width * die_height:.1f} um2), "
          f"core {core_width:.2f} x {core_height:.2f} um")
    die_size, core_size = targets["die"], targets["core"]
    if abs(die_width - die_size[0]) > 0.005 or abs(die_height - die_size[1]) > 0.005:
        fail(f"die {die_width:.3f} x {die_height:.3f} um, fixed at {die_size[0]} x {die_size[1]}")
    if "slot" in targets and die_width * die_height > targets["slot"] + 1e-6:
        fail(f"die {die_width * die_height:.1f} um2 over the slot of {targets['slot']:.1f} um2")
    if abs(core_width - core_size[0]) > 0.06 or abs(core_height - core_size[1]) > 0.005:
        fail(f"core {core_width:.3f} x {core_height:.3f} um, fixed at {core_size[0]} x {core_size[1]}")
    if abs(width - core_size[0]) > 0.005 or abs(height - core_size[1]) > 0.005:
        fail(f"floorplan log gives a core of {width} x {height} um, fixed at {core_size[0]} x {core_size[1]}")

    # A netlist that has grown or shrunk by more than a few points no longer suits
    # the fixed outline, so the starting utilization is held near its target.
    start = (cells + macros) / (width * height)
    if abs(start - targets["start"]) > 0.03:
        fail(f"starting utilization {start:.3f}, target {targets['start']}")
    if abs(width / height - ASPECT) > ASPECT_TOLERANCE:
        fail(f"aspect {width / height:.3f}, target {ASPECT}")

    x0, y0, x1, y1 = design["core"]
    core_area = (x1 - x0) * (y1 - y0)
    placed = 0.0
    for component in design["components"].values():
        width_height = sizes.get(component["master"])
        if width_height and not component["master"].startswith(("FILLER", "DECAP")):
            placed += width_height[0] * width_height[1]
    utilization = placed / core_area
    print(f"check_floorplan: starting utilization {start:.3f} (target {targets['start']}), "
          f"aspect {width / height:.3f} (target {ASPECT}), placed utilization {utilization:.3f} "
          f"(ceiling {targets['ceiling']})")
    if utilization > targets["ceiling"]:
        fail(f"placed utilization {utilization:.3f} over {targets['ceiling']}")


def macro_box(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def check_macros(design, sizes):
    x0, y0, x1, y1 = design["core"]
    macros = {name: c for name, c in design["components"].items()
              if c["master"] in (CHUNK_MASTER, LANE_MASTER)}
    chunk = {n: c for n, c in macros.items() if c["master"] == CHUNK_MASTER}
    lane = {n: c for n, c in macros.items() if c["master"] == LANE_MASTER}
    if len(chunk) != 16 or len(lane) != 4:
        fail(f"expected 16 {CHUNK_MASTER} and 4 {LANE_MASTER}, found {len(chunk)} and {len(lane)}")

    boxes = {}
    for name, component in macros.items():
        if component["status"] != "FIXED":
            fail(f"macro {name} is {component['status']}")
            continue
        if component["orient"] not in KEPT_ORIENTATIONS:
            fail(f"macro {name} has orientation {component['orient']}")
        box = macro_box(component, sizes)
        if box[0] < x0 - 1e-6 or box[1] < y0 - 1e-6 or box[2] > x1 + 1e-6 or box[3] > y1 + 1e-6:
            fail(f"macro {name} lies outside the core")
        for other, other_box in boxes.items():
            if (box[0] < other_box[2] - 1e-6 and other_box[0] < box[2] - 1e-6
                    and box[1] < other_box[3] - 1e-6 and other_box[1] < box[3] - 1e-6):
                fail(f"macro {name} overlaps {other}")
        boxes[name] = box

    # chunk_ram pairs: a mirrored macro with pins east faces an unmirrored one across the channel
    for name, component in chunk.items():
        if component["orient"] != "FN":
            continue
        box = boxes.get(name)
        partners = [other for other, c in chunk.items()
                    if c["orient"] == "N" and abs(c["y"] - component["y"]) < 0.01
                    and abs(c["x"] - box[2] - CHANNEL) < 0.1]
        if len(partners) != 1:
            fail(f"chunk_ram {name} has no partner across an {CHANNEL} um channel")
    if sum(1 for c in chunk.values() if c["orient"] == "FN") != 8:
        fail("the chunk buffer needs eight mirrored and eight unmirrored chunk_ram")

    # lane_ram column, pins facing the east edge
    for name, component in lane.items():
        if component["orient"] != "FN":
            fail(f"lane_ram {name} does not face east")
        if component["x"] < x0 + 0.8 * (x1 - x0):
            fail(f"lane_ram {name} is not in the east column")
    return boxes


def inside_keepout(box, boxes, halo_x, halo_y):
    x0, y0, x1, y1 = box
    for macro, (mx0, my0, mx1, my1) in boxes.items():
        if (x0 < mx1 + halo_x - 1e-6 and mx0 - halo_x + 1e-6 < x1
                and y0 < my1 + halo_y - 1e-6 and my0 - halo_y + 1e-6 < y1):
            return macro
    return None


def check_keepouts(design, sizes, boxes, settings, legalized):
    halo = (settings.get("halo_x", 0.0), settings.get("halo_y", 0.0))
    # rows are where legalization can put cells, so none may enter a keep-out
    for row in design["rows"]:
        macro = inside_keepout(row, boxes, *halo)
        if macro:
            fail(f"a row at y {row[1]:.3f} enters the keep-out of {macro}")
            break
    if not legalized:
        return
    for name, component in design["components"].items():
        if component["master"] in (CHUNK_MASTER, LANE_MASTER) or component["x"] is None:
            continue
        width, height = sizes.get(component["master"], (0.0, 0.0))
        box = (component["x"], component["y"], component["x"] + width, component["y"] + height)
        macro = inside_keepout(box, boxes, *halo)
        if macro:
            fail(f"cell {name} lies inside the keep-out of {macro}", "keep-out")


CORE_MUX = "u_clocks.u_core_mux.u_root"
CLOCK_PIN_REACH = 5.0


def core_domain_centre(design):
    """Mean x of the flops and macros that the core clock mux clocks, seen back from each
    clock pin through buffers, inverters and clock gates."""
    masters = {name: c["master"] for name, c in design["components"].items()}
    net_of = {}
    drivers = {}
    for name, net in design["nets"].items():
        for inst, pin in net["connections"]:
            net_of[(inst, pin)] = name
            if inst != "PIN" and pin in ("Y", "GCLK"):
                drivers[name] = inst

    def root(net_name):
        for _ in range(64):
            driver = drivers.get(net_name)
            if driver is None:
                return None
            master = masters.get(driver, "")
            if re.match(r"(BUF|INV|HB|CKINV)", master):
                net_name = net_of.get((driver, "A"))
            elif master.startswith("ICG"):
                net_name = net_of.get((driver, "CLK"))
            else:
                return driver
        return None

    xs = []
    for (inst, pin), net_name in net_of.items():
        component = design["components"].get(inst)
        if component is None or component["x"] is None:
            continue
        clocked = (pin == "CLK" and re.match(r"(SDF|DFF)", component["master"])) or \
            (component["master"] in (CHUNK_MASTER, LANE_MASTER) and pin.startswith("clk"))
        if clocked and root(net_name) == CORE_MUX:
            xs.append(component["x"])
    return (sum(xs) / len(xs), len(xs)) if xs else (None, 0)


def check_pins(design, targets):
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    for name, pin in design["pins"].items():
        if pin["x"] is None:
            fail(f"pin {name} is not placed")
            continue
        bad_layers = pin["layers"] - SIGNAL_LAYERS
        if bad_layers:
            fail(f"pin {name} on {sorted(bad_layers)}")
        edge = next((side for pattern, side in EDGES if re.fullmatch(pattern.replace("*", ".*"), name)), None)
        at = {
            "west": abs(pin["x"] - die_x0) < 0.5,
            "east": abs(pin["x"] - die_x1) < 0.5,
            "south": abs(pin["y"] - die_y0) < 0.5,
            "north": abs(pin["y"] - die_y1) < 0.5,
        }
        if edge and not at[edge]:
            fail(f"pin {name} is not on the {edge} edge")
    # The block's core clock pins stand mid-way along the south edge; the derivative's at the
    # core domain's centre of gravity in x.
    if targets["core_clock"] == "middle":
        aim, what = (die_x0 + die_x1) / 2, "the middle of the south edge"
    else:
        aim, count = core_domain_centre(design)
        if aim is None:
            fail("no flop or macro is clocked from the core clock mux")
            return
        what = f"the core domain's centre of gravity ({count} flops and macros at x {aim:.1f} um)"
        print(f"check_floorplan: core domain centre of gravity x {aim:.1f} um, {count} flops and macros")
    for name in ("core_fast_clk", "core_slow_clk"):
        pin = design["pins"].get(name)
        if pin and pin["x"] is not None and abs(pin["x"] - aim) > CLOCK_PIN_REACH:
            fail(f"{name} lies {pin['x'] - aim:+.1f} um from {what}")


def check_routing_layers(design):
    setup = (ROOT / "flow" / "floorplan.tcl").read_text()
    match = re.search(r"set_routing_layers -signal M(\d+)-M(\d+)", setup)
    if not match or int(match.group(2)) > 7:
        fail("signal routing must stop at M7")
    for name, net in design["nets"].items():
        bad = net["layers"] - SIGNAL_LAYERS
        if bad:
            fail(f"signal net {name} uses {sorted(bad)}")


def check_scan(design):
    masters = {name: c["master"] for name, c in design["components"].items()}
    net_of = {}
    for name, net in design["nets"].items():
        for connection in net["connections"]:
            net_of[connection] = name

    def is_buffer(inst):
        return re.match(r"(BUF|INV|HB|CKINV)", masters.get(inst, "")) is not None

    def sinks(net_name, latched=False):
        """Input pins that a net reaches through buffers, inverters and lockup latches."""
        found = set()
        for inst, pin in design["nets"][net_name]["connections"]:
            if inst == "PIN":
                continue
            if is_buffer(inst) and pin == "A":
                found |= sinks(net_of[(inst, "Y")], latched) if (inst, "Y") in net_of else set()
            elif masters.get(inst, "").startswith("DLL") and pin == "D":
                found |= sinks(net_of[(inst, "Q")], True) if (inst, "Q") in net_of else set()
            else:
                found.add((inst, pin, latched))
        return found

    def clock_root(inst):
        """The cell that drives a flop's clock, seen back through buffers and clock gates."""
        net_name = net_of.get((inst, "CLK"))
        while net_name:
            driver = next(((i, p) for i, p in design["nets"][net_name]["connections"]
                           if i != "PIN" and p in ("Y", "GCLK")), None)
            if driver is None:
                return "port"
            if is_buffer(driver[0]):
                net_name = net_of.get((driver[0], "A"))
            elif masters.get(driver[0], "").startswith("ICG"):
                net_name = net_of.get((driver[0], "CLK"))
            else:
                return driver[0]
        return None

    def source(net_name):
        """The pin that drives a net, seen back through buffers, inverters and the scan_out gates."""
        for inst, pin in design["nets"][net_name]["connections"]:
            if inst != "PIN" and pin in ("Y", "QN", "Q"):
                passes = is_buffer(inst) or inst.startswith("scan_out_gate_")
                if passes and (inst, "A") in net_of:
                    return source(net_of[(inst, "A")])
                return inst, pin
        return None

    # Spare flops are the one exception to the chains, and only while all
    # four of their inputs stay on their cluster's low tie.
    spare_flops = {name for name, master in masters.items() if master.startswith("SDF") and SPARE_FLOP.match(name)}
    for flop in sorted(spare_flops):
        low = f"spare_c{SPARE_FLOP.match(flop).group(1)}_lo"
        for pin in FLOP_TIE_PINS:
            if net_of.get((flop, pin)) != low:
                fail(f"spare flop {flop} has {pin} on {net_of.get((flop, pin), 'no net')}, not {low}", "spare pin")
    scan_flops = {name for name, master in masters.items() if master.startswith("SDF")} - spare_flops

    port_net = {inst_pin[1]: net for inst_pin, net in net_of.items() if inst_pin[0] == "PIN"}
    enabled = {inst for inst, pin, _ in sinks(port_net["scan_en"]) if pin == "SE"} if "scan_en" in port_net else set()
    if scan_flops - enabled:
        missing = sorted(scan_flops - enabled)
        fail(f"{len(missing)} scan flops do not take scan_en, such as {missing[0]}")
    if spare_flops & enabled:
        taken = sorted(spare_flops & enabled)
        fail(f"{len(taken)} spare flops take scan_en, such as {taken[0]}")

    # walk each chain from its input to its output
    chained = set()
    for index in range(SCAN_CHAINS):
        start = port_net.get(f"scan_in[{index}]")
        end = port_net.get(f"scan_out[{index}]")
        if start is None or end is None:
            fail(f"scan_in[{index}] or scan_out[{index}] is not connected")
            continue
        tail = source(end)
        net = start
        length = 0
        root = None
        while True:
            heads = [(inst, latched) for inst, pin, latched in sinks(net) if pin == "SI"]
            if len(heads) != 1:
                fail(f"chain {index} reaches {len(heads)} scan inputs after {length} flops")
                break
            flop, latched = heads[0]
            if flop in spare_flops:
                fail(f"chain {index} passes through spare flop {flop}")
            flop_root = clock_root(flop)
            if root is not None and flop_root != root and not latched:
                fail(f"chain {index} crosses from the tree of {root} to that of {flop_root} without a lockup latch")
            root = flop_root
            if flop in chained:
                fail(f"chain {index} meets {flop} twice")
                break
            chained.add(flop)
            length += 1
            if tail == (flop, "QN"):
                break
            if (flop, "QN") not in net_of:
                fail(f"chain {index} stops at {flop}")
                break
            net = net_of[(flop, "QN")]
        print(f"check_floorplan: chain {index} has {length} flops")
    if scan_flops - chained:
        missing = sorted(scan_flops - chained)
        fail(f"{len(missing)} scan flops are in no chain, such as {missing[0]}")
    print(f"check_floorplan: {len(spare_flops - chained)} spare flops outside the chains")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("floorplan_log")
    parser.add_argument("--layout", help="the layout's settings (default: LAYOUT_SETTINGS, else the block's)")
    parser.add_argument("--global", dest="global_placement", action="store_true",
                        help="cells are not legalized yet, so keep-outs are judged by the rows")
    arguments = parser.parse_args()

    name, targets = layout_targets(layout_settings.read(arguments.layout))
    print(f"check_floorplan: layout {name}, core {targets['core'][0]} x {targets['core'][1]} um, "
          f"placed ceiling {targets['ceiling']}")
    settings = read_settings(arguments.layout, targets)
    sizes = read_lef_sizes(LEF_FILES)
    design = read_def(arguments.def_file)
    check_outline(arguments.floorplan_log, design, sizes, targets)
    boxes = check_macros(design, sizes)
    check_keepouts(design, sizes, boxes, settings, not arguments.global_placement)
    check_pins(design, targets)
    check_routing_layers(design)
    check_scan(design)

    if failures:
        print(f"check_floorplan: {len(failures)} failures, at most {SHOWN_PER_KIND} of a kind shown")
        return 1
    print("check_floorplan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
