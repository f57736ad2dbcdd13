#!/usr/bin/env python3
"""Spare cells of a final layout"""

import argparse
import re
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

import numpy

DEFAULT_MIX = [
    ("flop", "SDFHx1_ASAP7_75t_R", 2), ("inv", "INVx1_ASAP7_75t_R", 2), ("nand2", "NAND2x1_ASAP7_75t_R", 1),
    ("nor2", "NOR2x1_ASAP7_75t_R", 1), ("aoi21", "AOI21x1_ASAP7_75t_R", 1), ("oai21", "OAI21x1_ASAP7_75t_R", 1),
    ("ao21", "AO21x1_ASAP7_75t_R", 1), ("oa21", "OA21x2_ASAP7_75t_R", 1), ("ao22", "AO22x1_ASAP7_75t_R", 1),
    ("xor2", "XOR2x1_ASAP7_75t_R", 1), ("buf", "BUFx2_ASAP7_75t_R", 2), ("bufl", "BUFx6f_ASAP7_75t_R", 1),
    ("hold", "BUFx2_ASAP7_75t_R", 2),
]
DEFAULT_TIE = ("TIELOx1_ASAP7_75t_R", 3)
DEFAULT_TIE_FANOUT = 12
DEFAULT_REACH = 25.0
DEFAULT_MIN_COUNT = {"nile_chan": 345, "nile_idm": 255}
SETTING_NAMES = ("spare_mix", "spare_tie", "spare_tie_fanout", "spare_reach", "spare_min_count")

RECORD_COLUMNS = ["group", "region", "grid_x", "grid_y", "instance", "kind", "master", "x", "y", "orient", "nets"]
TAKEN_COLUMNS = ["instance", "group", "kind", "master", "use"]
GROUP_NAME = re.compile(r"^g\d{2,}$")
TIE_NET = re.compile(r"^spare_g\d{2,}_lo_\d+$")
NOT_BASE = re.compile(r"^(TIEHI|TIELO|TAPCELL|FILLER|DECAP)")
KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
SUPPLY_USES = {"POWER", "GROUND"}
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def say(text):
    print(f"check_spares: {text}", flush=True)


# Settings and limits

FLATTEN = """proc flatten {value} {
    set items {}
    foreach item $value {
        if {[llength $item] > 1} { lappend items {*}[flatten $item] } else { lappend items $item }
    }
    return $items
}
"""


def read_settings(path):
    """Return the spare settings of a level's settings file as Tcl values, or {} without the file."""
    if not path.exists():
        return {}

    # Source the file in tclsh, so that a mix written as a flat list, a list of
    # lists or a dict reads the same
    script = FLATTEN + f"source {{{path.resolve()}}}\n" + "".join(
        f"if {{[info exists {name}]}} {{ puts \"{name}\\t[flatten ${name}]\" }}\n" for name in SETTING_NAMES)
    run = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if run.returncode != 0:
        raise ValueError(f"tclsh could not read {path}: {run.stderr.strip()}")
    values = {}
    for line in run.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    return values


def count_token(token):
    match = re.fullmatch(r"x?(\d+)", token)
    return int(match.group(1)) if match else None


def parse_mix(text):
    """Read 'kind master [count] ...' into [(kind, master, count)], a count of 1 if none is given."""
    tokens = text.split()
    mix = []
    index = 0
    while index < len(tokens):
        if index + 1 >= len(tokens) or not KIT_CELL.search(tokens[index + 1]) or "{" in tokens[index]:
            raise ValueError(f"spare_mix cannot be read at '{' '.join(tokens[index:index + 3])}'")
        kind, master = tokens[index], tokens[index + 1]
        index += 2
        count = count_token(tokens[index]) if index < len(tokens) else None
        if count is not None:
            index += 1
        mix.append((kind, master, count or 1))
    if not mix:
        raise ValueError("spare_mix is empty")
    return mix


def parse_tie(text):
    """Read 'master [count]', with or without a leading kind, into (master, count or None)."""
    tokens = [token for token in text.split() if token != "tie"]
    masters = [token for token in tokens if KIT_CELL.search(token)]
    counts = [count_token(token) for token in tokens if count_token(token) is not None]
    if len(masters) != 1 or len(counts) > 1 or len(tokens) != len(masters) + len(counts):
        raise ValueError(f"spare_tie cannot be read: '{text}'")
    return masters[0], counts[0] if counts else None


