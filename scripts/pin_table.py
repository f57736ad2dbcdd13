#!/usr/bin/env python3
"""Top pin table"""

import argparse
import hashlib
import re
import subprocess
import sys
from fractions import Fraction
from pathlib import Path

RELEASE_COMMIT = "b85fac8"
SOURCE_DEF = "build/nile_idm/final/nile_idm.def"
SOURCE_STAGE = "12_final"
HANDOFF_LEF = "build/handoff/nile_idm/nile_idm.lef"
HANDOFF_MANIFEST = "build/handoff/manifest.tsv"
COLUMN_DEF = "build/nile_idm_column/final/nile_idm_column.def"
COLUMN_STAGES = "build/nile_idm_column/pnr"
COLUMN_LEF = "build/handoff_column/nile_idm_column/nile_idm_column.lef"
COLUMN_MANIFEST = "build/handoff_column/manifest.tsv"
COLUMNS = ["port", "edge", "layer", "x_low", "y_low", "x_high", "y_high"]
SUPPLY_COLUMNS = ["net", "layer", "x_low", "y_low", "x_high", "y_high"]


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
    supplies = {}
    entries = re.split(r"^\s+- ", section.group(2), flags=re.M)[1:]
    if len(entries) != int(section.group(1)):
        fail(f"{path} lists {section.group(1)} pins and holds {len(entries)}")
    for entry in entries:
        name = entry.split()[0]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if not layers or not place:
            fail(f"{path}: pin {name} has no shape or no place")
        if place.group(3) != "N":
            fail(f"{path}: pin {name} is placed {place.group(3)}, only N is read")
        x, y = int(place.group(1)), int(place.group(2))
        shapes = []
        for layer, *offsets in layers:
            shapes.append((layer, (Fraction(x + int(offsets[0]), scale), Fraction(y + int(offsets[1]), scale),
                                   Fraction(x + int(offsets[2]), scale), Fraction(y + int(offsets[3]), scale))))
        if re.search(r"\+ USE (POWER|GROUND)", entry):
            supplies[name] = sorted(shapes)
            continue
        if len(shapes) != 1:
            fail(f"{path}: signal pin {name} has {len(shapes)} shapes")
        pins[name] = shapes[0]
    return die_um, pins, supplies


# Read the signal pins of an abstract LEF, in um from its origin
def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s+SIZE (\S+) BY (\S+) ;", text, re.M)
    if not size:
        fail(f"{path} has no SIZE")
    die = (Fraction(size.group(1)), Fraction(size.group(2)))
    pins = {}
    supplies = {}
    for match in re.finditer(r"^\s+PIN (\S+)\n(.*?)^\s+END \1\n", text, re.M | re.S):
        name, body = match.groups()
        shapes = []
        for layer, rects in re.findall(r"LAYER (\S+) ;\s*((?:RECT\s+\S+ \S+ \S+ \S+ ;\s*)+)", body):
            for rect in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", rects):
                shapes.append((layer, tuple(Fraction(value) for value in rect)))
        if not shapes or len(shapes) != len(re.findall(r"\bRECT\b", body)):
            fail(f"{path}: pin {name} has shapes that were not read")
        if re.search(r"USE (POWER|GROUND) ;", body):
            supplies[name] = sorted(shapes)
            continue
        if len(shapes) != 1:
            fail(f"{path}: signal pin {name} has {len(shapes)} shapes")
        pins[name] = shapes[0]
    if not pins:
        fail(f"{path} holds no signal pin")
    return die, pins, supplies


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


def read_rows(path, columns):
    rows = []
    header = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            header = fields
            if header != columns:
                fail(f"{path}:{number}: columns {header}, expected {columns}")
            continue
        if len(fields) != len(columns):
            fail(f"{path}:{number}: {len(fields)} fields")
        rows.append(fields)
    if not rows:
        fail(f"{path} holds no row")
    return rows


def read_table(path):
    rows = {}
    for port, edge, layer, *box in read_rows(path, COLUMNS):
        if port in rows:
            fail(f"{path}: {port} has two rows")
        rows[port] = (edge, layer, tuple(Fraction(value) for value in box))
    return rows


def read_supply_table(path):
    supplies = {}
    for net, layer, *box in read_rows(path, SUPPLY_COLUMNS):
        supplies.setdefault(net, []).append((layer, tuple(Fraction(value) for value in box)))
    return {net: sorted(shapes) for net, shapes in supplies.items()}


