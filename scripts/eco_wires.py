#!/usr/bin/env python3
"""Wiring of a metal-only change, edited in the layout's DEF."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path


def say(text):
    print(f"eco_wires: {text}", flush=True)


# Technology

def read_tech(path):
    """Return the routing layers' widths in um and each via's rectangles by layer."""
    widths, vias, order = {}, {}, []
    layer = via = None
    via_layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and via is None and len(words) == 2:
            layer = words[1]
            order.append(layer)
        elif words[0] == "WIDTH" and layer is not None and via is None:
            widths.setdefault(layer, float(words[1]))
        elif words[0] == "VIA" and len(words) >= 2:
            via = words[1]
            vias[via] = {}
        elif via is not None and words[0] == "LAYER":
            via_layer = words[1]
        elif via is not None and words[0] == "RECT":
            vias[via].setdefault(via_layer, []).append(tuple(float(value) for value in words[1:5]))
        elif via is not None and words[0] == "END" and len(words) > 1 and words[1] == via:
            via = via_layer = None
        elif words[0] == "END" and len(words) > 1 and words[1] == layer:
            layer = None
    return widths, vias, order


# DEF nets

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class Element:
    """One path element of a net's routing: a segment, a via or a patch."""

    def __init__(self, text):
        self.text = text
        words = text.split()
        self.layer = words[0]
        points = POINT.findall(text)
        self.kind = "segment"
        self.via = None
        self.rect = None
        tail = text[text.rfind(")") + 1:].split()
        if "RECT" in words:
            self.kind = "patch"
            head = text[:text.index("RECT")]
            points = POINT.findall(head)
            self.rect = tuple(int(value) for value in re.findall(r"-?\d+", text[text.index("RECT"):])[:4])
        elif tail:
            self.kind = "via"
            self.via = tail[0]
        x, y = int(points[0][0]), int(points[0][1])
        self.points = [(x, y)]
        for px, py, _ in points[1:]:
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            self.points.append((x, y))
        if self.kind == "segment" and len(self.points) < 2:
            self.kind = "point"


class Net:
    def __init__(self, lines):
        self.lines = lines
        text = " ".join(line.strip() for line in lines)
        self.name = text.split()[1]
        self.ends = text.rstrip().endswith(";")
        match = re.search(r"\+ ROUTED\s", text)
        self.head = text[:match.start()].strip() if match else text.rstrip(" ;").strip()
        self.elements = []
        if match:
            body = text[match.end():].rstrip().rstrip(";").strip()
            for part in re.split(r"\s+NEW\s+", " " + body):
                if part.strip():
                    self.elements.append(Element(part.strip()))

    def write(self):
        if not self.elements:
            return [f"    {self.head} ;"]
        lines = [f"    {self.head}", f"      + ROUTED {self.elements[0].text}"]
        lines += [f"      NEW {element.text}" for element in self.elements[1:]]
        lines[-1] += " ;"
        return lines


def read_def(path):
    """Return the DEF's lines, the units, and the span and entries of the NETS section."""
    lines = Path(path).read_text().splitlines()
    units = None
    start = end = None
    for index, line in enumerate(lines):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        elif line.startswith("NETS "):
            start = index
        elif line.startswith("END NETS"):
            end = index
    if units is None or start is None or end is None:
        raise ValueError(f"{path} has no units or no NETS section")
    entries = []
    current = []
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- ") and current:
            entries.append(current)
            current = []
        current.append(line)
    if current:
        entries.append(current)
    return lines, units, start, end, entries


# Geometry

def footprints(element, widths, vias, units):
    """Return the element's rectangles as (layer, xmin, ymin, xmax, ymax) in DEF units."""
    if element.kind == "patch":
        x, y = element.points[0]
        dx1, dy1, dx2, dy2 = element.rect
        return [(element.layer, x + dx1, y + dy1, x + dx2, y + dy2)]
    if element.kind == "via":
        x, y = element.points[-1]
        if element.via not in vias:
            raise ValueError(f"via {element.via} is not in the technology")
        return [(layer, x + round(r[0] * units), y + round(r[1] * units), x + round(r[2] * units), y + round(r[3] * units))
                for layer, rects in vias[element.via].items() for r in rects]
    half = round(widths[element.layer] * units / 2)
    shapes = []
    for (x1, y1), (x2, y2) in zip(element.points, element.points[1:]):
        shapes.append((element.layer, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))
    if element.kind == "point":
        x, y = element.points[0]
        shapes.append((element.layer, x - half, y - half, x + half, y + half))
    return shapes


def overlaps(a, b):
    return a[0] == b[0] and a[1] <= b[3] and b[1] <= a[3] and a[2] <= b[4] and b[2] <= a[4]


def nodes_of(element, vias):
    """Return the (layer, x, y) points that the element joins."""
    if element.kind == "via":
        x, y = element.points[-1]
        metals = [layer for layer in vias[element.via] if layer.startswith("M")]
        return [(layer, x, y) for layer in metals]
    if element.kind in ("patch", "point"):
        return [(element.layer, *element.points[0])]
    return [(element.layer, x, y) for x, y in element.points]


