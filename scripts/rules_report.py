#!/usr/bin/env python3
"""Report of the manufacturability rules"""

import argparse
import json
import sys
from pathlib import Path

RULES = {
    "clock_layers": ("Clock layers", "no clock trunk wire below M5 but the via stack and stub at a pin"),
    "padding": ("Padding", "one free site on each side of every cell with five or more signal pins"),
    "reserved_tracks": ("Reserved tracks", "no shape or pin near a reserved M7 centreline, 0.048 um or 0.088 um"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--results", type=Path, required=True, help="folder of the rule results")
    parser.add_argument("--expect", nargs="+", required=True, help="RULE/LEVEL of each result that must be there")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    rows = []
    failures = []
    for name in args.expect:
        rule, level = name.split("/")
        path = args.results / rule / level / "result.json"
        print(f"rules_report: reading {path}")
        try:
            result = json.loads(path.read_text())
        except (OSError, json.JSONDecodeError) as error:
            rows.append((rule, level, "FAIL", "no result", ""))
            failures.append(f"{name}: no result ({error})")
            continue
        if result["verdict"] != "PASS":
            failures.append(f"{name}: {result['violations']} violations")
        detail = f"{result['checked']} checked, {result['violations']} violations"
        if rule == "clock_layers" and result.get("longest_stub_um") is not None:
            detail += f", longest stub {result['longest_stub_um']:.3f} um"
        if rule == "reserved_tracks":
            test = result.get("chip_wire_test")
            if test is None:
                detail += ", chip wire test not run"
            else:
                new = sum(test["new"].values())
                detail += f", chip wire test {new} new markers"
                if new:
                    failures.append(f"{name}: chip wires on the reserved tracks add {new} DRC markers")
        rows.append((rule, level, result["verdict"], detail, result.get("layout", "")))

    # Write the deliverable
    lines = [".. Written by scripts/rules_report.py from the rule results in " + str(args.results), "",
             "Manufacturability rules", "=======================", "",
             "The rules are built from the installed kit, and each is checked on the final layout of",
             "both levels (the reserved tracks on the top GDS with the partitions merged).", ""]
    lines += [".. list-table::", "   :header-rows: 1", "",
              "   * - rule", "     - requirement", "     - level", "     - result", "     - figures"]
    for rule, level, verdict, detail, _ in rows:
        title, requirement = RULES.get(rule, (rule, ""))
        lines += [f"   * - {title}", f"     - {requirement}", f"     - ``{level}``", f"     - {verdict}", f"     - {detail}"]
    lines.append("")

    # State how each rule was judged
    explained = set()
    for rule, level, verdict, detail, _ in rows:
        if rule in explained:
            continue
        explained.add(rule)
        path = args.results / rule / level / "result.json"
        result = json.loads(path.read_text()) if path.exists() else {}
        if rule == "clock_layers" and "stub_limit_um" in result:
            lines += ["Clock layers: a trunk is every clock net that feeds a further buffer,",
                      "inverter or clock gate, or a partition's clock pin. A stub below M5 may reach",
                      f"{result['stub_limit_um']} um from a pin of its net, which covers the router's way from the",
                      "nearest free M5 track to the pin's access point.", ""]
        if rule == "reserved_tracks" and result.get("chip_wire_test"):
            test = result["chip_wire_test"]
            lines += [f"Reserved tracks, ``{level}``: a 0.032 um M7 wire was drawn on each of the",
                      f"{result['tracks']} reserved tracks across the die in a copy of the GDS, and the M7 rules of",
                      f"the kit's KLayout deck were run on the copy and on the unmodified GDS ({test.get('seconds', 0)} s).",
                      f"They gave {sum(test['after'].values())} and {sum(test['before'].values())} markers.",
                      "Note that the deck holds M7 spacing to 0.032 um alone and has no rule for the",
                      "0.072 um beside a wider shape, so that case rests on the 0.088 um keep-out check.", ""]
    lines.append("Layouts checked:")
    lines.append("")
    for layout in sorted({layout for *_, layout in rows if layout}):
        lines.append(f"- ``{layout}``")
    lines.append("")
    for rule, level, *_ in rows:
        report = args.results / rule / level / "report.rst"
        if report.exists():
            lines.append(f"The {RULES.get(rule, (rule,))[0].lower()} details of ``{level}`` are in ``{report}``.")
    verdict = "FAIL" if failures else "PASS"
    lines += ["", f"Overall: {verdict}", ""] + [f"- {failure}" for failure in failures]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    for failure in failures:
        print(f"rules_report: FAIL {failure}")
    print(f"rules_report: {verdict}, report in {args.out}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