def resolve_limits(args, settings, misses):
    """Take each limit from the command line, then the settings, then the default."""
    limits = {}
    sources = {}

    def pick(key, given, setting, convert, default):
        if given is not None:
            limits[key], sources[key] = given, "command line"
        elif setting in settings:
            try:
                limits[key], sources[key] = convert(settings[setting]), f"{setting} in {args.settings}"
            except ValueError as error:
                misses.append(("settings", f"{setting} in {args.settings}: {error}"))
                limits[key], sources[key] = default, "default, since the setting cannot be read"
        else:
            limits[key], sources[key] = default, "default"

    pick("mix", args.mix, "spare_mix", parse_mix, DEFAULT_MIX)
    pick("tie", args.tie, "spare_tie", parse_tie, DEFAULT_TIE)
    pick("tie_fanout", args.tie_fanout, "spare_tie_fanout", int, DEFAULT_TIE_FANOUT)
    pick("reach", args.reach, "spare_reach", float, DEFAULT_REACH)
    pick("min_count", args.min_count, "spare_min_count", int, DEFAULT_MIN_COUNT.get(args.level))
    if limits["min_count"] is None:
        misses.append(("settings", f"no spare_min_count for level {args.level}"))
        limits["min_count"] = 0
    limits["min_share"] = args.min_share
    limits["min_flop_share"] = args.min_flop_share

    present = [name for name in SETTING_NAMES if name in settings]
    if present and len(present) != len(SETTING_NAMES):
        missing = ", ".join(name for name in SETTING_NAMES if name not in settings)
        misses.append(("settings", f"the spare cell block of {args.settings} lacks {missing}"))
    kinds = [kind for kind, _, _ in limits["mix"]]
    if len(set(kinds)) != len(kinds) or "tie" in kinds:
        misses.append(("settings", f"the spare mix repeats a kind or lists tie cells: {' '.join(kinds)}"))
    return limits, sources


# Kit cells