def prune(net, pins, widths, vias, units):
    """Drop the wiring that reaches only pins that left the net; return the dropped elements."""
    kept_pins = [pin for pin in pins if pin["role"] == "kept"]
    gone_pins = [pin for pin in pins if pin["role"] == "removed"]

    # Split segments at every point that another element joins inside them
    points = defaultdict(set)
    for element in net.elements:
        for node in nodes_of(element, vias):
            points[node[0]].add(node[1:])
    pieces = []
    for index, element in enumerate(net.elements):
        if element.kind == "patch":
            continue
        if element.kind != "segment":
            pieces.append((index, nodes_of(element, vias)))
            continue
        for (x1, y1), (x2, y2) in zip(element.points, element.points[1:]):
            chain = [(x1, y1), (x2, y2)]
            if x1 == x2 or y1 == y2:
                chain = sorted(p for p in points[element.layer]
                               if min(x1, x2) <= p[0] <= max(x1, x2) and min(y1, y2) <= p[1] <= max(y1, y2))
            chain = [(element.layer, *p) for p in chain]
            for a, b in zip(chain, chain[1:]):
                pieces.append((index, [a, b]))
            if len(chain) == 1:
                pieces.append((index, chain))

    # Mark the points of the wiring that lie on kept pins
    # A few of the kit's pins have M2 shapes, which a wire can touch without
    # a via. The pin boxes are bounding boxes, so a point on one is taken as
    # joined to the pin.
    def on_pin(node, pin):
        return node[0] in pin["layers"] and pin["xmin"] <= node[1] <= pin["xmax"] and pin["ymin"] <= node[2] <= pin["ymax"]

    incident = defaultdict(set)
    for number, (_, nodes) in enumerate(pieces):
        for node in nodes:
            incident[node].add(number)
    terminals = {node for node in incident if any(on_pin(node, pin) for pin in kept_pins)}

    # Peel pieces off points that no kept pin holds and only one piece reaches
    live = set(range(len(pieces)))
    changed = True
    while changed:
        changed = False
        for node, numbers in incident.items():
            alive = numbers & live
            if node not in terminals and len(alive) == 1:
                live -= alive
                changed = True

    # Keep an element while any of its pieces is live, and patches on live points
    live_nodes = {node for number in live for node in pieces[number][1]}
    keep = []
    dropped = []
    for index, element in enumerate(net.elements):
        numbers = [number for number, (owner, _) in enumerate(pieces) if owner == index]
        alive = any(number in live for number in numbers)
        if element.kind == "patch":
            alive = any(node in live_nodes for node in nodes_of(element, vias))
        (keep if alive else dropped).append(element)

    # Check that no kept shape still lies on a pin that left the net
    for element in keep:
        for shape in footprints(element, widths, vias, units):
            for pin in gone_pins:
                if shape[0] in pin["layers"] and overlaps(shape, (shape[0], pin["xmin"], pin["ymin"], pin["xmax"], pin["ymax"])):
                    raise ValueError(f"{net.name}: kept wiring {element.text} still lies on {pin['instance']}/{pin['pin']}")
    net.elements = keep
    return dropped


def anchor(net, pins, widths, vias, units, layers):
    """Pick the kept segment nearest to the new pins, on the routing layers."""
    new_pins = [pin for pin in pins if pin["role"] == "new"]
    cx = sum((pin["xmin"] + pin["xmax"]) / 2 for pin in new_pins) / len(new_pins)
    cy = sum((pin["ymin"] + pin["ymax"]) / 2 for pin in new_pins) / len(new_pins)
    best = None
    for element in net.elements:
        if element.kind != "segment" or element.layer not in layers:
            continue
        for shape in footprints(element, widths, vias, units):
            dx = max(shape[1] - cx, 0, cx - shape[3])
            dy = max(shape[2] - cy, 0, cy - shape[4])
            if best is None or dx + dy < best[0]:
                best = (dx + dy, shape)
    if best is None:
        raise ValueError(f"{net.name} keeps no segment on {', '.join(layers)} to join")
    return best


def read_pins(path):
    pins = defaultdict(list)
    lines = Path(path).read_text().splitlines()
    header = lines[0].split("\t")
    for line in lines[1:]:
        row = dict(zip(header, line.split("\t")))
        for key in ("xmin", "ymin", "xmax", "ymax"):
            row[key] = int(row[key])
        row["layers"] = row["layers"].split(",")
        pins[row["net"]].append(row)
    return pins


def layer_range(text, order):
    first, last = text.split("-")
    metals = [layer for layer in order if layer.startswith("M")]
    return metals[metals.index(first):metals.index(last) + 1]


