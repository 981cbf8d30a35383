"""Wiring of the changed nets, on DEF text: the released wiring trimmed for
the routing session, and the routed result spliced into the edited DEF."""

import argparse
import collections
import json
import re
import sys

FROZEN_LEVEL = 5


# LEF

class Library:
    def __init__(self, paths):
        self.layers = {}
        self.levels = {}
        self.vias = {}
        self.macros = {}
        level = 0
        for path in paths:
            with open(path) as lef:
                text = lef.read()
            for block in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
                name, body = block.groups()
                kind = re.search(r"TYPE (\w+)", body)
                if not kind or kind.group(1) not in ("ROUTING", "CUT") or name in self.layers:
                    continue
                width = re.search(r"^\s*WIDTH ([\d.]+)", body, re.M)
                if kind.group(1) == "ROUTING":
                    level += 1
                self.layers[name] = {"kind": kind.group(1), "width": float(width.group(1)) if width else 0.0}
                # a cut layer counts as the level of the metal above it
                self.levels[name] = level + (1 if kind.group(1) == "CUT" else 0)
            for block in re.finditer(r"^VIA (\S+).*?\n(.*?)^END \1", text, re.S | re.M):
                name, body = block.groups()
                self.vias[name] = via_rects(body)
            for block in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1", text, re.S | re.M):
                name, body = block.groups()
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
                pins = {}
                for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1", body, re.S | re.M):
                    pins[pin.group(1)] = via_rects(pin.group(2))
                self.macros[name] = {"size": (float(size.group(1)), float(size.group(2))), "pins": pins}

    def level(self, layer):
        return self.levels[layer]


def via_rects(body):
    """Rectangles by layer of a LEF via or pin, in microns."""
    rects = collections.defaultdict(list)
    layer = None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and layer:
            values = [float(value) for value in words[1:5]]
            rects[layer].append(tuple(values))
        elif words[0] == "POLYGON" and layer:
            points = [float(value) for value in words[1:]]
            xs, ys = points[0::2], points[1::2]
            rects[layer].append((min(xs), min(ys), max(xs), max(ys)))
    return dict(rects)


# DEF

def split_sections(text):
    """The DEF text as (head, nets header line, net records, tail), each
    net record a list of its lines."""
    start = text.index("\nNETS ") + 1
    end = text.index("\nEND NETS", start) + 1
    header_end = text.index("\n", start) + 1
    records = []
    current = None
    for line in text[header_end:end].splitlines(keepends=True):
        if line.lstrip().startswith("- "):
            current = [line]
            records.append(current)
        else:
            current.append(line)
    return text[:start], text[start:header_end], records, text[end:]


def record_name(record):
    return record[0].split()[1]


def record_parts(record):
    """Header lines (name, pins, properties) and routing lines of a net."""
    header = []
    routing = []
    for line in record:
        words = line.split()
        if routing or (words and words[0] in ("+", "NEW") and len(words) > 1 and words[1] == "ROUTED") \
                or (words and words[0] == "NEW"):
            routing.append(line)
        else:
            header.append(line)
    return header, routing


def net_pins(header):
    text = " ".join(line.strip() for line in header)
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def components(text):
    section = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    found = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+)(.*?);", section, re.S | re.M):
        name, master, rest = match.groups()
        place = re.search(r"\+ (?:PLACED|FIXED|COVER|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            found[name] = (master, int(place.group(1)), int(place.group(2)), place.group(3))
    return found


def ports(text):
    section = text[text.index("\nPINS "):text.index("\nEND PINS")]
    found = collections.defaultdict(list)
    for match in re.finditer(r"^\s*- (\S+) .*?;", section, re.S | re.M):
        body = match.group(0)
        name = match.group(1)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", body)
        for layer in re.finditer(r"\+ LAYER (\S+)(?: \w+ \d+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", body):
            if place:
                x, y = int(place.group(1)), int(place.group(2))
                found[name].append((layer.group(1), (x + int(layer.group(2)), y + int(layer.group(3)),
                                                     x + int(layer.group(4)), y + int(layer.group(5)))))
    return found


def def_vias(text, scale):
    found = {}
    if "\nVIAS " not in text:
        return found
    section = text[text.index("\nVIAS "):text.index("\nEND VIAS")]
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section, re.S | re.M):
        rects = collections.defaultdict(list)
        for rect in re.finditer(r"\+ RECT (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", match.group(2)):
            rects[rect.group(1)].append(tuple(int(rect.group(index)) / scale for index in range(2, 6)))
        if rects:
            found[match.group(1)] = dict(rects)
        else:
            layers = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", match.group(2))
            if layers:
                # a generated via counts by the point where it stands
                found[match.group(1)] = {layers.group(1): [(0, 0, 0, 0)], layers.group(3): [(0, 0, 0, 0)]}
    return found


