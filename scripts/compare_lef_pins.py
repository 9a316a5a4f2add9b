#!/usr/bin/env python3
"""Compares the outline and pins of a built LEF with those of release 1.2."""

import argparse
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BUILT = ROOT / "build" / "itchen_frl" / "handoff" / "itchen_frl.lef"
REFERENCE = ROOT / "tests" / "fixtures" / "release_1_2" / "itchen_frl.lef"

# half a database unit at 1000 per micron
TOLERANCE = 0.0005
PIN_STATEMENTS = {"DIRECTION", "USE", "SHAPE", "PORT", "LAYER", "RECT", "END"}


class LefError(Exception):
    pass


def read_lef(path):
    """The macro's SIZE and, for every pin, its direction, use and rectangles by layer."""
    path = Path(path)
    if not path.is_file():
        raise LefError(f"{path} is missing")
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words or words[0].startswith("#"):
            continue
        where = f"{path}:{number}"
        if pin is not None:
            keyword = words[0]
            if keyword == "END" and len(words) == 2:
                if words[1] != pin["name"]:
                    raise LefError(f"{where}: pin {pin['name']} ends as {words[1]}")
                if not pin["rects"]:
                    raise LefError(f"{where}: pin {pin['name']} has no rectangle")
                pins[pin["name"]] = pin
                pin = None
                continue
            if keyword.startswith("ANTENNA"):
                continue
            if keyword not in PIN_STATEMENTS:
                raise LefError(f"{where}: cannot parse '{line.strip()}' in pin {pin['name']}")
            if keyword == "DIRECTION" and len(words) == 2:
                pin["direction"] = words[1]
            elif keyword == "USE" and len(words) == 2:
                pin["use"] = words[1]
            elif keyword == "LAYER" and len(words) == 2:
                layer = words[1]
            elif keyword == "RECT":
                try:
                    box = tuple(float(value) for value in words[1:])
                except ValueError:
                    box = ()
                if len(box) != 4 or layer is None:
                    raise LefError(f"{where}: cannot parse '{line.strip()}' in pin {pin['name']}")
                pin["rects"].append((layer, box))
            elif keyword in ("PORT", "SHAPE") or (keyword == "END" and len(words) == 1):
                layer = None if keyword == "PORT" else layer
            else:
                raise LefError(f"{where}: cannot parse '{line.strip()}' in pin {pin['name']}")
            continue

        if words[0] == "MACRO" and len(words) == 2:
            if macro is not None:
                raise LefError(f"{where}: a second macro {words[1]} after {macro}")
            macro = words[1]
        elif words[0] == "SIZE" and macro is not None:
            if len(words) != 4 or words[2] != "BY":
                raise LefError(f"{where}: cannot parse '{line.strip()}'")
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN" and macro is not None:
            if len(words) != 2:
                raise LefError(f"{where}: cannot parse '{line.strip()}'")
            if words[1] in pins:
                raise LefError(f"{where}: pin {words[1]} appears twice")
            pin = {"name": words[1], "direction": None, "use": None, "rects": []}
            layer = None
    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} never ends")
    if macro is None:
        raise LefError(f"{path} holds no macro")
    if size is None:
        raise LefError(f"{path}: macro {macro} has no SIZE")
    if not pins:
        raise LefError(f"{path}: macro {macro} has no pins")
    return size, pins


def side(rects, size):
    """The edge that a pin's rectangles touch, or 'inside' for a pin such as a power stripe."""
    width, height = size
    edges = set()
    for _, (x0, y0, x1, y1) in rects:
        if x0 <= TOLERANCE:
            edges.add("west")
        if x1 >= width - TOLERANCE:
            edges.add("east")
        if y0 <= TOLERANCE:
            edges.add("south")
        if y1 >= height - TOLERANCE:
            edges.add("north")
    if not edges:
        return "inside"
    return "+".join(sorted(edges))