def command_prune(args):
    widths, vias, order = read_tech(args.tech)
    lines, units, start, end, entries = read_def(args.def_path)
    pins = read_pins(args.pins)
    layers = layer_range(args.layers, order)
    allowed = set(layers) | {"M1"}
    out = []
    anchors = []
    routed = []
    for entry in entries:
        net = Net(entry)
        if net.name not in pins:
            out += entry
            continue
        roles = {pin["role"] for pin in pins[net.name]}
        before = len(net.elements)

        # Route a net again whole where its wiring lies on the change's layers
        used = {layer for element in net.elements for layer, *_ in footprints(element, widths, vias, units)
                if layer.startswith("M")}
        if used <= allowed:
            net.elements = []
            routed.append(net.name)
            say(f"{net.name}: {before} wiring elements on {', '.join(sorted(used)) or 'no layer'}, all routed again")
            out += net.write()
            continue

        dropped = prune(net, pins[net.name], widths, vias, units) if "removed" in roles else []
        say(f"{net.name}: {before} wiring elements, {len(dropped)} dropped with the pins that left, "
            f"{sum(1 for pin in pins[net.name] if pin['role'] == 'new')} new pins")
        for element in dropped:
            say(f"  dropped {element.text}")
        if "new" in roles and net.elements:
            distance, shape = anchor(net, pins[net.name], widths, vias, units, layers)
            anchors.append((net.name, *shape))
            routed.append(net.name + "__eco")
            say(f"  joins its new pins at {shape[0]} ({shape[1]}, {shape[2]}) ({shape[3]}, {shape[4]}), "
                f"{distance / units:.2f} um from their centre")
        out += net.write()
    Path(args.out).write_text("\n".join(lines[:start + 1] + out + lines[end:]) + "\n")
    with open(args.anchors, "w") as stream:
        stream.write("net\tlayer\txmin\tymin\txmax\tymax\n")
        for row in anchors:
            stream.write("\t".join(str(value) for value in row) + "\n")
    Path(args.routed).write_text("\n".join(sorted(routed)) + "\n")
    say(f"wrote {args.out}, {len(anchors)} joining points to {args.anchors} and {len(routed)} nets to route to {args.routed}")
    return 0


def command_splice(args):
    """Add the routed wiring of the scratch session to the pruned layout."""
    lines, units, start, end, entries = read_def(args.def_path)
    _, _, _, _, routed_entries = read_def(args.routed)
    routed = {}
    for entry in routed_entries:
        net = Net(entry)
        routed[net.name] = net
    wanted = Path(args.nets).read_text().split()
    widths, vias, _ = read_tech(args.tech)
    anchors = {}
    rows = Path(args.anchors).read_text().splitlines()
    for line in rows[1:]:
        name, layer, *box = line.split("\t")
        anchors[name] = (layer, [int(value) for value in box])
    out = []
    added = 0
    for entry in entries:
        net = Net(entry)
        if net.name not in wanted:
            out += entry
            continue
        sources = [name for name in (net.name, net.name + args.suffix) if name in routed]
        new = [element for name in sources for element in routed[name].elements]

        # Leave out the router's segments along the joining point, which the kept wire already covers
        if net.name in anchors:
            layer, box = anchors[net.name]
            inside = [element for element in new if element.kind == "segment" and element.layer == layer
                      and all(box[0] <= shape[1] and box[1] <= shape[2] and shape[3] <= box[2] and shape[4] <= box[3]
                              for shape in footprints(element, widths, vias, units))]
            for element in inside:
                say(f"{net.name}: left out {element.text}, which lies on the kept wire")
            new = [element for element in new if element not in inside]
        if not new and not net.elements:
            raise ValueError(f"{net.name} has no wiring after routing")
        net.elements += new
        added += len(new)
        say(f"{net.name}: {len(new)} routed elements added to {len(net.elements) - len(new)} kept")
        out += net.write()
    Path(args.out).write_text("\n".join(lines[:start + 1] + out + lines[end:]) + "\n")
    say(f"wrote {args.out}, {added} elements added")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    prune_parser = commands.add_parser("prune", help="drop wiring that reaches only pins that left a net")
    prune_parser.add_argument("--def", dest="def_path", required=True)
    prune_parser.add_argument("--tech", required=True, help="technology LEF")
    prune_parser.add_argument("--pins", required=True, help="pins of the edited nets, from the connection stage")
    prune_parser.add_argument("--layers", required=True, help="routing layers of the change, such as M2-M4")
    prune_parser.add_argument("--out", required=True)
    prune_parser.add_argument("--anchors", required=True, help="where each edited net's new pins join its wiring")
    prune_parser.add_argument("--routed", required=True, help="names of the nets for the routing session")
    splice_parser = commands.add_parser("splice", help="add the routed wiring to the pruned layout")
    splice_parser.add_argument("--def", dest="def_path", required=True, help="pruned DEF")
    splice_parser.add_argument("--routed", required=True, help="DEF of the routing session")
    splice_parser.add_argument("--nets", required=True, help="names of the nets that the change edits")
    splice_parser.add_argument("--suffix", default="__eco", help="suffix of the routing session's joining nets")
    splice_parser.add_argument("--tech", required=True, help="technology LEF")
    splice_parser.add_argument("--anchors", required=True, help="joining points written by prune")
    splice_parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        return command_prune(args) if args.command == "prune" else command_splice(args)
    except (ValueError, KeyError, OSError) as error:
        say(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