def transform(rect, origin, orient, size):
    x1, y1, x2, y2 = rect
    width, height = size
    corners = [(x1, y1), (x2, y2)]
    mapped = []
    for x, y in corners:
        if orient == "N":
            point = (x, y)
        elif orient == "S":
            point = (width - x, height - y)
        elif orient == "FN":
            point = (width - x, y)
        elif orient == "FS":
            point = (x, height - y)
        elif orient == "W":
            point = (height - y, x)
        elif orient == "E":
            point = (y, width - x)
        elif orient == "FW":
            point = (y, x)
        else:
            point = (height - y, width - x)
        mapped.append(point)
    (ax, ay), (bx, by) = mapped
    return (origin[0] + min(ax, bx), origin[1] + min(ay, by), origin[0] + max(ax, bx), origin[1] + max(ay, by))


# shapes of a net

class Element:
    """One routing statement: a segment, a via or a patch, with its
    rectangles by layer."""

    def __init__(self, line, index):
        self.line = line
        self.index = index
        self.rects = collections.defaultdict(list)
        self.level = 0


def parse_routing(lines, library, vias, scale):
    elements = []
    for index, line in enumerate(lines):
        text = line.strip().rstrip(";").strip()
        text = re.sub(r"^(\+ ROUTED|NEW)\s+", "", text)
        words = text.split()
        layer = words[0]
        if layer not in library.layers:
            raise ValueError(f"unknown layer in {line.strip()}")
        rest = " ".join(word for word in words[1:] if word != "TAPER")
        if "TAPERRULE" in rest or "STYLE" in rest or "MASK" in rest or "VIRTUAL" in rest:
            raise ValueError(f"routing form not handled: {line.strip()}")
        element = Element(line, index)
        points = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)", rest)
        tail = re.sub(r"\( [^)]* \)", "", rest).split()
        width = round(library.layers[layer]["width"] * scale)
        if "RECT" in rest:
            x, y = int(points[0][0]), int(points[0][1])
            dx1, dy1, dx2, dy2 = (int(value) for value in re.search(
                r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", rest).groups())
            element.rects[layer].append((x + dx1, y + dy1, x + dx2, y + dy2))
            element.level = library.level(layer)
        elif tail and tail[-1] not in ("RECT",) and len(points) == 1:
            via = tail[-1]
            x, y = int(points[0][0]), int(points[0][1])
            geometry = vias.get(via) or library.vias.get(via)
            if geometry is None:
                raise ValueError(f"unknown via {via}")
            for via_layer, rects in geometry.items():
                for rect in rects:
                    element.rects[via_layer].append((x + round(rect[0] * scale), y + round(rect[1] * scale),
                                                     x + round(rect[2] * scale), y + round(rect[3] * scale)))
            element.level = max(library.level(via_layer) for via_layer in geometry)
        else:
            half = width // 2
            previous = None
            for px, py, extension in points:
                x = int(px) if px != "*" else previous[0]
                y = int(py) if py != "*" else previous[1]
                if previous is not None:
                    x1, x2 = sorted((previous[0], x))
                    y1, y2 = sorted((previous[1], y))
                    element.rects[layer].append((x1 - half, y1 - half, x2 + half, y2 + half))
                previous = (x, y)
            if len(points) == 1:
                element.rects[layer].append((previous[0] - half, previous[1] - half,
                                             previous[0] + half, previous[1] + half))
            element.level = library.level(layer)
        elements.append(element)
    return elements


def overlap(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def inside(a, b):
    """Overlap with area, edges alone not counted."""
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def touches(first, second):
    for layer, rects in first.items():
        for other in second.get(layer, ()):
            for rect in rects:
                if overlap(rect, other):
                    return True
    return False


class Net:
    def __init__(self, name, lines, pins, context):
        library, vias, scale, placed, port_shapes = context
        self.name = name
        self.first_layer = min((layer for layer, data in library.layers.items() if data["kind"] == "ROUTING"),
                               key=library.level)
        self.elements = parse_routing(lines, library, vias, scale)
        self.terminals = []
        for inst, pin in pins:
            if inst == "PIN":
                shapes = collections.defaultdict(list)
                for layer, rect in port_shapes.get(pin, ()):
                    shapes[layer].append(rect)
            else:
                master, x, y, orient = placed[inst]
                macro = library.macros[master]
                shapes = collections.defaultdict(list)
                for layer, rects in macro["pins"].get(pin, {}).items():
                    for rect in rects:
                        box = transform(rect, (0, 0), orient, macro["size"])
                        shapes[layer].append((x + round(box[0] * scale), y + round(box[1] * scale),
                                              x + round(box[2] * scale), y + round(box[3] * scale)))
            self.terminals.append(((inst, pin), dict(shapes)))
        count = len(self.elements)
        self.neighbours = [set() for _ in range(count)]
        for first in range(count):
            for second in range(first + 1, count):
                if touches(self.elements[first].rects, self.elements[second].rects):
                    self.neighbours[first].add(second)
                    self.neighbours[second].add(first)
        self.reaches = [set() for _ in range(count)]
        for index, element in enumerate(self.elements):
            for terminal, shapes in self.terminals:
                if touches(element.rects, shapes):
                    self.reaches[index].add(terminal)

    def trim(self, extras=frozenset(), blocked=frozenset()):
        """Takes off the wiring that leads to no pin, leaf by leaf; a leaf
        meets the rest of the net at one place only. Blocked shapes (pin
        access into a resized cell) go first. A dead branch that reaches the
        frozen layers keeps all but its shapes on the first metal, since its
        frozen part stays and the metal below a frozen via must keep its
        area. Extras (the router's own stubs and patches, which were leaves
        before the edit) are left out of the search and stay where they
        still touch kept wiring. Returns the kept elements."""
        everything = set(range(len(self.elements)))
        frozen = {index for index, element in enumerate(self.elements) if element.level >= FROZEN_LEVEL}
        blocked = set(blocked) - frozen
        anchors = {index for index in everything if self.reaches[index] or index in frozen} - blocked
        alive = everything - (set(extras) - anchors) - blocked
        changed = True
        while changed:
            changed = False
            for index in sorted(alive - anchors):
                if self.places(index, alive) <= 1:
                    alive.discard(index)
                    changed = True
            for piece in self.pieces(alive):
                if not piece & anchors:
                    alive -= piece
                    changed = True
        dead = everything - alive - blocked - set(extras)
        for piece in self.pieces(dead):
            if any(self.neighbours[index] & frozen for index in piece):
                alive |= {index for index in piece if not self.elements[index].rects.get(self.first_layer)}
        pending = set(extras) - alive - blocked
        while True:
            attached = {index for index in pending if self.neighbours[index] & alive}
            if not attached:
                break
            alive |= attached
            pending -= attached
        return [self.elements[index] for index in sorted(alive)]

    def places(self, index, alive):
        """Count of separate places where an element meets the others."""
        contacts = []
        element = self.elements[index]
        for other in self.neighbours[index] & alive:
            for layer, rects in element.rects.items():
                for rect in rects:
                    for other_rect in self.elements[other].rects.get(layer, ()):
                        if overlap(rect, other_rect):
                            contacts.append((layer, (max(rect[0], other_rect[0]), max(rect[1], other_rect[1]),
                                                     min(rect[2], other_rect[2]), min(rect[3], other_rect[3]))))
        groups = list(range(len(contacts)))

        def find(item):
            while groups[item] != item:
                groups[item] = groups[groups[item]]
                item = groups[item]
            return item

        for first in range(len(contacts)):
            for second in range(first + 1, len(contacts)):
                if contacts[first][0] == contacts[second][0] and overlap(contacts[first][1], contacts[second][1]):
                    groups[find(first)] = find(second)
        return len({find(item) for item in range(len(contacts))})

    def pieces(self, indices):
        """Connected pieces of the wiring among indices."""
        seen = set()
        found = []
        for start in sorted(indices):
            if start in seen:
                continue
            piece = {start}
            queue = [start]
            seen.add(start)
            while queue:
                current = queue.pop()
                for other in self.neighbours[current] & indices:
                    if other not in seen:
                        seen.add(other)
                        piece.add(other)
                        queue.append(other)
            found.append(piece)
        return found

    def open_terminals(self, kept):
        """Pins that the kept wiring does not join to the rest; empty when
        the net is whole."""
        indices = {element.index for element in kept}
        if not self.terminals:
            return []
        groups = []
        seen = set()
        for start in indices:
            if start in seen:
                continue
            group = set()
            queue = [start]
            seen.add(start)
            while queue:
                current = queue.pop()
                group |= self.reaches[current]
                for other in self.neighbours[current] & indices:
                    if other not in seen:
                        seen.add(other)
                        queue.append(other)
            groups.append(group)
        all_terminals = {terminal for terminal, _ in self.terminals}
        best = max(groups, key=len) if groups else set()
        if best == all_terminals:
            return []
        return sorted(all_terminals - best)


def routing_text(elements):
    lines = []
    for position, element in enumerate(elements):
        body = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", element.line.rstrip("\n")).rstrip()
        body = body.rstrip(";").rstrip()
        prefix = "      + ROUTED " if position == 0 else "      NEW "
        lines.append(prefix + body + "\n")
    return lines


def with_routing(header, routing):
    header = list(header)
    last = header[-1].rstrip("\n").rstrip()
    if last.endswith(";"):
        last = last[:-1].rstrip()
    header[-1] = last + "\n"
    if routing:
        routing = list(routing)
        routing[-1] = routing[-1].rstrip("\n").rstrip().rstrip(";").rstrip() + " ;\n"
        return header + routing
    header[-1] = last + " ;\n"
    return header


def frozen_shapes(lines, library, vias, scale):
    """Routing statements on the frozen layers, as written."""
    found = collections.Counter()
    for element in parse_routing(lines, library, vias, scale):
        if element.level >= FROZEN_LEVEL:
            found[re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", element.line.strip()).rstrip(";").strip()] += 1
    return found


def wire_statement(line):
    """One DEF routing statement as the steps of a wire encoder: path,
    points, then a via or a patch."""
    text = re.sub(r"^\s*(\+ ROUTED|NEW)\s+", "", line.strip()).rstrip(";").strip()
    words = text.split()
    steps = [f"path {words[0]} {int('TAPER' in words)}"]
    previous = None
    for x, y, extension in re.findall(r"\( (-?\d+|\*) (-?\d+|\*)(?: (-?\d+))? \)", text.split("RECT")[0]):
        x = previous[0] if x == "*" else x
        y = previous[1] if y == "*" else y
        steps.append(f"point {x} {y}" + (f" {extension}" if extension else ""))
        previous = (x, y)
    rect = re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", text)
    if rect:
        steps.append("rect " + " ".join(rect.groups()))
    elif not text.endswith(")"):
        steps.append(f"via {words[-1]}")
    return "".join(step + "\n" for step in steps)


def load(path):
    with open(path) as handle:
        return handle.read()


def scale_of(text):
    return int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))


def trim_command(args):
    library = Library(args.lef)
    released = load(args.released)
    edited = load(args.edited)
    changed = [name for name in load(args.changed).split() if name]
    scale = scale_of(edited)
    context = (library, {**def_vias(released, scale), **def_vias(edited, scale)}, scale,
               components(edited), ports(edited))
    _, _, released_records, _ = split_sections(released)
    released_routing = {record_name(record): record_parts(record)[1] for record in released_records}
    released_pins = {record_name(record): net_pins(record_parts(record)[0]) for record in released_records}
    released_context = (library, context[1], scale, components(released), ports(released))
    # every pin of a resized cell is entered anew, since the old access may
    # land beside another pin of the new cell
    edited_cells = context[3]
    released_cells = released_context[3]
    first_layer = min((layer for layer, data in library.layers.items() if data["kind"] == "ROUTING"),
                      key=library.level)
    footprints = []
    for name, (master, x, y, orient) in edited_cells.items():
        if name in released_cells and released_cells[name][0] != master:
            width, height = library.macros[master]["size"]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            footprints.append((x, y, x + round(width * scale), y + round(height * scale)))
    head, nets_header, records, tail = split_sections(edited)
    report = {}
    for record in records:
        name = record_name(record)
        if name not in changed:
            continue
        header, _ = record_parts(record)
        routing = released_routing.get(name, [])
        before = Net(name, routing, released_pins[name], released_context)
        extras = {element.index for element in before.elements} - \
            {element.index for element in before.trim()}
        net = Net(name, routing, net_pins(header), context)
        blocked = {element.index for element in net.elements
                   if any(inside(rect, box) for rect in element.rects.get(first_layer, ()) for box in footprints)}
        kept = net.trim(extras, blocked)
        open_pins = net.open_terminals(kept)
        record[:] = with_routing(header, routing_text(kept))
        report[name] = {"elements": len(net.elements), "kept": len(kept), "extras": len(extras),
                        "open": [f"{inst}/{pin}" for inst, pin in open_pins],
                        "frozen": sum(1 for element in net.elements if element.level >= FROZEN_LEVEL)}
    with open(args.output, "w") as out:
        out.write(head + nets_header + "".join("".join(record) for record in records) + tail)
    with open(args.report, "w") as out:
        json.dump(report, out, indent=1)
    with open(args.open, "w") as out:
        out.write("".join(f"{name}\n" for name, entry in sorted(report.items()) if entry["open"]))
    for name, entry in sorted(report.items()):
        state = "open at " + ", ".join(entry["open"]) if entry["open"] else "whole"
        print(f"{name}: {entry['kept']} of {entry['elements']} shapes kept "
              f"({entry['frozen']} frozen), {state}")
    return 0


def splice_command(args):
    library = Library(args.lef)
    released = load(args.released)
    edited = load(args.edited)
    changed = [name for name in load(args.changed).split() if name]
    routed_nets = set(load(args.routed_nets).split())
    wiring = {}
    for path, names in ((args.trimmed, set(changed) - routed_nets), (args.routed, routed_nets)):
        _, _, records, _ = split_sections(load(path))
        for record in records:
            if record_name(record) in names:
                wiring[record_name(record)] = record_parts(record)[1]
    _, _, released_records, _ = split_sections(released)
    released_routing = {record_name(record): record_parts(record)[1] for record in released_records}
    scale = scale_of(edited)
    vias = {**def_vias(released, scale), **def_vias(edited, scale)}
    head, nets_header, records, tail = split_sections(edited)
    failures = []
    for record in records:
        name = record_name(record)
        if name not in changed:
            continue
        if name not in wiring:
            failures.append(f"{name} has no wiring to splice")
            continue
        header, _ = record_parts(record)
        routing = wiring[name]
        before = frozen_shapes(released_routing.get(name, []), library, vias, scale)
        after = frozen_shapes(routing, library, vias, scale)
        if before != after:
            failures.append(f"{name}: wiring on the frozen layers differs from the release "
                            f"({sum((before - after).values())} shapes gone, {sum((after - before).values())} new)")
        record[:] = with_routing(header, [line if line.endswith("\n") else line + "\n" for line in routing])
    if failures:
        print("\n".join(failures), file=sys.stderr)
        return 1
    with open(args.output, "w") as out:
        out.write(head + nets_header + "".join("".join(record) for record in records) + tail)
    with open(args.wires, "w") as out:
        for name in changed:
            out.write(f"net {name}\n")
            for line in wiring[name]:
                out.write(wire_statement(line))
    print(f"splice: {len(changed)} nets, {len(routed_nets)} of them routed anew")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trim = commands.add_parser("trim")
    trim.add_argument("--released", required=True)
    trim.add_argument("--edited", required=True)
    trim.add_argument("--changed", required=True)
    trim.add_argument("--output", required=True)
    trim.add_argument("--report", required=True)
    trim.add_argument("--open", required=True)
    trim.add_argument("--lef", nargs="+", required=True)
    splice = commands.add_parser("splice")
    splice.add_argument("--released", required=True)
    splice.add_argument("--edited", required=True)
    splice.add_argument("--trimmed", required=True)
    splice.add_argument("--routed", required=True)
    splice.add_argument("--routed-nets", required=True)
    splice.add_argument("--changed", required=True)
    splice.add_argument("--output", required=True)
    splice.add_argument("--wires", required=True)
    splice.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    return trim_command(args) if args.command == "trim" else splice_command(args)


if __name__ == "__main__":
    sys.exit(main())
