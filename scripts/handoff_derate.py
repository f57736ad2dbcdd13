#!/usr/bin/env python3
"""Derate the clock-to-output and clock tree path arcs of a timing view"""

import argparse
import re
import sys
from pathlib import Path

MARK = "Clock-to-output delays carry the on-chip variation derates"
EARLY_NOTE = "Early times stand in the groups with an sdf_cond."
DERATE = re.compile(r"^\s*set_timing_derate\s+(.*?)\s*$")
TIMING_TYPE = re.compile(r"\btiming_type\s*:\s*\"?(\w+)\"?\s*;")

# The clock tree path arcs of a clock input take the derate of their side
CLOCK_TREE = {"max_clock_tree_path": "late", "min_clock_tree_path": "early"}
DIRECTION = re.compile(r"\bdirection\s*:\s*\"?(\w+)\"?\s*;")
SDF_COND = re.compile(r"\bsdf_cond\s*:")
VALUES = re.compile(r"values\s*\((.*?)\)\s*;", re.S)
COMMENT = re.compile(r"/\*.*?\*/", re.S)
NUMBER = re.compile(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?")


# Read the global derates of the constraints
# Only a derate without objects applies to the whole path. Every path must
# take the same factor on cells and nets, since one factor scales the arc.
def read_derates(path):
    found = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = DERATE.match(line)
        if not match:
            continue
        words = match.group(1).split()
        side = [word for word in words if word in ("-early", "-late")]
        kind = [word for word in words if word in ("-cell_delay", "-net_delay")]
        values = [word for word in words if NUMBER.fullmatch(word)]
        rest = [word for word in words if word not in side + kind + values]
        if len(side) != 1 or len(kind) != 1 or len(values) != 1:
            raise ValueError(f"{path}:{number}: unread derate {line.strip()!r}")
        if rest:
            print(f"handoff_derate: {path}:{number} derates only {' '.join(rest)}, whose paths to outputs the flat timing rules out")
            continue
        key = (side[0][1:], kind[0][1:])
        if key in found:
            raise ValueError(f"{path}:{number}: second {key[0]} {key[1]} derate")
        found[key] = float(values[0])
    derates = {}
    for side in ("early", "late"):
        cell = found.get((side, "cell_delay"))
        net = found.get((side, "net_delay"))
        if cell is None or net is None:
            raise ValueError(f"{path}: no global {side} derate on both cells and nets")
        if cell != net:
            raise ValueError(f"{path}: {side} derate {cell} on cells but {net} on nets")
        derates[side] = cell
    return derates


# Find the groups of the text with their spans and depth
def groups(text):
    spans = []
    stack = []
    position = 0
    length = len(text)
    while position < length:
        character = text[position]
        if text.startswith("/*", position):
            end = text.find("*/", position + 2)
            if end < 0:
                raise ValueError("the view ends inside a comment")
            position = end + 2
            continue
        if character == '"':
            end = position + 1
            while end < length and text[end] != '"':
                end += 2 if text[end] == "\\" else 1
            if end >= length:
                raise ValueError("the view ends inside a string")
            position = end + 1
            continue
        if character == "{":
            head_start = max(text.rfind(";", 0, position), text.rfind("{", 0, position), text.rfind("}", 0, position)) + 1
            head = COMMENT.sub("", text[head_start:position]).strip()
            stack.append([head.split("(")[0].split()[-1] if head else "", position, None, []])
            if len(stack) > 1:
                stack[-2][3].append(stack[-1])
        elif character == "}":
            if not stack:
                raise ValueError(f"unmatched brace at offset {position}")
            group = stack.pop()
            group[2] = position
            if not stack:
                spans.append(group)
        position += 1
    if stack:
        raise ValueError("the view ends inside a group")
    return spans


def own_text(text, group):
    start, end, children = group[1] + 1, group[2], group[3]
    pieces = []
    for child in children:
        pieces.append(text[start:child[1]])
        start = child[2] + 1
    pieces.append(text[start:end])
    return "".join(pieces)


def scale_values(text, factor):
    def number(match):
        value = float(match.group()) * factor
        return f"{value:.4f}".rstrip("0").rstrip(".")

    def values(match):
        return "values(" + NUMBER.sub(number, match.group(1)) + ");"
    return VALUES.sub(values, text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdc", required=True, help="constraints that set the derates")
    parser.add_argument("view", type=Path, help="Liberty view, rewritten in place")
    args = parser.parse_args()

    try:
        derates = read_derates(args.sdc)
        text = args.view.read_text()
        if MARK in text:
            raise ValueError(f"{args.view} is derated already")
        if EARLY_NOTE not in text:
            raise ValueError(f"{args.view} does not say how early arcs are marked")
        libraries = groups(text)
        if len(libraries) != 1 or libraries[0][0] != "library":
            raise ValueError(f"{args.view} holds no single library group")
    except (OSError, ValueError) as error:
        print(f"handoff_derate: FAIL {error}")
        return 1

    # Collect the tables of every clock-to-output arc
    edits = []
    counts = {"late": 0, "early": 0, "tree": 0}

    def visit(group, pin_direction):
        kind = group[0]
        if kind in ("pin", "bus"):
            match = DIRECTION.search(own_text(text, group))
            pin_direction = match.group(1) if match else pin_direction
        if kind == "timing" and pin_direction == "input":
            match = TIMING_TYPE.search(own_text(text, group))
            if match and match.group(1) in CLOCK_TREE:
                side = CLOCK_TREE[match.group(1)]
                tables = [child for child in group[3] if child[0] in ("cell_rise", "cell_fall")]
                if not tables:
                    raise ValueError(f"clock tree path arc at offset {group[1]} without delay tables")
                edits.extend((child[1], child[2], derates[side]) for child in tables)
                counts["tree"] += 1
            return
        if kind == "timing" and pin_direction == "output":
            own = own_text(text, group)
            match = TIMING_TYPE.search(own)
            if match and match.group(1) in ("rising_edge", "falling_edge"):
                side = "early" if SDF_COND.search(own) else "late"
                tables = [child for child in group[3] if child[0] in ("cell_rise", "cell_fall")]
                if not tables:
                    raise ValueError(f"clock-to-output arc at offset {group[1]} without delay tables")
                edits.extend((child[1], child[2], derates[side]) for child in tables)
                counts[side] += 1
            return
        for child in group[3]:
            visit(child, pin_direction)

    try:
        visit(libraries[0], None)
    except ValueError as error:
        print(f"handoff_derate: FAIL {error}")
        return 1
    if not counts["late"] or not counts["early"]:
        print(f"handoff_derate: FAIL {args.view} has {counts['late']} late and {counts['early']} early clock-to-output arcs")
        return 1

    # Scale the delay tables and leave the transitions
    pieces = []
    position = 0
    for start, end, factor in sorted(edits):
        pieces.append(text[position:start])
        pieces.append(scale_values(text[start:end], factor))
        position = end
    pieces.append(text[position:])
    scaled = "".join(pieces)
    note = (f"  /* {MARK} (late {derates['late']:g}, early {derates['early']:g}) of {args.sdc}, "
            f"as do the clock tree path arcs, applied by scripts/handoff_derate.py. */\n")
    opening = libraries[0][1] + 1
    scaled = scaled[:opening] + "\n" + note.rstrip("\n") + scaled[opening:]
    args.view.write_text(scaled)
    print(f"handoff_derate: {args.view}, {counts['late']} late arcs by {derates['late']:g}, "
          f"{counts['early']} early arcs by {derates['early']:g}, {counts['tree']} clock tree path arcs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