def shape_text(shape):
    layer, box = shape
    return " ".join([layer] + [microns(value) for value in box])


# Compare signal pins with the table and supply shapes with the supply table
def differences(rows, pins, supply_rows, supplies):
    problems = []
    for name in sorted(set(pins) & set(rows)):
        edge, layer, box = rows[name]
        if pins[name] != (layer, box):
            problems.append(f"{name} is {shape_text(pins[name])}, the table has {shape_text((layer, box))}")
    for name in sorted(set(pins) - set(rows)):
        problems.append(f"{name} has no row")
    for name in sorted(set(rows) - set(pins)):
        problems.append(f"row {name} has no pin")
    if supply_rows is not None:
        for net in sorted(set(supplies) | set(supply_rows)):
            found = set(supplies.get(net, []))
            expected = set(supply_rows.get(net, []))
            for shape in sorted(found - expected):
                problems.append(f"supply {net} has {shape_text(shape)}, which the supply table lacks")
            for shape in sorted(expected - found):
                problems.append(f"supply {net} lacks {shape_text(shape)} of the supply table")
    return problems


def report(problems, source, table):
    for problem in problems[:20]:
        print(f"pin_table: {problem}")
    if problems:
        fail(f"{source}: {len(problems)} differences from {table}")


# Read the pins of a build's final DEF and hold them to its hand-off LEF
# The LEF must carry the hash that the build's manifest gives it.
def read_build(build, source_def, lef_name, manifest_name, entry):
    source = build / source_def
    die, pins, supplies = read_def(source)
    lef = build / lef_name
    manifest = (build / manifest_name).read_text()
    digest = hashlib.sha256(lef.read_bytes()).hexdigest()
    row = re.search(rf"^{re.escape(entry)}\t\d+\t{digest}\t.*$", manifest, re.M)
    if not row:
        fail(f"{lef} does not match the hash in {manifest_name}")
    lef_die, lef_pins, lef_supplies = read_lef(lef)
    if lef_die != die or lef_pins != pins or lef_supplies != supplies:
        fail(f"the pins of {source} differ from those of {lef}")
    return die, pins, supplies, row.group()


