#!/usr/bin/env python3
"""SLVT share of placed cells"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# Cells that carry no logic: fill, taps and decap
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAP)")
FLAVOR = re.compile(r"_ASAP7_75t_(SL|L|R)$")
FLAVOR_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(PLACED|FIXED)\b")


def count_cells(def_path):
    """Count placed cells by flavour, and instances of every other master."""
    flavors = Counter()
    others = Counter()
    excluded = Counter()
    inside = False
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if not inside:
                continue
            match = COMPONENT.match(line)
            if not match:
                continue
            master = match.group(2)
            flavor = FLAVOR.search(master)
            if flavor is None:
                others[master] += 1
            elif PHYSICAL_ONLY.match(master):
                excluded[master.split("_")[0]] += 1
            else:
                flavors[FLAVOR_NAMES[flavor.group(1)]] += 1
    if not inside:
        raise ValueError(f"{def_path} has no COMPONENTS section")
    return flavors, others, excluded


def share(flavors):
    total = sum(flavors.values())
    return 100.0 * flavors["SLVT"] / total if total else float("nan")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, required=True, help="final DEF of the partition")
    parser.add_argument("--top", type=Path, required=True, help="final DEF of the top")
    parser.add_argument("--partition-master", default="nile_chan")
    parser.add_argument("--limit", type=float, default=25.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    rows = []
    counts = {}
    for name, path in (("partition", args.partition), ("top", args.top)):
        print(f"vt_share: counting {name} cells in {path}")
        try:
            counts[name] = count_cells(path)
        except (OSError, ValueError) as error:
            failures.append(f"{name}: {error}")

    # Count each placed copy of the partition
    copies = 0
    if "top" in counts:
        copies = counts["top"][1].get(args.partition_master, 0)
        print(f"vt_share: the top places {copies} copies of {args.partition_master}")
        if copies == 0:
            failures.append(f"the top places no {args.partition_master}")

    total = Counter()
    for name in ("partition", "top"):
        if name not in counts:
            continue
        flavors, _, excluded = counts[name]
        value = share(flavors)
        rows.append((name, flavors, value, excluded))
        print(f"vt_share: {name}: {sum(flavors.values())} cells, SLVT {flavors['SLVT']} ({value:.2f}%)")
        if not value <= args.limit:
            failures.append(f"{name} SLVT share {value:.2f}% is over {args.limit}%")
        multiplier = copies if name == "partition" else 1
        for flavor, count in flavors.items():
            total[flavor] += multiplier * count
    if len(counts) == 2 and copies:
        value = share(total)
        rows.append((f"total ({copies} partitions and top)", total, value, Counter()))
        print(f"vt_share: total: {sum(total.values())} cells, SLVT {total['SLVT']} ({value:.2f}%)")
        if not value <= args.limit:
            failures.append(f"total SLVT share {value:.2f}% is over {args.limit}%")

    # Write the report
    args.out.mkdir(parents=True, exist_ok=True)
    lines = ["SLVT share", "==========", "",
             "Placed standard cells are counted from each level's final DEF. Fill, tap and",
             "decap cells are left out, and so are macros and the partition copies at the top.", "",
             "======================================  =======  =======  =======  =======  ======",
             "level                                   cells    RVT      LVT      SLVT     SLVT %",
             "======================================  =======  =======  =======  =======  ======"]
    for name, flavors, value, _ in rows:
        lines.append(f"{name:<38}  {sum(flavors.values()):<7}  {flavors['RVT']:<7}  {flavors['LVT']:<7}  "
                     f"{flavors['SLVT']:<7}  {value:.2f}")
    lines += ["======================================  =======  =======  =======  =======  ======", ""]
    for name, _, _, excluded in rows:
        if excluded:
            lines.append(f"Left out in the {name}: " + ", ".join(f"{count} {kind}" for kind, count in sorted(excluded.items())) + ".")
    lines += ["", f"Limit: {args.limit}% at each level and in total.", ""]
    verdict = "FAIL" if failures else "PASS"
    lines += [f"Result: {verdict}", ""] + [f"- {failure}" for failure in failures]
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"vt_share: FAIL {failure}")
    print(f"vt_share: {verdict}, report in {args.out / 'report.rst'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
