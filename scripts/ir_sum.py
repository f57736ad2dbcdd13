#!/usr/bin/env python3
"""Static IR drop summed over the two levels"""

import argparse
import json
import re
import sys
from pathlib import Path

DROP_ITEM = re.compile(r"^drop/(\S+)$")
PERCENT = re.compile(r"^\s*([-+0-9.eE]+)\s*%")


def level_drops(report_path):
    """Return {net: percent} from the ir items of one sign-off report."""
    report = json.loads(report_path.read_text())
    check = report.get("checks", {}).get("ir")
    if not check:
        raise ValueError(f"{report_path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name = DROP_ITEM.match(item.get("name", ""))
        if not name:
            continue
        value = PERCENT.match(item.get("text", ""))
        if not value:
            raise ValueError(f"{report_path}: no figure in {item['name']}: {item.get('text')!r}")
        drops[name.group(1)] = float(value.group(1))
    if not drops:
        raise ValueError(f"{report_path}: the ir check holds no drop per supply net")

    # Hold the per-net items to the level's own figure
    figure = report.get("figures", {}).get("ir_drop_pct")
    if figure is None:
        raise ValueError(f"{report_path} has no figure ir_drop_pct")
    if abs(max(drops.values()) - figure) > 1e-3:
        raise ValueError(f"{report_path}: ir_drop_pct {figure} differs from its worst net {max(drops.values())}")
    return drops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", type=Path, required=True, help="report.json of the partition")
    parser.add_argument("--top", type=Path, required=True, help="report.json of the top")
    parser.add_argument("--partition-share", type=float, default=0.5)
    parser.add_argument("--top-share", type=float, default=1.5)
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    failures = []
    levels = {}
    for name, path, share in (("partition", args.partition, args.partition_share),
                              ("top", args.top, args.top_share)):
        print(f"ir_sum: reading {name} {path}")
        try:
            levels[name] = level_drops(path)
        except (OSError, ValueError, json.JSONDecodeError) as error:
            failures.append(f"{name}: {error}")
            continue
        for net, value in sorted(levels[name].items()):
            print(f"ir_sum: {name} {net} {value:.3f}% (share {share}%)")
            if value > share:
                failures.append(f"{name} {net} drops {value:.3f}%, over its share of {share}%")

    # Add the levels rail by rail
    rows = []
    if len(levels) == 2:
        nets = sorted(set(levels["partition"]) | set(levels["top"]))
        for net in nets:
            if net not in levels["partition"] or net not in levels["top"]:
                failures.append(f"{net} is reported at one level only")
                continue
            total = levels["partition"][net] + levels["top"][net]
            rows.append((net, levels["partition"][net], levels["top"][net], total))
            print(f"ir_sum: {net} partition + top = {total:.3f}% (limit {args.limit}%)")
            if total > args.limit:
                failures.append(f"{net} drops {total:.3f}% in total, over {args.limit}%")

    # Write the report
    args.out.mkdir(parents=True, exist_ok=True)
    lines = ["Static IR drop by rail", "======================", "",
             f"Partition report: {args.partition}", "", f"Top report: {args.top}", "",
             "=====  =========  =====  =====", "rail   partition  top    total",
             "=====  =========  =====  ====="]
    lines += [f"{net:<5}  {part:<9.3f}  {top:<5.3f}  {total:.3f}" for net, part, top, total in rows]
    lines += ["=====  =========  =====  =====", ""]
    lines += [f"Limits: {args.partition_share}% partition, {args.top_share}% top, {args.limit}% in total.", ""]
    verdict = "FAIL" if failures else "PASS"
    lines += [f"Result: {verdict}", ""] + [f"- {failure}" for failure in failures]
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"ir_sum: FAIL {failure}")
    print(f"ir_sum: {verdict}, report in {args.out / 'report.rst'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
