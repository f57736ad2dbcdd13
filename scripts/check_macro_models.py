#!/usr/bin/env python3
"""Compare the ports of the macro simulation models with the kit's LEF pins."""

import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

DIRECTIONS = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
SUPPLY_USES = {"POWER", "GROUND"}


def lef_pins(lef_text, macro):
    """Return {pin: (direction, set of bit indices or None)} for one macro."""
    block = re.search(
        r"^\s*MACRO\s+" + re.escape(macro) + r"\s*$(.*?)^\s*END\s+" + re.escape(macro) + r"\s*$",
        lef_text,
        re.M | re.S,
    )
    if block is None:
        return None
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", block.group(1), re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\w+)", body, re.M)
        if use and use.group(1).upper() in SUPPLY_USES:
            continue
        direction = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        direction = DIRECTIONS.get(direction.group(1).upper(), "?") if direction else "?"
        bit = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (bit.group(1), int(bit.group(2))) if bit else (name, None)
        seen_direction, indices = pins.get(base, (direction, set()))
        if seen_direction != direction:
            direction = "mixed"
        if index is None:
            pins[base] = (direction, None)
        else:
            indices.add(index)
            pins[base] = (direction, indices)
    return pins


def model_ports(sv_text):
    """Return (module name, {port: (direction, msb, lsb or None)}) of an ANSI header."""
    text = re.sub(r"//[^\n]*", "", sv_text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header = re.search(r"\bmodule\s+(\w+)\s*(?:#\s*\(.*?\)\s*)?\((.*?)\)\s*;", text, re.S)
    if header is None:
        return None, {}
    ports = {}
    direction = None
    msb = lsb = None
    for item in header.group(2).split(","):
        item = item.strip()
        if not item:
            continue
        found = re.match(r"(input|output|inout)\b\s*(.*)", item, re.S)
        if found:
            direction = found.group(1)
            rest = found.group(2)
            msb = lsb = None
            rest = re.sub(r"\b(logic|wire|reg|var|signed|unsigned)\b", "", rest)
            vector = re.search(r"\[(.*?)\]", rest)
            if vector:
                bounds = re.fullmatch(r"\s*(\d+)\s*:\s*(\d+)\s*", vector.group(1))
                msb, lsb = (int(bounds.group(1)), int(bounds.group(2))) if bounds else ("?", "?")
                rest = rest[: vector.start()] + rest[vector.end():]
            name = rest.strip()
        else:
            name = item
        ports[name] = (direction, msb, lsb)
    return header.group(1), ports


def find_macro(lef_files, macro):
    for lef in lef_files:
        text = lef.read_text(errors="replace")
        pins = lef_pins(text, macro)
        if pins is not None:
            return lef, pins
    return None, None


def compare(model_path, lef_files):
    problems = []
    module, ports = model_ports(model_path.read_text())
    if module is None:
        return [f"{model_path}: no module header found"]
    lef, pins = find_macro(lef_files, module)
    if pins is None:
        return [f"{model_path}: no LEF macro named {module}"]
    for name in sorted(set(pins) | set(ports)):
        if name not in ports:
            problems.append(f"{module}: LEF pin {name} is missing from the model")
            continue
        if name not in pins:
            problems.append(f"{module}: model port {name} is not a pin in {lef.name}")
            continue
        lef_direction, indices = pins[name]
        direction, msb, lsb = ports[name]
        if direction is None:
            problems.append(f"{module}: {name} has no direction in the module header, which must be ANSI style")
            continue
        if msb == "?":
            problems.append(f"{module}: {name} has a range that is not two numbers")
            continue
        if lef_direction != direction:
            problems.append(f"{module}: {name} is {direction} in the model but {lef_direction} in the LEF")
        if indices is None:
            if msb is not None:
                problems.append(f"{module}: {name} is [{msb}:{lsb}] in the model but a scalar in the LEF")
        else:
            width = max(indices) + 1
            if indices != set(range(width)):
                problems.append(f"{module}: LEF bits of {name} are not contiguous from 0")
            if msb is None:
                problems.append(f"{module}: {name} is a scalar in the model but [{width - 1}:0] in the LEF")
            elif (msb, lsb) != (width - 1, 0):
                problems.append(f"{module}: {name} is [{msb}:{lsb}] in the model but [{width - 1}:0] in the LEF")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--models", default=str(ROOT / "models"), help="folder of model files (*.sv)")
    parser.add_argument("--lef-dir", default=None, help="kit LEF folder (default $FLOW_HOME/platforms/asap7/lef)")
    args = parser.parse_args()

    lef_dir = args.lef_dir
    if lef_dir is None:
        flow_home = os.environ.get("FLOW_HOME")
        if not flow_home:
            print("FAIL: FLOW_HOME is not set, so the kit LEF cannot be found")
            return 1
        lef_dir = Path(flow_home) / "platforms" / "asap7" / "lef"
    lef_files = sorted(Path(lef_dir).glob("*.lef"))
    if not lef_files:
        print(f"FAIL: no LEF files in {lef_dir}")
        return 1

    # Shared model cores are instantiated by the macro models and have no LEF
    # macro of their own
    models = []
    for model in sorted(Path(args.models).glob("*.sv")):
        if model.stem.endswith("_model"):
            print(f"skip {model.name} (shared core of the macro models)")
        else:
            models.append(model)
    if not models:
        print(f"FAIL: no models in {args.models}")
        return 1

    failed = 0
    for model in models:
        problems = compare(model, lef_files)
        if problems:
            failed += 1
            print(f"FAIL {model.name}")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"ok   {model.name}")

    if failed:
        print(f"FAIL: {failed} of {len(models)} models differ from the LEF")
        return 1
    print(f"PASS: {len(models)} models match the LEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
