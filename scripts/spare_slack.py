#!/usr/bin/env python3
"""Setup slack against the spare detour"""

import argparse
import sys
from collections import Counter
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("signoff", type=Path, help="a level's sign-off output folder")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--detour-ps", type=float, default=90.9, help="the detour allowed at the reach")
    parser.add_argument("--gate-ps", type=float, default=30.0, help="the spare gate's own delay")
    args = parser.parse_args()

    # Read every setup endpoint of the mode at the corner
    table = args.signoff / "timing" / args.mode / args.corner / "sta.tsv"
    if not table.is_file():
        sys.exit(f"spare_slack: FAIL no timing table {table}")
    slacks = []
    with table.open() as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == "max" and fields[2] == "setup":
                slacks.append((float(fields[4]) * 1000.0, fields[5]))
    if not slacks:
        sys.exit(f"spare_slack: FAIL no setup endpoints in {table}")
    print(f"spare_slack: {len(slacks)} setup endpoints in {args.mode} at {args.corner}")

    # Count the endpoints that a fix through a spare cannot reach
    full = args.detour_ps + args.gate_ps
    print(f"{'slack below':>12}  {'endpoints':>9}  {'share':>6}  largest units")
    for bound in (args.gate_ps, full):
        below = [name for slack, name in slacks if slack < bound]
        units = Counter(name.split(".")[0] if "." in name else "(top)" for name in below)
        top_units = ", ".join(f"{unit} {count}" for unit, count in units.most_common(3))
        print(f"{bound:9.1f} ps  {len(below):9d}  {100.0 * len(below) / len(slacks):5.1f}%  {top_units}")
    print(f"spare_slack: a spare gate at the full reach needs {full:.1f} ps of setup slack")


if __name__ == "__main__":
    main()