def position(rects, edge):
    """Where a pin lies along its edge: the lowest centre of its rectangles."""
    along = 0 if edge in ("south", "north") else 1
    return min((box[along] + box[along + 2]) / 2 for _, box in rects)


def order(pins, size):
    """Pin names on each edge, west to east or south to north."""
    edges = {}
    for name, pin in pins.items():
        edge = side(pin["rects"], size)
        if edge in ("west", "east", "south", "north"):
            edges.setdefault(edge, []).append((position(pin["rects"], edge), name))
    return {edge: [name for _, name in sorted(entries)] for edge, entries in edges.items()}


def same_rects(first, second):
    if len(first) != len(second):
        return False
    for (layer_a, box_a), (layer_b, box_b) in zip(sorted(first), sorted(second)):
        if layer_a != layer_b or any(abs(a - b) > TOLERANCE for a, b in zip(box_a, box_b)):
            return False
    return True


def show_rects(rects):
    return ", ".join(f"{layer} ({' '.join(f'{v:g}' for v in box)})" for layer, box in sorted(rects))


def compare(built, reference):
    size, pins = built
    reference_size, reference_pins = reference
    differences = []

    if any(abs(a - b) > TOLERANCE for a, b in zip(size, reference_size)):
        differences.append(f"SIZE {size[0]:g} BY {size[1]:g}, release 1.2 {reference_size[0]:g} BY "
                           f"{reference_size[1]:g}")

    for name in sorted(set(reference_pins) - set(pins)):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(pins) - set(reference_pins)):
        differences.append(f"pin {name} is not in release 1.2")

    for name in sorted(set(pins) & set(reference_pins)):
        pin = pins[name]
        reference_pin = reference_pins[name]
        for field in ("direction", "use"):
            if pin[field] != reference_pin[field]:
                differences.append(f"pin {name} {field} {pin[field]}, release 1.2 {reference_pin[field]}")
        layers = sorted({layer for layer, _ in pin["rects"]})
        reference_layers = sorted({layer for layer, _ in reference_pin["rects"]})
        if layers != reference_layers:
            differences.append(f"pin {name} on {' '.join(layers)}, release 1.2 on {' '.join(reference_layers)}")
        edge = side(pin["rects"], size)
        reference_edge = side(reference_pin["rects"], reference_size)
        if edge != reference_edge:
            differences.append(f"pin {name} on the {edge} side, release 1.2 {reference_edge}")
        if not same_rects(pin["rects"], reference_pin["rects"]):
            differences.append(f"pin {name} at {show_rects(pin['rects'])}, release 1.2 "
                               f"{show_rects(reference_pin['rects'])}")

    # Order is compared over the pins that both files hold on that side, so a
    # missing or moved pin is reported once above, not again for every neighbour.
    edges = order(pins, size)
    reference_edges = order(reference_pins, reference_size)
    for edge in ("west", "east", "south", "north"):
        names = edges.get(edge, [])
        reference_names = reference_edges.get(edge, [])
        common = set(names) & set(reference_names)
        names = [name for name in names if name in common]
        reference_names = [name for name in reference_names if name in common]
        for index, (name, reference_name) in enumerate(zip(names, reference_names)):
            if name != reference_name:
                differences.append(f"{edge} side: pin {index + 1} is {name}, release 1.2 has {reference_name}")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("built", nargs="?", default=str(BUILT))
    parser.add_argument("--reference", default=str(REFERENCE))
    arguments = parser.parse_args()

    try:
        reference = read_lef(arguments.reference)
        built = read_lef(arguments.built)
    except (LefError, OSError, ValueError) as error:
        print(f"compare_lef_pins: FAIL, {error}")
        return 1

    print(f"compare_lef_pins: {arguments.built} against {arguments.reference}")
    differences = compare(built, reference)
    for line in differences:
        print(f"compare_lef_pins: {line}")
    if differences:
        print(f"compare_lef_pins: FAIL, {len(differences)} differences in {len(built[1])} pins")
        return 1
    print(f"compare_lef_pins: PASS, {len(built[1])} pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
