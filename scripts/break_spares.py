#!/usr/bin/env python3
"""Broken copies of a layout with spares"""

import argparse
import re
import sys
from pathlib import Path

CONNECTION = re.compile(r"\s*\(\s*(\S+)\s+(\S+)\s*\)")


def read_record(path):
    rows = []
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if len(fields) >= 10 and fields[0] != "group" and not line.startswith("#"):
            rows.append({"group": fields[0], "instance": fields[4], "kind": fields[5]})
    return rows


def delete_group(lines, names):
    """Drop the components in names and their pins from every net."""
    out = []
    section = None
    deleted = 0
    pins = 0
    statement = []
    for line in lines:
        if re.match(r"^(COMPONENTS|NETS|SPECIALNETS) \d+ ;", line):
            section = line.split()[0]
        elif line.startswith("END "):
            section = None
        if section == "COMPONENTS" and not line.startswith("COMPONENTS"):
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            name = statement[0].split()[1] if statement[0].lstrip().startswith("- ") else None
            if name in names:
                deleted += 1
            else:
                out += statement
            statement = []
            continue
        if section in ("NETS", "SPECIALNETS"):
            def drop(match):
                nonlocal pins
                if match.group(1) in names:
                    pins += 1
                    return ""
                return match.group(0)
            line = CONNECTION.sub(drop, line)
        out.append(line)
    out = [re.sub(r"^COMPONENTS (\d+) ;", lambda match: f"COMPONENTS {int(match.group(1)) - deleted} ;", line)
           for line in out]
    return out, deleted, pins


def move_spare(lines, name, sites):
    """Shift one component to the right by a number of sites."""
    step = None
    for index, line in enumerate(lines):
        if step is None and line.startswith("ROW "):
            step = int(line.split()[11])
        if line.lstrip().startswith(f"- {name} "):
            place = re.search(r"(\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", line)
            if not place or step is None:
                break
            x = int(place.group(2)) + sites * step
            lines[index] = line[:place.start(2)] + str(x) + line[place.end(2):]
            return step, int(place.group(2)), x
    sys.exit(f"break_spares: {name} has no placement in the layout, or the layout has no rows")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", type=Path, help="final DEF")
    parser.add_argument("broken", type=Path, help="DEF to write")
    parser.add_argument("--record", type=Path, required=True)
    parser.add_argument("--delete-group", metavar="GROUP")
    parser.add_argument("--move", metavar="GROUP:KIND", help="move the first recorded spare of this kind")
    parser.add_argument("--sites", type=int, default=1)
    args = parser.parse_args()

    rows = read_record(args.record)
    lines = args.layout.read_text().splitlines()

    # Delete a whole group
    if args.delete_group:
        names = {row["instance"] for row in rows if row["group"] == args.delete_group}
        if not names:
            sys.exit(f"break_spares: the record has no group {args.delete_group}")
        lines, deleted, pins = delete_group(lines, names)
        print(f"break_spares: deleted {deleted} components of group {args.delete_group} and {pins} pins of their nets")
        if deleted != len(names):
            sys.exit(f"break_spares: the record has {len(names)} cells in {args.delete_group}, the layout {deleted}")

    # Move one spare
    if args.move:
        group, _, kind = args.move.partition(":")
        names = [row["instance"] for row in rows if row["group"] == group and row["kind"] == kind]
        if not names:
            sys.exit(f"break_spares: the record has no {kind} in group {group}")
        step, before, after = move_spare(lines, names[0], args.sites)
        print(f"break_spares: moved {names[0]} by {args.sites} site from x {before} to {after} ({step} a site)")

    args.broken.parent.mkdir(parents=True, exist_ok=True)
    args.broken.write_text("\n".join(lines) + "\n")
    print(f"break_spares: wrote {args.broken}")


if __name__ == "__main__":
    main()
