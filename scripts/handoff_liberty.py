#!/usr/bin/env python3
"""Clock gate arcs for the timer"""

import argparse
import gzip
import itertools
import re
import sys
from pathlib import Path

GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")


def read_lines(path):
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        return stream.readlines()


# Tell whether a condition holds for every enable once SE is high
def holds_in_test(condition):
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", condition)) - {"SE"})
    expression = condition.replace("!", " not ").replace("*", " and ").replace("+", " or ")
    for values in itertools.product((False, True), repeat=len(names)):
        scope = dict(zip(names, values), SE=True)
        if not eval(expression, {"__builtins__": {}}, scope):
            return False
    return True


# Drop the condition of the clock gate's output arc that is open in test
# OpenSTA then disables the unconditional arc beside it, which carries the
# rising edge, so an ICG with SE held at 1 passes no clock and the registers
# behind it go untimed in shift mode.
def release_gate_arcs(lines):
    kept = []
    stack = []
    dropped = 0
    for line in lines:
        match = GROUP.match(line)
        if match:
            gate_pin = stack[-1][1] if stack else False
            stack.append((match.group(1), gate_pin and match.group(1) == "timing"))
        elif "clock_gate_out_pin" in line and "true" in line and stack and stack[-1][0] == "pin":
            stack[-1] = ("pin", True)
        elif stack and stack[-1] == ("timing", True):
            when = re.match(r'^\s*when\s*:\s*"([^"]*)"', line)
            if when and holds_in_test(when.group(1)):
                dropped += 1
                continue
        kept.append(line)
        depth_change = line.count("{") - line.count("}")
        if match:
            depth_change -= 1
        for _ in range(-depth_change):
            if stack:
                stack.pop()
    return kept, dropped


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, required=True, help="folder of the changed copies")
    parser.add_argument("libraries", type=Path, nargs="+", help="the kit's sequential libraries")
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    failed = False
    for library in args.libraries:
        lines, dropped = release_gate_arcs(read_lines(library))
        name = library.name[:-3] if library.suffix == ".gz" else library.name
        (args.out / name).write_text("".join(lines))
        print(f"handoff_liberty: {name}, {dropped} clock gate conditions dropped")
        if dropped == 0:
            print(f"handoff_liberty: FAIL no clock gate arc in {library}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
