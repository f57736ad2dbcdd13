#!/usr/bin/env python3
# Layout comparison of two DEF files

import argparse
import hashlib
import sys


SECTIONS = ("PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
            "BLOCKAGES", "SPECIALNETS", "NETS", "GROUPS", "TRACKS", "GCELLGRID", "ROW", "DIEAREA")


def read_def(path):
    """Split a DEF into its header and sections, each a list of statements."""
    sections = {}
    name = "HEADER"
    try:
        handle = open(path, encoding="ascii")
    except OSError as error:
        sys.exit(f"def_compare: FAIL, cannot read {path}: {error}")
    with handle:
        for line in handle:
            text = line.rstrip("\n")
            word = text.split(" ", 1)[0]
            if name == "HEADER" and word in ("ROW", "TRACKS", "GCELLGRID", "DIEAREA"):
                sections.setdefault(word, []).append(text)
                continue
            if name == "HEADER" and word in SECTIONS:
                name = word
            sections.setdefault(name, []).append(text)
            if text.startswith("END ") and text.split()[1] == name:
                name = "HEADER"
    if "COMPONENTS" not in sections or "NETS" not in sections:
        sys.exit(f"def_compare: FAIL, {path} has no COMPONENTS or NETS section")
    return sections


def digest(lines):
    return hashlib.sha256("\n".join(lines).encode()).hexdigest()[:16]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="DEF of the earlier build")
    parser.add_argument("--new", required=True, help="DEF of this build")
    args = parser.parse_args()

    # Read both layouts
    print(f"def_compare: {args.old} against {args.new}")
    old = read_def(args.old)
    new = read_def(args.new)

    # Compare each section, statement by statement
    differing = 0
    for name in sorted(set(old) | set(new)):
        before = old.get(name, [])
        after = new.get(name, [])
        if before == after:
            print(f"  {name}: {len(after)} lines equal ({digest(after)})")
            continue
        differing += 1
        first = next((index for index, pair in enumerate(zip(before, after)) if pair[0] != pair[1]),
                     min(len(before), len(after)))
        print(f"  {name}: DIFFERS, {len(before)} against {len(after)} lines, first at line {first + 1} "
              f"of the section")
        print(f"    old: {before[first] if first < len(before) else '(end)'}")
        print(f"    new: {after[first] if first < len(after) else '(end)'}")

    # Judge
    if differing:
        print(f"def_compare: FAIL, {differing} sections differ")
        return 1
    print(f"def_compare: PASS, {len(new)} sections equal")
    return 0


if __name__ == "__main__":
    sys.exit(main())
