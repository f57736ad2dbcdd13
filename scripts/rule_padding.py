#!/usr/bin/env python3
"""Padding rule on a final layout"""

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

SUPPLY_USES = {"POWER", "GROUND"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_lef_masters(paths):
    """Return {master: (width um, height um, signal pin count)} for CORE cells."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            if not kind or kind.group(1) != "CORE" or not size:
                continue
            signals = 0
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.M)
                if not use or use.group(1).upper() not in SUPPLY_USES:
                    signals += 1
            masters[name] = (float(size.group(1)), float(size.group(2)), signals)
    return masters


def read_def_cells(path, masters):
    """Return the DEF's units and its placed core cells as (name, master, x, y)."""
    units = None
    cells = []
    inside = False
    with open(path) as stream:
        for line in stream:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match and match.group(2) in masters:
                    cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not inside:
        raise ValueError(f"{path} has no units or no COMPONENTS section")
    return units, cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="kit cell LEF, once a file")
    parser.add_argument("--pin-count", type=int, default=5)
    parser.add_argument("--sites", type=int, default=1)
    parser.add_argument("--site-width", type=float, default=0.054)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    print(f"rule_padding: reading {len(args.lef)} kit LEF files")
    masters = read_lef_masters(args.lef)
    busy = {name for name, (_, _, signals) in masters.items() if signals >= args.pin_count}
    print(f"rule_padding: {len(busy)} of {len(masters)} masters have {args.pin_count} or more signal pins")

    print(f"rule_padding: reading {args.def_path}")
    units, cells = read_def_cells(args.def_path, masters)
    gap = round(args.sites * args.site_width * units)

    # Sort the cells of each row by their left edge
    rows = defaultdict(list)
    for name, master, x, y in cells:
        width = round(masters[master][0] * units)
        rows[y].append((x, x + width, name, master))
    for row in rows.values():
        row.sort()

    # Look for a cell with a signal pin within the padding of each listed cell
    checked = 0
    violations = []
    for y, row in rows.items():
        lefts = [cell[0] for cell in row]
        widest = max(cell[1] - cell[0] for cell in row)
        for left, right, name, master in row:
            if master not in busy:
                continue
            checked += 1
            first = bisect.bisect_left(lefts, left - gap - widest)
            last = bisect.bisect_right(lefts, right + gap)
            for other_left, other_right, other, other_master in row[first:last]:
                if other == name or masters[other_master][2] == 0:
                    continue
                if other_right > left - gap and other_left < right + gap:
                    space = max(left - other_right, other_left - right) / units
                    violations.append((name, master, other, other_master, space, left / units, y / units))
    print(f"rule_padding: {checked} cells checked, {len(violations)} neighbours within {args.sites} site")

    # Write the report and the result
    args.out.mkdir(parents=True, exist_ok=True)
    verdict = "PASS" if checked and not violations else "FAIL"
    lines = [f"Padding rule, {args.level}", "=" * (len(args.level) + 14), "",
             f"Layout: {args.def_path}", "",
             f"Every placed instance of the {len(busy)} kit masters with {args.pin_count} or more signal pins",
             f"({checked} instances) must have no other cell with a signal pin within {args.sites} site",
             f"({args.sites * args.site_width:.3f} um) on either side in its row. Fill, tap and decap cells have",
             "no signal pin and may abut.", "",
             f"Result: {verdict}, {len(violations)} violations", ""]
    for name, master, other, other_master, space, x, y in violations[:50]:
        lines.append(f"- {name} ({master}) and {other} ({other_master}), {space:.3f} um apart at ({x:.3f}, {y:.3f})")
    if len(violations) > 50:
        lines.append(f"- and {len(violations) - 50} more")
    lines.append("")
    if not checked:
        lines.append("No listed cell was found, so the rule could not be judged.")
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")
    (args.out / "result.json").write_text(json.dumps({
        "rule": "padding", "level": args.level, "verdict": verdict, "checked": checked,
        "violations": len(violations), "layout": str(args.def_path)}, indent=2) + "\n")

    for name, master, other, other_master, space, x, y in violations[:10]:
        print(f"rule_padding: FAIL {name} ({master}) has {other} ({other_master}) {space:.3f} um away at ({x:.3f}, {y:.3f})")
    print(f"rule_padding: {verdict}, report in {args.out / 'report.rst'}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
