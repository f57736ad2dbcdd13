#!/usr/bin/env python3
"""Cell counts of both levels"""

import argparse
import hashlib
import re
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cells import spare_kind  # noqa: E402

PARTITION = "nile_chan"
TOP = "nile_idm"

# First estimates of placed standard cells, per level
ESTIMATE = {PARTITION: 27000, TOP: 16000}

STANDARD = re.compile(r"^\w+_ASAP7_75t_(L|R|SL)$")
TIE = re.compile(r"^TIE(HI|LO)x\d+_ASAP7_75t_(L|R|SL)$")
TAP = re.compile(r"^TAPCELL_")
FILL = re.compile(r"^(FILLER|FILLERxp5|DECAP)")
MACRO = re.compile(r"^fake(ram7|regfile)_\d+x\d+$")

# Netlist lines
HEADER_COMMENT = re.compile(r"^/\*.*\*/$")
MODULE = re.compile(r"^module\s+(\w+)\s*\(")
PORT_LIST = re.compile(r"^\s+[\w\s,]*(\);)?$")
DECLARATION = re.compile(r"^\s+(input|output|inout|wire)\b.*;$")
ASSIGN = re.compile(r"^\s+assign\s.*;$")
INSTANCE = re.compile(r"^\s+(\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s+\.\w+\(.*\),?$")
INSTANCE_END = re.compile(r"^\s+\);$")

