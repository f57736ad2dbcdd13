#!/usr/bin/env python3
"""Reserved M7 track rule on a final layout"""

import argparse
import html
import json
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as tree
from collections import Counter
from pathlib import Path

import klayout.db as db

M7_LAYER = 70
TRACK_OFFSET = 0.016
TRACK_PITCH = 0.064
RESERVED_EVERY = 4
RESERVED_INDEX = 3
WIRE_WIDTH = 0.032
NARROW_KEEPOUT = 0.048
WIDE_KEEPOUT = 0.088


def die_area(def_path):
    """Return the die of a DEF as (x1, y1, x2, y2) in um."""
    units = 1000
    with open(def_path) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = re.match(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                return tuple(int(value) / units for value in match.groups())
    raise ValueError(f"{def_path} has no DIEAREA")


def reserved_centrelines(die, dbu):
    """List the x of every reserved centreline inside the die, in database units."""
    x_origin, _, x_end, _ = die
    lines = []
    track = RESERVED_INDEX
    while x_origin + TRACK_OFFSET + track * TRACK_PITCH < x_end:
        lines.append(round((x_origin + TRACK_OFFSET + track * TRACK_PITCH) / dbu))
        track += RESERVED_EVERY
    return lines


def m7_layers(layout):
    return [index for index in layout.layer_indexes() if layout.get_info(index).layer == M7_LAYER]


def check_rule(layout, die, dbu):
    """Return the number of M7 pieces looked at and those too near a reserved centreline."""
    centrelines = reserved_centrelines(die, dbu)
    pitch = round(RESERVED_EVERY * TRACK_PITCH / dbu)
    first = centrelines[0]
    narrow = round(WIRE_WIDTH / dbu)
    top = layout.top_cell()
    pieces = 0
    violations = []
    for layer in m7_layers(layout):
        shapes = top.begin_shapes_rec(layer)
        while not shapes.at_end():
            shape = shapes.shape()
            if shape.is_box() or shape.is_polygon() or shape.is_path():
                polygon = shape.polygon.transformed(shapes.trans())
                boxes = [polygon.bbox()] if polygon.is_box() else \
                    [part.bbox() for part in polygon.decompose_trapezoids()]
                for box in boxes:
                    pieces += 1
                    width = min(box.width(), box.height())
                    keepout = round((NARROW_KEEPOUT if width <= narrow else WIDE_KEEPOUT) / dbu)

                    # Find the reserved centrelines that the keep-out could reach
                    low = max(0, (box.left - keepout - first) // pitch)
                    high = (box.right + keepout - first) // pitch + 1
                    for index in range(low, min(high, len(centrelines) - 1) + 1):
                        line = centrelines[index]
                        distance = 0 if box.left <= line <= box.right else min(abs(box.left - line), abs(box.right - line))
                        if distance < keepout:
                            violations.append((layout.get_info(layer), box, width * dbu, line * dbu, distance * dbu,
                                               keepout * dbu, layout.cell(shapes.cell_index()).name))
            shapes.next()
    return len(centrelines), pieces, violations


def deck_for_m7(deck, out):
    """Write a copy of the kit's DRC deck that keeps its set-up and its M7 rules alone."""
    text = html.unescape(re.search(r"<text>(.*)</text>", Path(deck).read_text(), re.S).group(1))
    lines = text.splitlines()
    start = next(index for index, line in enumerate(lines) if line.strip() == 'info("DRC section")')
    m7 = next(index for index, line in enumerate(lines) if re.match(r"^###\s+M7\s*$", line))
    end = next(index for index in range(m7 + 1, len(lines)) if lines[index].startswith("###"))
    setup = [re.sub(r"^threads\(\d+\)", "threads(4)", line) for line in lines[:start + 1]]
    out.write_text("\n".join(setup + lines[m7:end]) + "\n")
    return end - m7


def run_deck(deck, gds, report, log):
    print(f"rule_reserved_tracks: DRC of {gds}")
    started = time.time()
    with open(log, "w") as stream:
        result = subprocess.run(["klayout", "-b", "-r", str(deck.resolve()), "-rd", f"in_gds={gds.resolve()}",
                                 "-rd", f"report_file={report.resolve()}"],
                                stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    if result.returncode != 0 or not report.exists():
        raise RuntimeError(f"the DRC run on {gds} failed, see {log}")
    counts = Counter()
    for item in tree.parse(report).getroot().iter("item"):
        counts[item.findtext("category").strip("'")] += 1
    print(f"rule_reserved_tracks: {sum(counts.values())} markers in {seconds:.0f} s")
    return counts, seconds


def chip_wire_test(layout, die, dbu, gds, deck, out):
    """Draw a chip wire on every reserved track and compare the M7 rules before and after."""
    m7_deck = out / "m7.drc"
    rules = deck_for_m7(deck, m7_deck)
    print(f"rule_reserved_tracks: kept {rules} lines of M7 rules from {deck}")
    target = layout.layer(M7_LAYER, 0)
    _, y_origin, _, y_end = die
    half = round(WIRE_WIDTH / 2 / dbu)
    for line in reserved_centrelines(die, dbu):
        layout.top_cell().shapes(target).insert(db.Box(line - half, round(y_origin / dbu), line + half, round(y_end / dbu)))
    wired = out / "chip_wires.gds"
    layout.write(str(wired))
    before, before_seconds = run_deck(m7_deck, gds, out / "unmodified.lyrdb", out / "unmodified.log")
    after, after_seconds = run_deck(m7_deck, wired, out / "chip_wires.lyrdb", out / "chip_wires.log")
    new = {rule: after[rule] - before.get(rule, 0) for rule in after if after[rule] > before.get(rule, 0)}
    return before, after, new, before_seconds + after_seconds


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", type=Path, required=True, help="final GDS, with the partitions merged at the top")
    parser.add_argument("--def", dest="def_path", type=Path, required=True, help="final DEF, for the die area")
    parser.add_argument("--deck", type=Path, help="the kit's KLayout DRC deck, for the chip wire test")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    print(f"rule_reserved_tracks: reading {args.gds}")
    layout = db.Layout()
    layout.read(str(args.gds))
    dbu = layout.dbu
    die = die_area(args.def_path)
    if not m7_layers(layout):
        print("rule_reserved_tracks: no M7 shapes in the layout")
    tracks, pieces, violations = check_rule(layout, die, dbu)
    print(f"rule_reserved_tracks: {tracks} reserved tracks, {pieces} M7 pieces, {len(violations)} too near")
    failures = []
    if tracks == 0:
        failures.append("no reserved track lies in the die")
    if violations:
        failures.append(f"{len(violations)} M7 shapes lie within the keep-out of a reserved track")

    # Run the chip wire test on a copy
    test = None
    if args.deck:
        try:
            test = chip_wire_test(layout, die, dbu, args.gds, args.deck, args.out)
        except (RuntimeError, OSError, StopIteration, AttributeError) as error:
            failures.append(f"the chip wire test could not run: {error}")
        else:
            if test[2]:
                failures.append("chip wires on the reserved tracks add M7 markers: " +
                                ", ".join(f"{rule} {count}" for rule, count in sorted(test[2].items())))

    # Write the report and the result
    verdict = "FAIL" if failures else "PASS"
    lines = [f"Reserved track rule, {args.level}", "=" * (len(args.level) + 21), "",
             f"Layout: {args.gds}", "",
             f"M7 tracks lie at x = {TRACK_OFFSET} + {TRACK_PITCH}k um from the die's left edge, and track k is",
             f"reserved where k mod {RESERVED_EVERY} = {RESERVED_INDEX} ({tracks} tracks). No M7 shape or pin may lie within",
             f"{NARROW_KEEPOUT} um of a reserved centreline if it is {WIRE_WIDTH} um wide, or within {WIDE_KEEPOUT} um if wider.",
             f"{pieces} M7 pieces were checked, from every cell of the hierarchy.", "",
             f"Result: {verdict}, {len(violations)} shapes in a keep-out", ""]
    for info, box, width, line, distance, keepout, cell in violations[:50]:
        lines.append(f"- {cell} {info}: x {box.left * dbu:.3f} to {box.right * dbu:.3f}, y {box.bottom * dbu:.3f} to "
                     f"{box.top * dbu:.3f}, {width:.3f} um wide, {distance:.3f} um from the track at {line:.3f} "
                     f"(keep-out {keepout:.3f})")
    if len(violations) > 50:
        lines.append(f"- and {len(violations) - 50} more")
    if test:
        before, after, new, seconds = test
        lines += ["", "Chip wire test", "--------------", "",
                  f"A {WIRE_WIDTH} um M7 wire was drawn on every reserved track across the die in a copy of",
                  f"the GDS, and the kit deck's M7 rules were run on both ({seconds:.0f} s).", "",
                  "==================  ==========  ==========",
                  "rule                unmodified  with wires",
                  "==================  ==========  =========="]
        for rule in sorted(set(before) | set(after)):
            lines.append(f"{rule:<18}  {before.get(rule, 0):<10}  {after.get(rule, 0)}")
        if not before and not after:
            lines.append(f"{'(none)':<18}  {0:<10}  0")
        lines += ["==================  ==========  ==========", "",
                  "New markers: " + (", ".join(f"{rule} {count}" for rule, count in sorted(new.items())) or "none") + "."]
    elif args.deck is None:
        lines += ["", "The chip wire test was not asked for."]
    lines += [""] + [f"- {failure}" for failure in failures]
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")
    (args.out / "result.json").write_text(json.dumps({
        "rule": "reserved_tracks", "level": args.level, "verdict": verdict, "checked": pieces,
        "violations": len(violations), "tracks": tracks,
        "chip_wire_test": None if not test else {"before": test[0], "after": test[1], "new": test[2], "seconds": round(test[3])},
        "layout": str(args.gds)}, indent=2) + "\n")

    for failure in failures:
        print(f"rule_reserved_tracks: FAIL {failure}")
    print(f"rule_reserved_tracks: {verdict}, report in {args.out / 'report.rst'}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