def read_lef(paths):
    """Return {master: (width, height, {pin: (direction, use)})} in um."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not size:
                continue
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.M)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                pins[pin.group(1)] = (direction.group(1).upper() if direction else None,
                                      use.group(1).upper() if use else "SIGNAL")
            masters[name] = (float(size.group(1)), float(size.group(2)), pins)
    return masters


def drives(layout, lef, instance, pin):
    if instance == "*":
        return layout.ports.get(pin) == "INPUT"
    master = layout.cells.get(instance, (None,))[0]
    return master in lef and lef[master][2].get(pin, (None,))[0] == "OUTPUT"


def signal_pins(lef, master, direction):
    return sorted(pin for pin, (pin_direction, use) in lef[master][2].items()
                  if pin_direction == direction and use not in SUPPLY_USES)


# Record of the insertion

def read_record(path, misses):
    """Return the rows of the spare record as dicts, with x and y in um."""
    rows = []
    lines = path.read_text().splitlines()
    columns = RECORD_COLUMNS
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = [field.strip() for field in line.split("\t")]
        if fields[0] == "group":
            names = [re.sub(r"_um$", "", field) for field in fields]
            if names[:10] != RECORD_COLUMNS[:10] or len(names) != 11:
                misses.append(("record", f"line {number} has columns {' '.join(fields)}, expected "
                                         f"{' '.join(RECORD_COLUMNS[:10])} and the tie nets"))
                return rows
            continue
        if len(fields) == 10:
            fields.append("")
        if len(fields) != len(columns):
            misses.append(("record", f"line {number} has {len(fields)} fields, not {len(columns)}: {line.strip()}"))
            continue
        row = dict(zip(columns, fields))
        try:
            for key in ("x", "y", "grid_x", "grid_y"):
                row[key] = float(row[key])
        except ValueError:
            misses.append(("record", f"line {number} has a coordinate that is not a number: {line.strip()}"))
            continue
        row["nets"] = {re.split(r"[=:]", token)[-1] for token in re.split(r"[,;\s]+", row["nets"]) if token}
        row["orient"] = ORIENTS.get(row["orient"], row["orient"])
        row["line"] = number
        rows.append(row)
    return rows


def read_taken(path, recorded, misses):
    """Return {instance: row} of the spares that a change took, each held to its record."""
    taken = {}
    header = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        fields = [field.strip() for field in line.split("\t")]
        if not header:
            if fields != TAKEN_COLUMNS:
                misses.append(("list", f"{path} line {number} is not the header {' '.join(TAKEN_COLUMNS)}: "
                                       f"{line.strip()[:80]}"))
                return taken
            header = True
            continue
        if len(fields) != len(TAKEN_COLUMNS):
            misses.append(("list", f"line {number} has {len(fields)} fields, not {len(TAKEN_COLUMNS)}: "
                                   f"{line.strip()[:80]}"))
            continue
        row = dict(zip(TAKEN_COLUMNS, fields))
        name = row["instance"]
        spare = recorded.get(name)
        if name in taken:
            misses.append(("list", f"{name} is listed twice (lines {taken[name]['line']} and {number})"))
            continue
        if spare is None:
            misses.append(("list", f"line {number} lists {name}, which the record does not hold"))
            continue
        if spare["kind"] == "tie":
            misses.append(("list", f"line {number} lists {name}, which is a tie, not a spare"))
            continue
        for key in ("group", "kind", "master"):
            if row[key] != spare[key]:
                misses.append(("list", f"line {number} gives {name} the {key} {row[key]}, recorded {spare[key]}"))
        row["line"] = number
        taken[name] = row
    if not header:
        misses.append(("list", f"{path} holds no header"))
    return taken


# Layout

class Layout:
    """Components, ports and connections of a DEF, read as a stream."""

    def __init__(self):
        self.units = None
        self.cells = {}
        self.fill = 0
        self.ports = {}
        self.nets = {}
        self.supplies = set()
        self.pin_net = {}


def statements(stream, first):
    """Yield the statements of a DEF section, each as one string, until its END line."""
    text = []
    for line in stream:
        stripped = line.strip()
        if stripped.startswith("END ") and not text:
            return
        if not stripped:
            continue
        text.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(text)
            text = []
    raise ValueError(f"the {first} section has no END line")


def read_nets(stream, layout, special, misses):
    """Read the connections of NETS or SPECIALNETS, up to the first property of each net."""
    count = 0
    name = None
    connecting = False
    for line in stream:
        stripped = line.strip()
        if name is None:
            if stripped.startswith("END "):
                return count
            if not stripped:
                continue
            if not stripped.startswith("- "):
                misses.append(("layout", f"unread line in {'SPECIALNETS' if special else 'NETS'}: {stripped[:80]}"))
                continue
            tokens = stripped.split(None, 2)
            name = tokens[1]
            count += 1
            layout.nets[name] = []
            connecting = True
            stripped = tokens[2] if len(tokens) > 2 else ""
        if connecting:
            head = re.split(r"(?:^|\s)[+;]", stripped, maxsplit=1)[0]
            for instance, pin in CONNECTION.findall(head):
                layout.nets[name].append((instance, pin))
                if instance != "*":
                    layout.pin_net[(instance, pin)] = name
            if head != stripped:
                connecting = False
                if re.search(r"\+\s+USE\s+(POWER|GROUND)\b", stripped):
                    layout.supplies.add(name)
        elif re.search(r"\+\s+USE\s+(POWER|GROUND)\b", stripped):
            layout.supplies.add(name)
        if stripped.endswith(";"):
            if special:
                layout.supplies.add(name)
            name = None
    raise ValueError("a nets section has no END line")


def read_def(path, misses):
    """Read the parts of a final DEF that the check needs."""
    layout = Layout()
    declared = {}
    found = {}
    with open(path) as stream:
        for line in stream:
            if layout.units is None and line.startswith("UNITS DISTANCE MICRONS"):
                layout.units = int(line.split()[3])
            elif line.startswith("COMPONENTS "):
                declared["COMPONENTS"] = int(line.split()[1])
                count = 0
                for statement in statements(stream, "COMPONENTS"):
                    count += 1
                    match = COMPONENT.match(statement)
                    if not match:
                        misses.append(("layout", f"unread component: {statement[:80]}"))
                        continue
                    name, master = match.groups()
                    if master.startswith("FILLER"):
                        layout.fill += 1
                        continue
                    place = PLACEMENT.search(statement)
                    if place:
                        layout.cells[name] = (master, place.group(1), int(place.group(2)), int(place.group(3)),
                                              place.group(4))
                    else:
                        layout.cells[name] = (master, "UNPLACED", None, None, None)
                found["COMPONENTS"] = count
            elif line.startswith("PINS "):
                declared["PINS"] = int(line.split()[1])
                count = 0
                for statement in statements(stream, "PINS"):
                    count += 1
                    name = re.match(r"^-\s+(\S+)", statement)
                    direction = re.search(r"\+\s+DIRECTION\s+(\w+)", statement)
                    if not name:
                        misses.append(("layout", f"unread pin: {statement[:80]}"))
                        continue
                    layout.ports[name.group(1)] = direction.group(1) if direction else None
                found["PINS"] = count
            elif line.startswith("SPECIALNETS "):
                declared["SPECIALNETS"] = int(line.split()[1])
                found["SPECIALNETS"] = read_nets(stream, layout, True, misses)
            elif line.startswith("NETS "):
                declared["NETS"] = int(line.split()[1])
                found["NETS"] = read_nets(stream, layout, False, misses)
    if layout.units is None:
        misses.append(("layout", f"{path} has no UNITS line"))
        layout.units = 1000
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            misses.append(("layout", f"{path} has no {section} section"))
        elif declared[section] != found[section]:
            misses.append(("layout", f"{path} declares {declared[section]} {section} and holds {found[section]}"))
    return layout


def centres(layout, lef, names):
    """Return an array of cell centres in um, in the order of names."""
    points = numpy.empty((len(names), 2))
    for index, name in enumerate(names):
        master, _, x, y, orient = layout.cells[name]
        width, height = lef[master][0], lef[master][1]
        if orient in SWAPPED:
            width, height = height, width
        points[index] = (x / layout.units + width / 2, y / layout.units + height / 2)
    return points


def nearest(cells, spares):
    """Return the Manhattan distance from each cell to its nearest spare, and that spare's index."""
    distance = numpy.empty(len(cells))
    index = numpy.empty(len(cells), dtype=int)
    for start in range(0, len(cells), 4096):
        block = cells[start:start + 4096]
        span = (numpy.abs(block[:, None, 0] - spares[None, :, 0]) + numpy.abs(block[:, None, 1] - spares[None, :, 1]))
        index[start:start + 4096] = span.argmin(axis=1)
        distance[start:start + 4096] = span.min(axis=1)
    return distance, index


