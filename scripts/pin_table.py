#!/usr/bin/env python3
"""Top pin table"""

import argparse
import re
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

RELEASE_COMMIT = "b85fac8"
SOURCE_DEF = "build/nile_idm/final/nile_idm.def"
SOURCE_STAGE = "12_final"
COLUMNS = ["port", "edge", "layer", "x_low", "y_low", "x_high", "y_high"]


def fail(message):
    print(f"pin_table: FAIL {message}")
    sys.exit(1)


def microns(value):
    text = f"{float(value):.4f}".rstrip("0").rstrip(".")
    if Fraction(text) != value:
        fail(f"{value} is not a whole number of 0.1 nm")
    return text


def edge_of(box, die):
    x_low, y_low, x_high, y_high = box
    edges = []
    if x_low == 0:
        edges.append("west")
    if x_high == die[0]:
        edges.append("east")
    if y_low == 0:
        edges.append("south")
    if y_high == die[1]:
        edges.append("north")
    if len(edges) != 1:
        return None
    return edges[0]


# Read the signal pins of a DEF as absolute rectangles in um
def read_def(path):
    text = Path(path).read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no UNITS, DIEAREA at the origin or PINS section")
    scale = int(units.group(1))
    die_um = (Fraction(int(die.group(1)), scale), Fraction(int(die.group(2)), scale))
    pins = {}
    entries = re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        if "+ SPECIAL" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if len(layers) != 1 or not place:
            fail(f"{path}: pin {name} has {len(layers)} shapes or no place")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        layer, *offsets = layers[0]
        x, y = int(place.group(1)), int(place.group(2))
        box = (Fraction(x + int(offsets[0]), scale), Fraction(y + int(offsets[1]), scale),
               Fraction(x + int(offsets[2]), scale), Fraction(y + int(offsets[3]), scale))
        pins[name] = (layer, box)
    return die_um, pins


# Read the signal pins of an abstract LEF, in um from its origin
def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    die = (Fraction(size.group(1)), Fraction(size.group(2)))
    pins = {}
    for match in re.finditer(r"^\s+PIN (\S+)\n(.*?)^\s+END \1\n", text, re.M | re.S):
        name, body = match.groups()
        if re.search(r"USE (POWER|GROUND) ;", body):
            continue
        layers = re.findall(r"LAYER (\S+) ;", body)
        rects = re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", body)
        if len(layers) != 1 or len(rects) != 1:
            fail(f"{path}: pin {name} has {len(layers)} layers and {len(rects)} rectangles")
        pins[name] = (layers[0], tuple(Fraction(value) for value in rects[0]))
    if not pins:
        fail(f"{path} holds no signal pin")
    return die, pins


# Read the port bits of the top module of a netlist
def read_ports(path, top):
    text = Path(path).read_text()
    module = re.search(rf"^module {top}\(.*?\);(.*?)^endmodule", text, re.M | re.S)
    if not module:
        fail(f"{path} has no module {top}")
    ports = []
    for kind, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;",
                                           module.group(1), re.M):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports += [f"{name}[{bit}]" for bit in range(low, high + 1)]
        else:
            ports.append(name)
    if not ports:
        fail(f"{path}: module {top} declares no port")
    return ports


def read_table(path):
    rows = {}
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != COLUMNS:
                fail(f"{path}:{number}: columns {header}, expected {COLUMNS}")
            continue
        if len(fields) != len(COLUMNS):
            fail(f"{path}:{number}: {len(fields)} fields")
        port, edge, layer, *box = fields
        if port in rows:
            fail(f"{path}:{number}: {port} has two rows")
        rows[port] = (edge, layer, tuple(Fraction(value) for value in box))
    if not rows:
        fail(f"{path} holds no row")
    return rows


# Write the table from a release 2.0 build at its own commit
def write(arguments):
    build = Path(arguments.build)
    head = subprocess.run(["git", "-C", str(build), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0 or not head.stdout.startswith(RELEASE_COMMIT):
        fail(f"{build} is not a checkout at release 2.0's commit {RELEASE_COMMIT}")
    source = build / SOURCE_DEF
    die, pins = read_def(source)
    lines = [
        "# Top pin table, generated by scripts/pin_table.py; do not edit",
        f"# Source: {SOURCE_DEF} of a release 2.0 build at commit {RELEASE_COMMIT}, written from stage {SOURCE_STAGE}",
        f"# Rectangles in um from the die origin; die {microns(die[0])} x {microns(die[1])} um, {len(pins)} pins",
        "\t".join(COLUMNS),
    ]
    for name, (layer, box) in pins.items():
        edge = edge_of(box, die)
        if edge is None:
            fail(f"{source}: pin {name} touches no single die edge")
        lines.append("\t".join([name, edge, layer] + [microns(value) for value in box]))
    Path(arguments.out).write_text("\n".join(lines) + "\n")
    print(f"pin_table: wrote {len(pins)} rows from {source} to {arguments.out}")


# Compare the pins of a DEF or LEF, or the ports of a netlist, with the table
def check(arguments):
    rows = read_table(arguments.table)
    problems = []
    if arguments.ports:
        ports = read_ports(arguments.ports, arguments.top)
        names = set(ports)
        if len(names) != len(ports):
            problems.append("the netlist declares a port bit twice")
        source = arguments.ports
    else:
        reader = read_def if arguments.def_file else read_lef
        source = arguments.def_file or arguments.lef
        die, pins = reader(source)
        names = set(pins)
        for name in sorted(names & set(rows)):
            edge, layer, box = rows[name]
            placed_layer, placed_box = pins[name]
            if placed_layer != layer or placed_box != box:
                problems.append(f"{name} is {placed_layer} {' '.join(microns(value) for value in placed_box)}, "
                                f"the table has {layer} {' '.join(microns(value) for value in box)}")
    for name in sorted(names - set(rows)):
        problems.append(f"{name} has no row")
    for name in sorted(set(rows) - names):
        problems.append(f"row {name} has no pin")
    for problem in problems[:20]:
        print(f"pin_table: {problem}")
    if problems:
        fail(f"{source}: {len(problems)} differences from {arguments.table}")
    print(f"pin_table: PASS {source}, {len(names)} pins equal to {arguments.table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--build", required=True, help="checkout of release 2.0 holding its build")
    writer.add_argument("--out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--table", required=True)
    sources = checker.add_mutually_exclusive_group(required=True)
    sources.add_argument("--def", dest="def_file")
    sources.add_argument("--lef")
    sources.add_argument("--ports", help="netlist whose top module's ports are compared")
    checker.add_argument("--top", default="nile_idm")
    arguments = parser.parse_args()
    write(arguments) if arguments.command == "write" else check(arguments)


if __name__ == "__main__":
    main()
