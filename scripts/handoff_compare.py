#!/usr/bin/env python3
"""Hand-off constraints against sign-off"""

import argparse
import json
import sys
from pathlib import Path

TOLERANCE_PS = 1.0


def read_figures(path):
    figures = {}
    for line in path.read_text().splitlines():
        key, value = line.split("\t")
        figures[key] = float(value)
    return figures


def read_ports(path):
    ports = {}
    for line in path.read_text().splitlines():
        name, setup, hold = line.split("\t")
        ports[name] = tuple(None if value == "-" else float(value) for value in (setup, hold))
    return ports


# Compare every port's slack between the written and the read session
def compare_ports(written, read):
    if set(written) != set(read):
        missing = sorted(set(written) ^ set(read))
        raise ValueError(f"port lists differ in {len(missing)} ports, such as {missing[0]}")
    largest = 0.0
    worst = [None, None]
    for name, slacks in written.items():
        for side in (0, 1):
            before, after = slacks[side], read[name][side]
            if (before is None) != (after is None):
                raise ValueError(f"{name} is timed in one session only")
            if before is None:
                continue
            largest = max(largest, abs(after - before))
            if worst[side] is None or after < worst[side]:
                worst[side] = after
    return largest, worst


def cell(value):
    if value is None:
        return "-"
    text = f"{value:.3f}"
    return "0.000" if text == "-0.000" else text


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", type=Path, required=True, help="figures of the sessions that wrote the SDC")
    parser.add_argument("--read", type=Path, required=True, help="figures of the sessions that read it back")
    parser.add_argument("--run", action="append", required=True, help="LEVEL=sign-off run folder")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    runs = dict(entry.split("=", 1) for entry in args.run)
    rows = []
    failures = []
    differences = []
    for level, run in runs.items():
        try:
            signoff = json.loads((Path(run) / "report.json").read_text())["figures"]
        except (OSError, KeyError, json.JSONDecodeError) as error:
            failures.append(f"{level}: no sign-off figures in {run} ({error})")
            continue
        for mode in args.modes:
            for corner in args.corners:
                name = f"{level}.{mode}.{corner}"
                print(f"handoff_compare: {name}")
                row = [level, mode, corner]
                try:
                    figures = read_figures(args.read / f"{name}.tsv")
                    signed = [signoff[f"setup_slack_{mode}_{corner}_ns"] * 1e3, signoff[f"hold_slack_{mode}_{corner}_ns"] * 1e3]
                    handed = [figures["setup_ps"], figures["hold_ps"]]
                    largest, worst = compare_ports(read_ports(args.written / f"{name}.ports.tsv"),
                                                   read_ports(args.read / f"{name}.ports.tsv"))
                except (OSError, KeyError, ValueError) as error:
                    failures.append(f"{name}: figure missing ({error})")
                    rows.append(row + ["missing"] * 9)
                    continue
                for check, before, after in zip(("setup", "hold"), signed, handed):
                    row += [cell(before), cell(after), cell(after - before)]
                    if abs(after - before) > TOLERANCE_PS:
                        differences.append(f"{name} {check}: sign-off {before:.3f} ps, hand-off {after:.3f} ps")
                row += [cell(worst[0]), cell(worst[1]), cell(largest)]
                if largest > TOLERANCE_PS:
                    differences.append(f"{name} ports: a port's slack moved by {largest:.3f} ps")
                rows.append(row)

    header = ["level", "mode", "corner", "setup sign-off", "setup hand-off", "change", "hold sign-off",
              "hold hand-off", "change", "port setup", "port hold", "port change"]
    table = rst_table(header, rows)
    text = [
        ".. Written by scripts/handoff_compare.py",
        "",
        "Hand-off constraints against sign-off",
        "=====================================",
        "",
        "Worst slack in ps of each hand-off SDC, read in a fresh session with the hand-off",
        "netlist and SPEF, against the sign-off run's report.json "
        f"({', '.join(runs.values())}).",
        "The port columns give the worst slack over the ports in the fresh session, and",
        "the largest change of any port's slack from the session that wrote the SDC with",
        "reference pins.",
        "",
        *table,
        "",
    ]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(text))
    print("\n".join(table))

    for difference in differences:
        print(f"handoff_compare: DIFFERENCE over {TOLERANCE_PS:g} ps, {difference}")
    for failure in failures:
        print(f"handoff_compare: FAIL {failure}")
    if failures:
        return 1
    print(f"handoff_compare: {len(rows)} mode and corner pairs compared, {len(differences)} differences over "
          f"{TOLERANCE_PS:g} ps, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