def farthest(layout, lef, cells, cell_points, names, limit):
    """Return the largest distance from the cells to the nearest of names, the cells beyond the limit,
    the farthest cell and its nearest spare."""
    distance, index = nearest(cell_points, centres(layout, lef, names))
    far = int(distance.argmax())
    x, y = cell_points[far]
    where = f"{cells[far]} ({layout.cells[cells[far]][0]}) at ({x:.2f}, {y:.2f})"
    return float(distance[far]), int((distance > limit).sum()), where, names[index[far]]


def rst_table(header, rows):
    widths = [max(len(str(value)) for value in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{value:<{width}}" for value, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{str(value):<{width}}" for value, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule, ""]


def contents(counter, order):
    return ", ".join(f"{counter[kind]} {kind}" for kind in order if counter[kind])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final DEF of the level")
    parser.add_argument("--record", type=Path, required=True, help="spare record written at insertion")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="kit cell LEF, once a file")
    parser.add_argument("--settings", type=Path, help="settings of the level, read for its spare cell block")
    parser.add_argument("--mix", type=parse_mix, help="kind master [count] ..., when the settings give none")
    parser.add_argument("--tie", type=parse_tie, help="tie master and count, when the settings give none")
    parser.add_argument("--tie-fanout", type=int)
    parser.add_argument("--reach", type=float, help="largest distance in um from a cell to a spare of each kind")
    parser.add_argument("--min-count", type=int)
    parser.add_argument("--min-share", type=float, default=1.5, help="least spares in percent of the base")
    parser.add_argument("--min-flop-share", type=float, default=10.0, help="least flops in percent of the spares")
    parser.add_argument("--taken", type=Path, help="spares that a metal-only change took, from its ECO stage")
    parser.add_argument("--figure-only", action="append", default=[], metavar="KIND",
                        help="report the reach of this taken kind without holding it to the limit")
    parser.add_argument("--rst", type=Path, help="write the table of groups for the integration notes here")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.settings = args.settings or Path(f"flow/{args.level}/settings.tcl")

    misses = []

    # Read the limits
    try:
        settings = read_settings(args.settings)
    except ValueError as error:
        misses.append(("settings", str(error)))
        settings = {}
    if not settings:
        say(f"no spare cell block in {args.settings}, limits come from the command line or the defaults")
    limits, sources = resolve_limits(args, settings, misses)
    mix = limits["mix"]
    tie_master, tie_count = limits["tie"]
    kinds = [kind for kind, _, _ in mix]
    masters_of = {kind: master for kind, master, _ in mix}
    masters_of["tie"] = tie_master
    planned = Counter({kind: count for kind, _, count in mix})
    planned["tie"] = tie_count
    say(f"limits: at least {limits['min_count']} spares ({sources['min_count']}), {limits['min_share']}% of the base "
        f"and {limits['min_flop_share']}% flops; reach {limits['reach']} um ({sources['reach']}); "
        f"tie fanout {limits['tie_fanout']} ({sources['tie_fanout']})")

    # Read the kit cells
    say(f"reading {len(args.lef)} LEF files")
    lef = read_lef(args.lef)
    for kind, master in masters_of.items():
        if master not in lef:
            misses.append(("settings", f"the {kind} master {master} is in no LEF given"))
    flop_kinds = {kind for kind in kinds if masters_of[kind] in lef
                  and any(use == "CLOCK" for _, use in lef[masters_of[kind]][2].values())}

    # Size the ties to the tied inputs where no count is given, as the flow does
    if tie_count is None:
        tied = 0
        for _, master, count in mix:
            pins = lef[master][2].values() if master in lef else []
            tied += count * sum(1 for direction, use in pins if direction == "INPUT" and use == "SIGNAL")
        tie_count = -(-tied // limits["tie_fanout"])
        planned["tie"] = tie_count
        say(f"{tie_count} ties a group for its {tied} tied inputs at {limits['tie_fanout']} a tie")

    say("mix " + ", ".join(f"{count} {kind} ({master})" for kind, master, count in mix)
        + f", {tie_count} tie ({tie_master}), from {sources['mix']} and {sources['tie']}")

    # Read the record and the layout
    say(f"reading {args.record}")
    if args.record.exists():
        record = read_record(args.record, misses)
    else:
        misses.append(("record", f"{args.record} does not exist"))
        record = []
    say(f"{len(record)} recorded spares and ties")
    say(f"reading {args.def_path}")
    if args.def_path.exists():
        try:
            layout = read_def(args.def_path, misses)
        except (ValueError, IndexError) as error:
            misses.append(("layout", f"{args.def_path} cannot be read: {error}"))
            layout = Layout()
            layout.units = 1000
    else:
        misses.append(("layout", f"{args.def_path} does not exist"))
        layout = Layout()
        layout.units = 1000
    say(f"{len(layout.cells) + layout.fill} components, {layout.fill} of them fill, {len(layout.nets)} nets")

    recorded = {}
    for row in record:
        if row["instance"] in recorded:
            misses.append(("record", f"{row['instance']} is recorded twice (line {row['line']})"))
        recorded[row["instance"]] = row
    present = {name: row for name, row in recorded.items() if name in layout.cells}

    # Read the spares that the change took
    taken = {}
    if args.taken:
        say(f"reading {args.taken}")
        if args.taken.exists():
            taken = read_taken(args.taken, recorded, misses)
        else:
            misses.append(("list", f"{args.taken} does not exist"))
        say(f"{len(taken)} taken spares: " + (", ".join(sorted(taken)) or "none"))
    elif args.figure_only:
        misses.append(("settings", "--figure-only is given without --taken"))
    for kind in args.figure_only:
        if kind not in kinds:
            misses.append(("settings", f"--figure-only {kind} is no kind of the mix"))
        elif args.taken and kind not in {row["kind"] for row in taken.values()}:
            misses.append(("settings", f"--figure-only {kind} names a kind that no taken spare has"))
    every_spare = [name for name, row in present.items() if row["kind"] != "tie"]
    spare_names = [name for name in every_spare if name not in taken]

    # Sort the other cells into the base and what it leaves out
    base = []
    left_out = Counter()
    unplaced = []
    for name, (master, status, _, _, _) in layout.cells.items():
        if name in recorded or name.startswith("spare_"):
            continue
        if master not in lef:
            if KIT_CELL.search(master):
                misses.append(("layout", f"{name} is a {master}, which no LEF given describes"))
            left_out[master] += 1
        elif NOT_BASE.match(master):
            left_out[NOT_BASE.match(master).group(1)] += 1
        elif status == "UNPLACED":
            unplaced.append(name)
        else:
            base.append(name)
    left_out["FILLER"] += layout.fill
    base_before = list(base)
    base += [name for name in sorted(taken) if name in layout.cells and layout.cells[name][0] in lef
             and layout.cells[name][1] != "UNPLACED"]
    if unplaced:
        misses.append(("count", f"{len(unplaced)} standard cells are not placed, the first {unplaced[0]}"))

    # Count the spares
    by_kind = Counter(present[name]["kind"] for name in spare_names)
    by_group = defaultdict(Counter)
    by_region = defaultdict(Counter)
    taken_by_group = defaultdict(Counter)
    for name, row in present.items():
        if name in taken:
            taken_by_group[row["group"]][row["kind"]] += 1
            continue
        by_group[row["group"]][row["kind"]] += 1
        if row["kind"] != "tie":
            by_region[row["region"]][row["kind"]] += 1
    count = len(spare_names)
    flops = sum(by_kind[kind] for kind in flop_kinds)
    share = 100.0 * count / len(base) if base else 0.0
    flop_share = 100.0 * flops / count if count else 0.0
    say(f"base: {len(base)} standard cells, leaving out " +
        ", ".join(f"{number} {kind}" for kind, number in sorted(left_out.items())))
    say(f"count: {count} spares in {len(by_group)} groups, {share:.2f}% of the base, "
        f"{flops} flops ({flop_share:.1f}% of the spares)")
    if taken:
        say(f"taken: {len(taken)} spares counted with the base, "
            + contents(Counter(row["kind"] for row in taken.values()), kinds))
    say("by kind: " + contents(by_kind, kinds))
    for region in sorted(by_region):
        say(f"region {region}: {sum(by_region[region].values())} spares")
    if count < limits["min_count"]:
        misses.append(("count", f"{count} spares, fewer than {limits['min_count']}"))
    if not base or share < limits["min_share"]:
        misses.append(("count", f"{count} spares are {share:.2f}% of {len(base)} base cells, "
                                f"less than {limits['min_share']}%"))
    if flop_share < limits["min_flop_share"]:
        misses.append(("count", f"{flops} spare flops are {flop_share:.1f}% of {count} spares, "
                                f"less than {limits['min_flop_share']}%"))

    # Measure the reach of each kind
    reach_rows = []
    taken_reach_rows = []
    taken_kinds = Counter(row["kind"] for row in taken.values())
    if base:
        cell_points = centres(layout, lef, base)
        for kind in kinds:
            names = [name for name in spare_names if present[name]["kind"] == kind
                     and layout.cells[name][1] != "UNPLACED" and layout.cells[name][0] in lef]
            largest = None
            if names:
                largest, beyond, where, spare = farthest(layout, lef, base, cell_points, names, limits["reach"])
                say(f"reach {kind}: {largest:.3f} um from {where} to {spare}")
                reach_rows.append((kind, len(names), f"{largest:.3f}", beyond, where))
            else:
                misses.append(("reach", f"no {kind} spare is placed in the layout"))
                reach_rows.append((kind, 0, "-", "-", "-"))

            # Compare a taken kind with its reach before the change
            if kind in taken_kinds:
                names_before = [name for name in every_spare if present[name]["kind"] == kind
                                and layout.cells[name][1] != "UNPLACED" and layout.cells[name][0] in lef]
                before = "-"
                if names_before and base_before:
                    before_points = centres(layout, lef, base_before)
                    before = f"{farthest(layout, lef, base_before, before_points, names_before, limits['reach'])[0]:.3f}"
                after = f"{largest:.3f}" if largest is not None else "none left"
                held = "figure only" if kind in args.figure_only else f"{limits['reach']}"
                say(f"reach {kind}: {before} um with the {taken_kinds[kind]} taken, {after} um without")
                taken_reach_rows.append((kind, taken_kinds[kind], before, after, held))

            if largest is None or largest <= limits["reach"]:
                continue
            if kind in taken_kinds and kind in args.figure_only:
                say(f"reach {kind}: over {limits['reach']} um, reported as a figure only")
            else:
                misses.append(("reach", f"{kind}: {largest:.3f} um from {where}, over {limits['reach']} um "
                                        f"({beyond} cells beyond the limit)"))

    # Hold each recorded cell to its record
    say("comparing the layout with the record")
    tie_nets = defaultdict(dict)
    for name, row in present.items():
        master = layout.cells[name][0]
        if row["kind"] != "tie" or master not in lef:
            continue
        for pin in signal_pins(lef, master, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is not None:
                tie_nets[row["group"]][net] = name
                continue

            # Let a tie lose its net when the change took every spare on it
            served = [other for other, spare in recorded.items() if spare["kind"] != "tie"
                      and spare["group"] == row["group"] and spare["nets"] & row["nets"]]
            if not taken or not served or any(other not in taken for other in served):
                misses.append(("intact", f"{name} pin {pin} drives no net"))
    every_tie_net = {net for nets in tie_nets.values() for net in nets}

    for name, row in recorded.items():
        group, kind = row["group"], row["kind"]
        if not GROUP_NAME.match(group):
            misses.append(("record", f"{name} has the group name {group}"))
        if kind not in planned:
            misses.append(("record", f"{name} has the kind {kind}, which the mix does not list"))
        elif row["master"] != masters_of[kind]:
            misses.append(("record", f"{name} is recorded as {row['master']}, the mix gives {masters_of[kind]}"))
        if not re.fullmatch(rf"spare_{re.escape(group)}_{re.escape(kind)}_\d+", name):
            misses.append(("record", f"{name} is not named for group {group} and kind {kind}"))
        if name not in layout.cells:
            misses.append(("intact", f"{name} is recorded but not in the layout"))
            continue
        master, status, x, y, orient = layout.cells[name]
        if master != row["master"]:
            misses.append(("intact", f"{name} is a {master} in the layout, recorded as {row['master']}"))
        if status != "FIXED":
            misses.append(("intact", f"{name} is {status}, not FIXED"))
        if x is not None and (abs(x - row["x"] * layout.units) > 0.5 or abs(y - row["y"] * layout.units) > 0.5
                              or orient != row["orient"]):
            misses.append(("intact", f"{name} moved: at ({x / layout.units:.3f}, {y / layout.units:.3f}) {orient}, "
                                     f"recorded at ({row['x']:.3f}, {row['y']:.3f}) {row['orient']}"))
        if master not in lef:
            continue

        # Ties drive their own group's spares alone
        if kind == "tie":
            for net, tie in tie_nets[group].items():
                if tie != name:
                    continue
                if not re.fullmatch(rf"spare_{re.escape(group)}_lo_\d+", net):
                    misses.append(("intact", f"{name} drives {net}, not a tie net of {group}"))
                if row["nets"] != {net}:
                    misses.append(("intact", f"{name} drives {net}, recorded {' '.join(sorted(row['nets']))}"))
                loads = [(instance, pin) for instance, pin in layout.nets[net] if instance != name]
                if len(loads) > limits["tie_fanout"]:
                    misses.append(("intact", f"{net} has {len(loads)} loads, over {limits['tie_fanout']}"))
                for instance, pin in loads:
                    other = recorded.get(instance)
                    if other is None or other["group"] != group or other["kind"] == "tie":
                        misses.append(("intact", f"{net} of {name} also reaches {instance} pin {pin}"))
                    elif instance in taken:
                        misses.append(("taken", f"{net} of {name} still reaches {instance} pin {pin}, "
                                                f"which is listed as taken"))
            continue

        # Taken spares on logic, each output with a load
        if name in taken:
            inputs = []
            for pin in signal_pins(lef, master, "INPUT"):
                net = layout.pin_net.get((name, pin))
                inputs.append(f"{pin} {net or 'open'}")
                if net is None:
                    misses.append(("taken", f"{name} pin {pin} is unconnected"))
                elif net in layout.supplies:
                    misses.append(("taken", f"{name} pin {pin} is on the supply {net}"))
                elif net in every_tie_net or TIE_NET.match(net):
                    misses.append(("taken", f"{name} pin {pin} is still on the tie net {net}"))
            outputs = []
            for pin in signal_pins(lef, master, "OUTPUT"):
                net = layout.pin_net.get((name, pin))
                loads = [(instance, other) for instance, other in layout.nets.get(net, [])
                         if (instance, other) != (name, pin) and not drives(layout, lef, instance, other)]
                outputs.append(f"{pin} {net or 'open'} ({len(loads)} load{'' if len(loads) == 1 else 's'})")
                if net is None:
                    misses.append(("taken", f"{name} output {pin} is unconnected"))
                elif net in layout.supplies or net in every_tie_net or TIE_NET.match(net):
                    misses.append(("taken", f"{name} output {pin} is on {net}"))
                elif not loads:
                    misses.append(("taken", f"{name} output {pin} drives {net}, which has no load"))
            taken[name]["inputs"] = ", ".join(inputs)
            taken[name]["outputs"] = ", ".join(outputs)
            continue

        # Spare inputs on own ties, flop clocks included
        input_nets = set()
        earlier = len(misses)
        for pin in signal_pins(lef, master, "INPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                misses.append(("intact", f"{name} pin {pin} is unconnected"))
            elif net in layout.supplies:
                misses.append(("intact", f"{name} pin {pin} is on the supply {net}"))
            else:
                input_nets.add(net)
                if net not in tie_nets[group]:
                    misses.append(("intact", f"{name} pin {pin} is on {net}, which no tie of {group} drives"))
        if len(misses) == earlier and input_nets != row["nets"]:
            misses.append(("intact", f"{name} inputs are on {' '.join(sorted(input_nets)) or 'no net'}, "
                                     f"recorded {' '.join(sorted(row['nets'])) or 'none'}"))
        for pin in signal_pins(lef, master, "OUTPUT"):
            net = layout.pin_net.get((name, pin))
            if net is None:
                continue
            others = [(instance, other) for instance, other in layout.nets.get(net, []) if (instance, other) != (name, pin)]
            if net in layout.supplies or others:
                misses.append(("intact", f"{name} output {pin} drives {net}, which holds {len(others)} other pins"))

    for name, row in sorted(taken.items()):
        say(f"taken {name} ({row['group']} {row['kind']}): inputs {row.get('inputs', '-')}, "
            f"output {row.get('outputs', '-')}, use: {row['use'] or '-'}")

    # Whole groups and stray spares
    groups = defaultdict(list)
    for row in record:
        groups[row["group"]].append(row)
    for group, rows in sorted(groups.items()):
        recorded_kinds = Counter(row["kind"] for row in rows)
        for kind in planned:
            if recorded_kinds[kind] != planned[kind]:
                misses.append(("record", f"group {group} records {recorded_kinds[kind]} {kind}, the mix gives {planned[kind]}"))
        if len({(row["region"], row["grid_x"], row["grid_y"]) for row in rows}) != 1:
            misses.append(("record", f"group {group} has rows with different regions or grid points"))
    for name in layout.cells:
        if name.startswith("spare_") and name not in recorded:
            misses.append(("intact", f"{name} ({layout.cells[name][0]}) is in the layout but not in the record"))

    # Place of each group in the layout
    group_rows = []
    for group, rows in sorted(groups.items()):
        names = [row["instance"] for row in rows if row["instance"] in layout.cells
                 and layout.cells[row["instance"]][0] in lef and layout.cells[row["instance"]][1] != "UNPLACED"]
        if names:
            points = centres(layout, lef, names)
            x = (points[:, 0].min() + points[:, 0].max()) / 2
            y = (points[:, 1].min() + points[:, 1].max()) / 2
            place = (f"{x:.2f}", f"{y:.2f}")
        else:
            place = ("-", "-")
        summary = contents(by_group[group], kinds + ["tie"]) or "none"
        if taken_by_group[group]:
            summary += f" ({contents(taken_by_group[group], kinds)} taken)"
        group_rows.append((group, rows[0]["region"], *place, summary))
        say(f"group {group} in {rows[0]['region']} at ({place[0]}, {place[1]}): {group_rows[-1][4]}")

    # Write the reports
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "groups.tsv").write_text("\n".join(
        ["group\tregion\tx\ty\tcontents"] + ["\t".join(row) for row in group_rows]) + "\n")
    if args.rst:
        args.rst.parent.mkdir(parents=True, exist_ok=True)
        lines = [f".. Generated by scripts/check_spares.py from {args.def_path} and {args.record}.", ""]
        lines += rst_table(["group", "region", "place (um)", "contents"],
                           [(group, region, f"{x}, {y}", text) for group, region, x, y, text in group_rows])
        args.rst.write_text("\n".join(lines))
        say(f"table of groups in {args.rst}")

    verdict = "PASS" if not misses else f"FAIL ({len(misses)} misses)"
    title = f"Spare cells, {args.level}"
    lines = [title, "=" * len(title), "", f"Layout: {args.def_path}", "", f"Record: {args.record}", ""]
    if args.taken:
        lines += [f"Taken spares: {args.taken}", ""]
    figures = [
        ("base cells", len(base), "-"),
        ("spares", count, f">= {limits['min_count']}"),
        ("spares in % of the base", f"{share:.2f}", f">= {limits['min_share']}"),
        ("flops in % of the spares", f"{flop_share:.1f}", f">= {limits['min_flop_share']}"),
        ("groups", len(groups), "-"),
    ]
    if args.taken:
        figures.insert(1, ("taken spares, in the base", len(taken), "-"))
    lines += rst_table(["figure", "value", "limit"], figures)
    lines += rst_table(["kind", "spares", "largest distance (um)", "cells beyond", "farthest cell"],
                       reach_rows or [("-", 0, "-", "-", "-")])
    if args.taken:
        lines += rst_table(["kind", "taken", "reach with them (um)", "reach without them (um)", "limit (um)"],
                           taken_reach_rows or [("-", 0, "-", "-", "-")])
        lines += rst_table(["spare", "group", "kind", "inputs", "output", "use"],
                           [(name, row["group"], row["kind"], row.get("inputs", "-"), row.get("outputs", "-"),
                             row["use"] or "-") for name, row in sorted(taken.items())]
                           or [("-", "-", "-", "-", "-", "-")])
    lines += rst_table(["region", "spares", "contents"],
                       [(region, sum(kinds_in.values()), contents(kinds_in, kinds))
                        for region, kinds_in in sorted(by_region.items())] or [("-", 0, "-")])
    lines += [f"Limits: reach {limits['reach']} um ({sources['reach']}), at least {limits['min_count']} spares "
              f"({sources['min_count']}), tie fanout {limits['tie_fanout']} ({sources['tie_fanout']}).", "",
              f"Result: {verdict}", ""]
    lines += [f"- {category}: {text}" for category, text in misses]
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")

    shown = Counter()
    for category, text in misses:
        shown[category] += 1
        if shown[category] <= 40:
            say(f"FAIL {category}: {text}")
    for category, number in shown.items():
        if number > 40:
            say(f"{number - 40} more {category} misses in {args.out / 'report.rst'}")
    say(f"report in {args.out / 'report.rst'}, groups in {args.out / 'groups.tsv'}")
    say(verdict)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