def write_tables(arguments, title, build, source_def, note, die, pins, supplies):
    source = build / source_def
    lines = [
        f"# {title} pin table, generated by scripts/pin_table.py; do not edit",
        f"# Source: {source_def} {note}, equal to its hand-off LEF",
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
    count = sum(len(shapes) for shapes in supplies.values())
    lines = [
        f"# {title} supply pin shapes, generated by scripts/pin_table.py; do not edit",
        f"# Source: {source_def} {note}, equal to its hand-off LEF",
        f"# Rectangles in um from the die origin; {count} shapes",
        "\t".join(SUPPLY_COLUMNS),
    ]
    for net, shapes in supplies.items():
        lines += ["\t".join([net, layer] + [microns(value) for value in box]) for layer, box in shapes]
    Path(arguments.supply_out).write_text("\n".join(lines) + "\n")
    print(f"pin_table: wrote {count} supply shapes to {arguments.supply_out}")


# Write the tables from a release 2.0 build at its own commit
# The checkout may differ from the commit only in the pictures and run tables
# that its build rewrites. The pins are read from the final DEF and must equal
# those of the build's hand-off LEF, whose hash its manifest gives.
def write(arguments):
    build = Path(arguments.build)
    head = subprocess.run(["git", "-C", str(build), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0 or not head.stdout.startswith(RELEASE_COMMIT):
        fail(f"{build} is not a checkout at release 2.0's commit {RELEASE_COMMIT}")
    status = subprocess.run(["git", "-C", str(build), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True, check=True)
    changed = [line[3:] for line in status.stdout.splitlines()
               if not line[3:].startswith(("doc/images/", "runs/"))]
    if changed:
        fail(f"{build} changes files that its build does not write: {' '.join(changed[:5])}")
    die, pins, supplies, _ = read_build(build, SOURCE_DEF, HANDOFF_LEF, HANDOFF_MANIFEST, "nile_idm/nile_idm.lef")
    note = f"of a release 2.0 build at commit {RELEASE_COMMIT}, written from stage {SOURCE_STAGE}"
    write_tables(arguments, "Top", build, SOURCE_DEF, note, die, pins, supplies)


# Write the derivative's tables from a build of the checkout's own commit
# The tree is taken as it stands and its state goes into the header. The
# hand-off set must be of the same commit. The stage is the last one whose
# DEF equals the final DEF, since an ECO that changes nothing leaves the fill
# stage's DEF as it was.
def write_column(arguments):
    build = Path(arguments.build)
    head = subprocess.run(["git", "-C", str(build), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        fail(f"{build} is not a checkout")
    commit = head.stdout.strip()
    status = subprocess.run(["git", "-C", str(build), "status", "--porcelain", "--untracked-files=all"],
                            capture_output=True, text=True, check=True)
    changed = status.stdout.splitlines()
    tree = f"dirty, {len(changed)} paths" if changed else "clean"
    print(f"pin_table: {build} at commit {commit}, tree {tree}")

    # Check the hand-off set's commit
    die, pins, supplies, row = read_build(build, COLUMN_DEF, COLUMN_LEF, COLUMN_MANIFEST,
                                          "nile_idm_column/nile_idm_column.lef")
    recorded = row.split("\t")[5].split()[0]
    if recorded != commit:
        fail(f"{COLUMN_MANIFEST} is of commit {recorded}, the checkout is at {commit}")

    # Find the stage of the final DEF
    final = (build / COLUMN_DEF).read_bytes()
    stages = sorted((build / COLUMN_STAGES).glob("[0-9]*_*.def"), key=lambda path: int(path.name.split("_")[0]))
    matching = [path.stem for path in stages if path.stat().st_size == len(final) and path.read_bytes() == final]
    if not matching:
        fail(f"no stage in {COLUMN_STAGES} wrote {COLUMN_DEF}")
    stage = matching[-1]

    note = f"of a build at commit {commit} ({tree}), written from stage {stage}"
    write_tables(arguments, "Column derivative", build, COLUMN_DEF, note, die, pins, supplies)


# Compare the pins of a DEF or LEF, or the ports of a netlist, with the tables
def check(arguments):
    rows = read_table(arguments.table)
    if arguments.ports:
        ports = read_ports(arguments.ports, arguments.top)
        if len(set(ports)) != len(ports):
            fail(f"{arguments.ports} declares a port bit twice")
        pins = {name: (rows[name][1], rows[name][2]) for name in ports if name in rows}
        pins.update({name: None for name in ports if name not in rows})
        report(differences(rows, pins, None, {}), arguments.ports, arguments.table)
        print(f"pin_table: PASS {arguments.ports}, {len(ports)} ports, each with one row of {arguments.table}")
        return
    source = arguments.def_file or arguments.lef
    reader = read_def if arguments.def_file else read_lef
    die, pins, supplies = reader(source)
    supply_rows = read_supply_table(arguments.supply_table)
    report(differences(rows, pins, supply_rows, supplies), source, arguments.table)
    count = sum(len(shapes) for shapes in supplies.values())
    print(f"pin_table: PASS {source}, {len(pins)} signal pins equal to {arguments.table}, "
          f"{count} supply shapes of {' '.join(sorted(supplies))} equal to {arguments.supply_table}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write")
    writer.add_argument("--build", required=True, help="checkout holding its build")
    writer.add_argument("--level", choices=["nile_idm", "nile_idm_column"], default="nile_idm",
                        help="nile_idm from a release 2.0 build, nile_idm_column from a build of this commit")
    writer.add_argument("--out", required=True)
    writer.add_argument("--supply-out", required=True)
    checker = commands.add_parser("check")
    checker.add_argument("--table", required=True)
    checker.add_argument("--supply-table", help="needed with --def and --lef")
    sources = checker.add_mutually_exclusive_group(required=True)
    sources.add_argument("--def", dest="def_file")
    sources.add_argument("--lef")
    sources.add_argument("--ports", help="netlist whose top module's ports are compared")
    checker.add_argument("--top", default="nile_idm")
    arguments = parser.parse_args()
    if arguments.command == "check" and not arguments.ports and not arguments.supply_table:
        parser.error("--def and --lef need --supply-table")
    if arguments.command == "check":
        check(arguments)
    elif arguments.level == "nile_idm_column":
        write_column(arguments)
    else:
        write(arguments)


if __name__ == "__main__":
    main()