# DEF component statement
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(\s+\+.*)?$")
STATUS = re.compile(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b")


class InputError(Exception):
    pass


def classify(master, name, path, where):
    kind = spare_kind(name, master)
    if kind is not None:
        if not STANDARD.match(master):
            raise InputError(f"{path}:{where}: spare {name} is a {master}, not a standard cell")
        return f"spare {kind}"
    if MACRO.match(master):
        return "macro"
    if master == PARTITION:
        return "partition"
    if TAP.match(master):
        return "tap"
    if FILL.match(master):
        return "fill"
    if TIE.match(master):
        return "tie"
    if STANDARD.match(master):
        return "standard"
    raise InputError(f"{path}:{where}: cell master {master} is of no known kind")


def read_netlist(path):
    kinds = Counter()
    module = None
    in_ports = False
    in_instance = False
    done = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.rstrip("\n")
            if not line.strip():
                continue
            if done:
                raise InputError(f"{path}:{number}: text after endmodule")

            # Port list of the module header
            if in_ports:
                if not PORT_LIST.match(line):
                    raise InputError(f"{path}:{number}: cannot parse: {line.strip()[:60]}")
                if line.rstrip().endswith(");"):
                    in_ports = False
                continue
            if module is None:
                if HEADER_COMMENT.match(line):
                    continue
                match = MODULE.match(line)
                if not match:
                    raise InputError(f"{path}:{number}: expected a module header")
                module = match.group(1)
                in_ports = not line.rstrip().endswith(");")
                continue

            # Pins of an instance
            if in_instance:
                if PIN.match(line):
                    continue
                if INSTANCE_END.match(line):
                    in_instance = False
                    continue
                raise InputError(f"{path}:{number}: cannot parse: {line.strip()[:60]}")

            if line.strip() == "endmodule":
                done = True
                continue
            if DECLARATION.match(line) or ASSIGN.match(line):
                continue
            match = INSTANCE.match(line)
            if match:
                kinds[classify(match.group(1), match.group(2), path, number)] += 1
                in_instance = True
                continue
            raise InputError(f"{path}:{number}: cannot parse: {line.strip()[:60]}")

    if module is None or not done or in_instance:
        raise InputError(f"{path}: netlist ends before endmodule")
    return module, kinds


def read_def(path):
    kinds = Counter()
    design = None
    declared = None
    seen = 0
    statement = []
    section = False
    finished = False
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.strip()
            if line.startswith("DESIGN ") and design is None:
                design = line.split()[1]
                continue
            if line == "END DESIGN":
                finished = True
                break
            if line.startswith("COMPONENTS "):
                fields = line.split()
                if len(fields) != 3 or not fields[1].isdigit() or fields[2] != ";":
                    raise InputError(f"{path}:{number}: cannot parse: {line[:60]}")
                declared = int(fields[1])
                section = True
                continue
            if not section:
                continue
            if line == "END COMPONENTS":
                section = False
                if statement:
                    raise InputError(f"{path}:{number}: component without its closing ;")
                continue

            # Join a component spread over several lines
            statement.append(line)
            if not line.endswith(";"):
                continue
            text = " ".join(statement)[:-1].strip()
            statement = []
            match = COMPONENT.match(text)
            if not match:
                raise InputError(f"{path}:{number}: cannot parse: {text[:60]}")
            status = STATUS.search(match.group(3) or "")
            if not status or status.group(1) not in ("PLACED", "FIXED"):
                raise InputError(f"{path}:{number}: {match.group(1)} is not placed")
            kinds[classify(match.group(2), match.group(1), path, number)] += 1
            seen += 1

    if not finished:
        raise InputError(f"{path}: no END DESIGN, the file is cut short")
    if declared is None:
        raise InputError(f"{path}: no COMPONENTS section")
    if section:
        raise InputError(f"{path}: no END COMPONENTS")
    if seen != declared:
        raise InputError(f"{path}: {seen} components, {declared} declared")
    return design, kinds


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def spelled(number):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight"]
    return words[number] if number < len(words) else str(number)


def grouped(number):
    return f"{number:,}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chan-netlist", type=Path,
                        default=Path(f"build/{PARTITION}/synth/{PARTITION}.v"))
    parser.add_argument("--chan-def", type=Path,
                        default=Path(f"build/{PARTITION}/final/{PARTITION}.def"))
    parser.add_argument("--top-netlist", type=Path,
                        default=Path(f"build/{TOP}/synth/{TOP}.v"))
    parser.add_argument("--top-def", type=Path,
                        default=Path(f"build/{TOP}/final/{TOP}.def"))
    args = parser.parse_args()

    inputs = [args.chan_netlist, args.chan_def, args.top_netlist, args.top_def]
    for path in inputs:
        if not path.is_file():
            raise InputError(f"{path} is missing")

    # Read both levels
    counts = {}
    for level, netlist, layout in ((PARTITION, args.chan_netlist, args.chan_def),
                                   (TOP, args.top_netlist, args.top_def)):
        print(f"count_cells: reading {netlist}", file=sys.stderr)
        module, synthesized = read_netlist(netlist)
        print(f"count_cells: reading {layout}", file=sys.stderr)
        design, placed = read_def(layout)
        spares = placed["spare cell"] + placed["spare flop"]
        in_netlist = synthesized["spare cell"] + synthesized["spare flop"] + synthesized["spare tie"]
        print(f"count_cells: {level}: left {spares} spare cells ({placed['spare flop']} flops) and "
              f"{placed['spare tie']} spare ties out of the placed cells, {in_netlist} spares in the netlist",
              file=sys.stderr)
        if module != level or design != level:
            raise InputError(f"{netlist} holds {module} and {layout} holds {design}, "
                             f"expected {level}")
        counts[level] = (synthesized, placed)

    # Check the partition copies and macros agree between netlist and layout
    copies = counts[TOP][1]["partition"]
    if copies == 0 or counts[TOP][0]["partition"] != copies:
        raise InputError(f"{args.top_netlist} holds {counts[TOP][0]['partition']} "
                         f"partitions, {args.top_def} holds {copies}")
    if counts[PARTITION][0]["partition"] or counts[PARTITION][1]["partition"]:
        raise InputError(f"{PARTITION} holds a partition instance")
    for level in (PARTITION, TOP):
        synthesized, placed = counts[level]
        if synthesized["macro"] != placed["macro"]:
            raise InputError(f"{level}: {synthesized['macro']} macros synthesized, "
                             f"{placed['macro']} placed")

    # Total each level
    totals = {}
    for level in (PARTITION, TOP):
        synthesized, placed = counts[level]
        total = Counter(placed)
        total["estimate"] = ESTIMATE[level]
        total["synthesized"] = synthesized["standard"]
        total["synthesized tie"] = synthesized["tie"]
        total["spare"] = placed["spare cell"] + placed["spare flop"]
        totals[level] = total
    partitions = Counter({key: value * copies for key, value in totals[PARTITION].items()})
    rows = [
        (f"partition ``{PARTITION}``, one", totals[PARTITION]),
        (f"{spelled(copies)} partitions", partitions),
        (f"top ``{TOP}``, own cells", totals[TOP]),
        ("whole design", partitions + totals[TOP]),
    ]
    columns = [
        ("level", None),
        ("estimate", "estimate"),
        ("synthesized", "synthesized"),
        ("placed", "standard"),
        ("tie, synthesized", "synthesized tie"),
        ("tie, placed", "tie"),
        ("spare", "spare"),
        ("spare tie", "spare tie"),
        ("tap", "tap"),
        ("fill", "fill"),
        ("SRAM macros", "macro"),
    ]

    # Print the table
    print(".. Generated by scripts/count_cells.py from these files (sha256 prefix)")
    for path in inputs:
        print(f"   {path} {digest(path)}")
    print()
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, (title, _) in enumerate(columns):
        print(f"   {'*' if index == 0 else ' '} - {title}")
    for name, total in rows:
        print(f"   * - {name}")
        for _, key in columns[1:]:
            print(f"     - {grouped(total[key])}")
    print("count_cells: done", file=sys.stderr)


if __name__ == "__main__":
    try:
        main()
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"count_cells: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
