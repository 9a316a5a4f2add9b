#!/usr/bin/env python3
"""DEF edits of the metal-only ECO, one subcommand a step (see --help)."""
import argparse
import re
import sys
from collections import defaultdict

ORIENTATIONS = ("N", "S", "FN", "FS")


# LEF: layer widths, vias and the pin shapes of each cell

def read_lef(paths):
    widths = {}
    vias = {}
    macros = {}
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        units = 1000
        for match in re.finditer(r"^LAYER (\w+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            width = re.search(r"^\s*WIDTH ([\d.]+)\s*;", match.group(2), re.M)
            kind = re.search(r"TYPE (\w+)", match.group(2))
            if width and kind and kind.group(1) == "ROUTING":
                widths[match.group(1)] = round(float(width.group(1)) * units)
        for match in re.finditer(r"^VIA (\w+)[^\n]*\n(.*?)^END \1\b", text, re.S | re.M):
            vias[match.group(1)] = parse_layer_rects(match.group(2), units)
        for match in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\b", text, re.S | re.M):
            body = match.group(2)
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\b", body, re.S | re.M):
                pins[pin.group(1)] = parse_layer_rects(pin.group(2), units)
            macros[match.group(1)] = {
                "size": (round(float(size.group(1)) * units), round(float(size.group(2)) * units)),
                "pins": pins,
            }
    return widths, vias, macros


def parse_layer_rects(body, units):
    rects = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
            rects.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
    return rects


# DEF: the design's own vias, the placed components and the nets

def read_def_vias(lines, vias):
    inside = False
    for line in lines:
        if line.startswith("VIAS "):
            inside = True
            continue
        if line.startswith("END VIAS"):
            break
        if not inside or not line.strip().startswith("- "):
            continue
        name = line.split()[1]
        rects = [(layer, int(x1), int(y1), int(x2), int(y2)) for layer, x1, y1, x2, y2 in
                 re.findall(r"\+ RECT (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)]
        if not rects:
            # a generated via array: its cut layers and enclosures are taken as one cut
            layers = re.search(r"\+ LAYERS (\w+) (\w+) (\w+)", line)
            cut = re.search(r"\+ CUTSIZE (\d+) (\d+)", line)
            rowcol = re.search(r"\+ ROWCOL (\d+) (\d+)", line)
            spacing = re.search(r"\+ CUTSPACING (\d+) (\d+)", line)
            rows, cols = int(rowcol.group(1)), int(rowcol.group(2))
            width = cols * int(cut.group(1)) + (cols - 1) * int(spacing.group(1))
            height = rows * int(cut.group(2)) + (rows - 1) * int(spacing.group(2))
            for layer in layers.groups():
                rects.append((layer, -width // 2, -height // 2, width // 2, height // 2))
        vias[name] = rects


def read_components(lines, wanted=None):
    placed = {}
    inside = False
    for line in lines:
        if line.startswith("COMPONENTS "):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
        if match and (wanted is None or match.group(1) in wanted):
            placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return placed


def pin_rects(macros, placement, pin):
    master, x0, y0, orient = placement
    width, height = macros[master]["size"]
    rects = []
    for layer, x1, y1, x2, y2 in macros[master]["pins"][pin]:
        if orient == "N":
            box = (x1, y1, x2, y2)
        elif orient == "S":
            box = (width - x2, height - y2, width - x1, height - y1)
        elif orient == "FS":
            box = (x1, height - y2, x2, height - y1)
        elif orient == "FN":
            box = (width - x2, y1, width - x1, y2)
        else:
            sys.exit(f"eco_def: orientation {orient} of {placement} is not handled")
        rects.append((layer, x0 + box[0], y0 + box[1], x0 + box[2], y0 + box[3]))
    return rects


def net_blocks(lines):
    """Yields (start, end) line indexes of each net in the NETS section, end exclusive."""
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    index = start + 1
    while not lines[index].startswith("END NETS"):
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        index += 1
        yield first, index


def split_net(block):
    """Splits a net's lines into its header (name, pins, properties) and its wiring text."""
    text = "".join(block)
    match = re.search(r"\+ (ROUTED|FIXED|COVER|NOSHIELD)\b", text)
    if not match:
        return text.rstrip().rstrip(";").rstrip(), ""
    return text[:match.start()].rstrip(), text[match.start():].rstrip().rstrip(";").rstrip()


def net_name(header):
    return header.split()[1]


def net_pins(header):
    return re.findall(r"\( (\S+) (\S+) \)", header)


# wiring: each element is a wire segment, a via or a patch rectangle on one layer

def parse_wiring(wiring, via_layers):
    elements = []
    for path in re.split(r"\+ ROUTED|\bNEW\b", wiring):
        tokens = re.findall(r"\(\s*[^)]*\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens[0]
        previous = None
        previous_extension = None
        after_rect = False
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "RECT":
                offsets = tuple(int(value) for value in tokens[index + 1][1:-1].split())
                elements.append(("rect", layer, previous, offsets))
                after_rect = True
                index += 2
                continue
            if token.startswith("("):
                if after_rect:
                    sys.exit(f"eco_def: a point after a patch rectangle is not handled: {path.strip()}")
                values = token[1:-1].split()
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if previous is not None:
                    elements.append(("wire", layer, previous, (x, y), previous_extension, extension))
                previous = (x, y)
                previous_extension = extension
            elif token in ("VIRTUAL", "MASK", "TAPER", "TAPERRULE", "STYLE"):
                sys.exit(f"eco_def: {token} in a wire is not handled")
            else:
                if token not in via_layers:
                    sys.exit(f"eco_def: via {token} is not known")
                elements.append(("via", token, previous))
                bottom, top = via_layers[token]
                layer = top if layer == bottom else bottom
                previous_extension = None
            index += 1
    return elements


def element_rects(element, widths, vias):
    if element[0] == "wire":
        _, layer, (x1, y1), (x2, y2), extension1, extension2 = element
        half = widths[layer] // 2
        start = half if extension1 is None else extension1
        end = half if extension2 is None else extension2
        if x1 == x2:
            low, high = (start, end) if y1 <= y2 else (end, start)
            return [(layer, x1 - half, min(y1, y2) - low, x1 + half, max(y1, y2) + high)]
        low, high = (start, end) if x1 <= x2 else (end, start)
        return [(layer, min(x1, x2) - low, y1 - half, max(x1, x2) + high, y1 + half)]
    if element[0] == "rect":
        _, layer, (x, y), (dx1, dy1, dx2, dy2) = element
        return [(layer, x + dx1, y + dy1, x + dx2, y + dy2)]
    _, name, (x, y) = element
    return [(layer, x + x1, y + y1, x + x2, y + y2) for layer, x1, y1, x2, y2 in vias[name]]


def touches(first, second):
    return (first[0] == second[0] and first[1] <= second[3] and second[1] <= first[3]
            and first[2] <= second[4] and second[2] <= first[4])


def element_text(element):
    if element[0] == "wire":
        _, layer, (x1, y1), (x2, y2), extension1, extension2 = element
        first = f"( {x1} {y1}{'' if extension1 is None else ' ' + str(extension1)} )"
        second_x = "*" if x2 == x1 else str(x2)
        second_y = "*" if y2 == y1 else str(y2)
        second = f"( {second_x} {second_y}{'' if extension2 is None else ' ' + str(extension2)} )"
        return f"{layer} {first} {second}"
    if element[0] == "rect":
        _, layer, (x, y), offsets = element
        return f"{layer} ( {x} {y} ) RECT ( {' '.join(str(value) for value in offsets)} )"
    _, name, (x, y) = element
    return f"{name} ( {x} {y} )"


def wiring_text(elements, via_layers):
    lines = []
    for element in elements:
        if element[0] == "via":
            _, name, (x, y) = element
            text = f"{via_layers[name][0]} ( {x} {y} ) {name}"
        else:
            text = element_text(element)
        lines.append(("+ ROUTED " if not lines else "NEW ") + text)
    return "\n      ".join(lines)


def via_layer_pairs(vias, metal_layers):
    pairs = {}
    for name, rects in vias.items():
        layers = sorted({rect[0] for rect in rects if rect[0] in metal_layers},
                        key=list(metal_layers).index)
        if len(layers) == 2:
            pairs[name] = tuple(layers)
    return pairs


# the change table

def read_changes(path):
    connections = []
    checks = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "connect" and len(words) == 4:
                connections.append(tuple(words[1:]))
            elif words[0] == "driver" and len(words) == 4:
                checks.append(tuple(words[1:]))
            else:
                sys.exit(f"eco_def: {path}:{number}: cannot read '{line.strip()}'")
    return connections, checks


# steps

def prune_stub(name, elements, kept_pins, freed_pins, widths, vias):
    """Removes the wire elements that serve only the freed pins, starting at those pins.

    An element goes if every kept pin stays connected without it, and its neighbours are
    tried next, so the cut ends where the stub meets wiring that a kept pin needs."""
    shapes = [element_rects(element, widths, vias) for element in elements]
    neighbours = defaultdict(set)
    for first in range(len(elements)):
        for second in range(first + 1, len(elements)):
            if any(touches(a, b) for a in shapes[first] for b in shapes[second]):
                neighbours[first].add(second)
                neighbours[second].add(first)
    pin_elements = [{index for index, rects in enumerate(shapes)
                     if any(touches(a, pin) for a in rects)} for pin in kept_pins]

    def groups(alive):
        seen = {}
        for start in alive:
            if start in seen:
                continue
            seen[start] = start
            queue = [start]
            while queue:
                index = queue.pop()
                for other in neighbours[index] & alive:
                    if other not in seen:
                        seen[other] = start
                        queue.append(other)
        # kept pins that share a group, and kept pins that reach no wire at all
        return tuple(frozenset(seen[index] for index in touching if index in alive) for touching in pin_elements)

    def connected_pins(alive):
        labels = groups(alive)
        return sorted(len(label) for label in labels), len({label for group in labels for label in group})

    alive = set(range(len(elements)))
    baseline = connected_pins(alive)
    queue = [index for index, rects in enumerate(shapes) if any(touches(a, pin) for a in rects for pin in freed_pins)]
    tried = set()
    while queue:
        index = queue.pop(0)
        if index in tried or index not in alive:
            continue
        tried.add(index)
        if any(index in touching for touching in pin_elements):
            continue
        trial = alive - {index}
        if connected_pins(trial) == baseline:
            alive = trial
            queue.extend(sorted(neighbours[index] & alive))
    left = [elements[index] for index in sorted(alive)]
    for index in alive:
        for rect in shapes[index]:
            for pin in freed_pins:
                if touches(rect, pin):
                    sys.exit(f"eco_def: {name} still touches a freed pin after its stub is cut: {rect}")
    return left, len(elements) - len(left)


def connect(args):
    widths, vias, macros = read_lef(args.lef)
    with open(args.input) as source:
        lines = source.readlines()
    read_def_vias(lines, vias)
    via_layers = via_layer_pairs(vias, widths)
    connections, checks = read_changes(args.changes)

    # current pins of every net, and which net each pin is on
    blocks = list(net_blocks(lines))
    headers = {}
    wirings = {}
    order = []
    pin_net = {}
    original = {}
    for start, end in blocks:
        header, wiring = split_net(lines[start:end])
        name = net_name(header)
        original[name] = lines[start:end]
        headers[name] = header
        wirings[name] = wiring
        order.append(name)
        for instance, pin in net_pins(header):
            pin_net[(instance, pin)] = name

    # the drivers of the tapped nets are those the table was written for
    for net, instance, pin in checks:
        if net not in headers or (instance, pin) not in net_pins(headers[net]):
            sys.exit(f"eco_def: net {net} is not driven by {instance}/{pin} in this database")

    instances = {instance for instance, _, _ in connections}
    placed = read_components(lines, instances)
    moves = []
    for instance, pin, net in connections:
        if instance not in placed:
            sys.exit(f"eco_def: instance {instance} is not placed in this database")
        if pin not in macros[placed[instance][0]]["pins"]:
            sys.exit(f"eco_def: {placed[instance][0]} has no pin {pin}")
        old = pin_net.get((instance, pin))
        if old == net:
            sys.exit(f"eco_def: {instance}/{pin} is on {net} already")
        moves.append((instance, pin, old, net))

    changed_pins = defaultdict(lambda: {"removed": [], "added": []})
    for instance, pin, old, net in moves:
        if old is not None:
            changed_pins[old]["removed"].append((instance, pin))
        changed_pins[net]["added"].append((instance, pin))

    ties = set(args.tie)
    new_nets = [net for net in changed_pins if net not in headers]
    routed_nets = []
    notes = []
    for net, change in changed_pins.items():
        if net in headers:
            header = headers[net]
            for instance, pin in change["removed"]:
                header, count = re.subn(rf"\( {re.escape(instance)} {re.escape(pin)} \)\s*", "", header, count=1)
                if count != 1:
                    sys.exit(f"eco_def: pin {instance}/{pin} not found on {net}")
        else:
            header = f"    - {net}"
        added = " ".join(f"( {instance} {pin} )" for instance, pin in change["added"])
        if added:
            header = re.sub(r"^(\s*- \S+)", lambda match: f"{match.group(1)} {added}", header, count=1)
        headers[net] = header if "+ USE" in header else header + " + USE SIGNAL"

        if net in ties:
            # only the stub to each freed input leaves the tie net
            if change["added"]:
                sys.exit(f"eco_def: tie net {net} would gain pins")
            cells = {instance for instance, _ in net_pins(headers[net])}
            cells |= {instance for instance, _ in change["removed"]}
            placed.update(read_components(lines, cells - set(placed)))
            kept = [rect for instance, pin in net_pins(headers[net])
                    for rect in pin_rects(macros, placed[instance], pin)]
            freed = [rect for instance, pin in change["removed"]
                     for rect in pin_rects(macros, placed[instance], pin)]
            elements = parse_wiring(wirings[net], via_layers)
            left, cut = prune_stub(net, elements, kept, freed, widths, vias)
            wirings[net] = wiring_text(left, via_layers)
            notes.append(f"tie net {net}: {len(change['removed'])} inputs freed, {cut} of {len(elements)} wire elements cut")
        else:
            wirings[net] = ""
            routed_nets.append(net)
            notes.append(f"net {net}: pins changed, to be routed")

    # the NETS section written again, new nets at its end
    start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    body = []
    # unchanged nets keep their text
    for name in order + new_nets:
        if name not in changed_pins:
            body.extend(original[name])
            continue
        text = headers[name]
        if wirings[name]:
            text += "\n      " + wirings[name]
        body.append(text + " ;\n")
    output = lines[:start] + [f"NETS {len(order) + len(new_nets)} ;\n"] + body + lines[end:]
    for net, change in changed_pins.items():
        if net in headers and net not in ties and net not in new_nets and not net_pins(headers[net]):
            sys.exit(f"eco_def: net {net} is left without pins")
    with open(args.output, "w") as target:
        target.writelines(output)
    with open(args.routed_list, "w") as target:
        target.write("\n".join(routed_nets) + "\n")
    for note in notes:
        print(f"eco_def: {note}")
    print(f"eco_def: {len(moves)} pins moved, {len(new_nets)} nets added, {len(routed_nets)} nets to route")


def hold(args):
    widths, vias, _ = read_lef(args.lef)
    with open(args.input) as source:
        lines = source.readlines()
    read_def_vias(lines, vias)
    via_layers = via_layer_pairs(vias, widths)
    with open(args.routed_list) as listing:
        routed = set(listing.read().split())

    regular = []
    special = []
    for start, end in net_blocks(lines):
        header, wiring = split_net(lines[start:end])
        name = net_name(header)
        if name in routed:
            regular.append(header + " ;\n")
            continue
        paths = []
        for element in parse_wiring(wiring, via_layers):
            if element[0] == "via":
                _, via, (x, y) = element
                paths.append(f"{via_layers[via][0]} 0 ( {x} {y} ) {via}")
                continue
            for layer, x1, y1, x2, y2 in element_rects(element, widths, vias):
                # each shape as a special wire of its own width, without extensions
                if x2 - x1 >= y2 - y1:
                    width = y2 - y1
                    y = y1 + width // 2
                    width += width % 2
                    paths.append(f"{layer} {width} ( {x1} {y} 0 ) ( {x2} {y} 0 )")
                else:
                    width = x2 - x1
                    x = x1 + width // 2
                    width += width % 2
                    paths.append(f"{layer} {width} ( {x} {y1} 0 ) ( {x} {y2} 0 )")
        text = header
        if paths:
            text += "\n      + ROUTED " + "\n      NEW ".join(paths)
        special.append(text + " ;\n")

    start = next(index for index, line in enumerate(lines) if line.startswith("SPECIALNETS "))
    end_special = next(index for index, line in enumerate(lines) if line.startswith("END SPECIALNETS"))
    count = int(lines[start].split()[1])
    nets_start = next(index for index, line in enumerate(lines) if line.startswith("NETS "))
    nets_end = next(index for index, line in enumerate(lines) if line.startswith("END NETS"))
    output = (lines[:start] + [f"SPECIALNETS {count + len(special)} ;\n"] + lines[start + 1:end_special]
              + special + lines[end_special:nets_start] + [f"NETS {len(regular)} ;\n"] + regular
              + lines[nets_end:])
    with open(args.output, "w") as target:
        target.writelines(output)
    print(f"eco_def: {len(special)} nets held as special nets, {len(regular)} left to route")


def splice(args):
    with open(args.routed) as source:
        routed_lines = source.readlines()
    with open(args.routed_list) as listing:
        wanted = set(listing.read().split())
    new_wiring = {}
    for start, end in net_blocks(routed_lines):
        header, wiring = split_net(routed_lines[start:end])
        name = net_name(header)
        if name in wanted:
            if not wiring:
                sys.exit(f"eco_def: net {name} has no wires in {args.routed}")
            new_wiring[name] = (header, wiring)
    missing = wanted - set(new_wiring)
    if missing:
        sys.exit(f"eco_def: nets missing from {args.routed}: {' '.join(sorted(missing))}")

    with open(args.input) as source:
        lines = source.readlines()
    output = []
    index = 0
    blocks = dict(net_blocks(lines))
    while index < len(lines):
        if index in blocks:
            end = blocks[index]
            header, wiring = split_net(lines[index:end])
            name = net_name(header)
            if name in new_wiring:
                if wiring:
                    sys.exit(f"eco_def: net {name} has wires in {args.input} already")
                if sorted(net_pins(header)) != sorted(net_pins(new_wiring[name][0])):
                    sys.exit(f"eco_def: net {name} has other pins in {args.routed}")
                output.append(header + "\n      " + new_wiring[name][1] + " ;\n")
            else:
                output.extend(lines[index:end])
            index = end
        else:
            output.append(lines[index])
            index += 1
    with open(args.output, "w") as target:
        target.writelines(output)
    print(f"eco_def: wires of {len(new_wiring)} nets spliced")


def report(args):
    widths, vias, _ = read_lef(args.lef)
    with open(args.before) as source:
        before_lines = source.readlines()
    with open(args.after) as source:
        after_lines = source.readlines()
    read_def_vias(after_lines, vias)
    via_layers = via_layer_pairs(vias, widths)

    def nets(lines):
        result = {}
        for start, end in net_blocks(lines):
            header, wiring = split_net(lines[start:end])
            result[net_name(header)] = (sorted(net_pins(header)), wiring)
        return result

    before = nets(before_lines)
    after = nets(after_lines)
    allowed = set(args.allowed.split(","))
    status = 0
    rows = []
    for name in sorted(after):
        pins, wiring = after[name]
        old = before.get(name)
        if old is not None and old == (pins, wiring):
            continue
        layers = set()
        elements = parse_wiring(wiring, via_layers)
        old_elements = set(parse_wiring(old[1], via_layers)) if old else set()
        for element in elements:
            if element in old_elements:
                continue
            layers.add(element[1] if element[0] != "via" else element[1])
        cut = len(old_elements - set(elements)) if old else 0
        length = sum(abs(element[3][0] - element[2][0]) + abs(element[3][1] - element[2][1])
                     for element in elements if element[0] == "wire")
        kind = "new" if old is None else ("pins" if old[0] != pins else "wires")
        bad = sorted(layer for layer in layers if layer not in allowed)
        removed_layers = sorted({(element[1]) for element in old_elements - set(elements)})
        bad += [layer for layer in removed_layers if layer not in allowed]
        if bad:
            status = 1
        rows.append((name, kind, len(pins), sorted(layers), removed_layers, cut, bad, length))
    for name in sorted(set(before) - set(after)):
        rows.append((name, "removed", 0, [], [], 0, ["net removed"], 0))
        status = 1
    with open(args.output, "w") as table:
        table.write("net\tchange\tpins\twire um\tlayers drawn\tlayers cut\telements cut\toutside\n")
        for name, kind, count, layers, removed, cut, bad, length in rows:
            table.write(f"{name}\t{kind}\t{count}\t{length / 1000:.2f}\t{','.join(layers) or '-'}\t"
                        f"{','.join(removed) or '-'}\t{cut}\t{','.join(bad) or '-'}\n")
    for name, kind, count, layers, removed, cut, bad, length in rows:
        print(f"eco_def: {name} {kind}, {count} pins, drawn on {','.join(layers) or 'nothing'}, "
              f"cut on {','.join(removed) or 'nothing'}{', OUTSIDE ' + ','.join(bad) if bad else ''}")
    print(f"eco_def: {len(rows)} nets changed, {'FAIL' if status else 'PASS'} for layers {args.allowed}")
    sys.exit(status)


def picture(args):
    with open(args.input) as source:
        lines = source.readlines()
    with open(args.routed_list) as listing:
        wanted = set(listing.read().split())
    output = []
    index = 0
    blocks = dict(net_blocks(lines))
    while index < len(lines):
        if index in blocks:
            end = blocks[index]
            header, _ = split_net(lines[index:end])
            output.extend(lines[index:end] if net_name(header) in wanted else [header + " ;\n"])
            index = end
        else:
            output.append(lines[index])
            index += 1
    with open(args.output, "w") as target:
        target.writelines(output)


parser = argparse.ArgumentParser(description=__doc__)
steps = parser.add_subparsers(dest="step", required=True)
step = steps.add_parser("connect", help="move the change table's pins onto their new nets, cut each freed spare input's stub out of its tie net, and leave the changed nets unrouted for the router")
step.add_argument("input")
step.add_argument("output")
step.add_argument("--changes", required=True)
step.add_argument("--tie", nargs="*", default=[])
step.add_argument("--routed-list", required=True)
step.add_argument("--lef", nargs="+", required=True)
step.set_defaults(run=connect)
step = steps.add_parser("hold", help="write a scratch DEF in which every other net is special, with its wires as special wires of the same shapes, so the router moves none of them")
step.add_argument("input")
step.add_argument("output")
step.add_argument("--routed-list", required=True)
step.add_argument("--lef", nargs="+", required=True)
step.set_defaults(run=hold)
step = steps.add_parser("splice", help="copy the changed nets' new wires from the routed scratch DEF into the connected DEF")
step.add_argument("input")
step.add_argument("routed")
step.add_argument("output")
step.add_argument("--routed-list", required=True)
step.set_defaults(run=splice)
step = steps.add_parser("report", help="list the changed nets with their wire layers, and fail on a layer outside the allowed set")
step.add_argument("before")
step.add_argument("after")
step.add_argument("--output", required=True)
step.add_argument("--allowed", required=True)
step.add_argument("--lef", nargs="+", required=True)
step.set_defaults(run=report)
step = steps.add_parser("picture", help="keep the wires of the listed nets alone, for a picture of the change")
step.add_argument("input")
step.add_argument("output")
step.add_argument("--routed-list", required=True)
step.set_defaults(run=picture)
arguments = parser.parse_args()
arguments.run(arguments)
