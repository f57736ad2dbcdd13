#!/usr/bin/env python3
"""Shift the constraint tables of one port in a copy of a timing view"""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port", required=True)
    parser.add_argument("--timing-type", required=True, help="such as setup_rising or max_clock_tree_path")
    parser.add_argument("--shift", type=float, required=True, help="ps added to every value")
    parser.add_argument("view", type=Path)
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    lines = args.view.read_text().splitlines(keepends=True)
    start = next((number for number, line in enumerate(lines) if line.strip() == f'pin("{args.port}") {{'), None)
    if start is None:
        print(f"handoff_arcs_edit: FAIL no pin {args.port} in {args.view}")
        return 1

    # Walk the pin's group and shift the values of the matching timing groups
    depth = 0
    in_group = False
    edited = 0
    for number in range(start, len(lines)):
        line = lines[number]
        if f"timing_type : {args.timing_type};" in line:
            in_group = True
        if in_group and re.match(r'\s*(values\(|")', line):
            lines[number] = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda match: f"{float(match.group()) + args.shift:g}", line)
            edited += 1
        depth += line.count("{") - line.count("}")
        if in_group and line.strip() == "}" and depth == 1:
            in_group = False
        if depth == 0:
            break
    if edited == 0:
        print(f"handoff_arcs_edit: FAIL no {args.timing_type} table on {args.port}")
        return 1
    args.out.write_text("".join(lines))
    print(f"handoff_arcs_edit: {edited} table rows of {args.port} {args.timing_type} shifted by {args.shift:g} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
