#!/usr/bin/env python3
"""Clock layer rule on a final layout"""

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from spare_cells import FLOP, TIE, is_spare, spare_group  # noqa: E402

SUPPLY_USES = {"POWER", "GROUND"}
SINK_MASTERS = re.compile(r"^(DFF|SDF|DHL|DLL|fakeram|fakeregfile)")
GATE_MASTERS = re.compile(r"^ICG")
LOWER_LAYERS = {"M1", "M2", "M3", "M4"}
SAMPLE_STEP = 0.02


def read_lef(paths):
    """Return {master: (width, height, {pin: (direction, box or None)}, class)} in um."""
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS\s+(\w+)", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                use = re.search(r"^\s*USE\s+(\w+)", pin_body, re.M)
                if use and use.group(1).upper() in SUPPLY_USES:
                    continue
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin_body, re.M)
                rects = [tuple(map(float, rect)) for rect in
                         re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body)]
                box = None
                if rects:
                    box = (min(r[0] for r in rects), min(r[1] for r in rects),
                           max(r[2] for r in rects), max(r[3] for r in rects))
                pins[pin_name] = (direction.group(1) if direction else "INPUT", box)
            if size:
                masters[name] = (float(size.group(1)), float(size.group(2)), pins, kind.group(1) if kind else "")
    return masters


def place_box(box, origin, orient, width, height):
    """Move a box of a master's frame to die coordinates."""
    x1, y1, x2, y2 = box
    if orient in ("S", "FN"):
        x1, x2 = width - x2, width - x1
    if orient in ("S", "FS"):
        y1, y2 = height - y2, height - y1
    if orient not in ("N", "S", "FN", "FS"):
        raise ValueError(f"orientation {orient} is not handled")
    return (origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2)


def read_def(path):
    """Read units, components, pins, via layers and nets of a DEF."""
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))

    def section(name):
        match = re.search(rf"^{name} \d+ ;$(.*?)^END {name}$", text, re.M | re.S)
        return match.group(1) if match else ""

    components = {}
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                             section("COMPONENTS"), re.M):
        name, master, x, y, orient = match.groups()
        components[name] = (master, (int(x) / units, int(y) / units), orient)

    ports = {}
    for entry in section("PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        layer = re.search(r"\+\s+LAYER\s+\S+\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        if name and layer and place:
            x, y = int(place.group(1)), int(place.group(2))
            dx1, dy1, dx2, dy2 = map(int, layer.groups())
            ports[name.group(1)] = ((x + dx1) / units, (y + dy1) / units, (x + dx2) / units, (y + dy2) / units)

    via_layers = {}
    for entry in section("VIAS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        if name:
            via_layers[name.group(1)] = sorted(set(re.findall(r"\bM(\d)\b", entry)))

    nets = {}
    for entry in re.split(r"^\s*-\s+", section("NETS"), flags=re.M)[1:]:
        head, _, routing = entry.partition("+ ROUTED")
        name = head.split()[0]
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        clock = "+ USE CLOCK" in head
        nets[name] = (connections, clock, routing)
    return units, components, ports, via_layers, nets


def lower_shapes(routing, units, via_layers):
    """List wire pieces and vias below M5 as (kind, x1, y1, x2, y2) in um."""
    shapes = []
    for statement in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", statement.replace(";", " "))
        if not tokens:
            continue
        layer = tokens[0]
        point = None
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "(":
                values = []
                index += 1
                while tokens[index] != ")":
                    values.append(tokens[index])
                    index += 1
                if len(values) == 4 and previous == "RECT":
                    dx1, dy1, dx2, dy2 = (int(value) / units for value in values)
                    if layer in LOWER_LAYERS:
                        shapes.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
                else:
                    x = point[0] if values[0] == "*" else int(values[0]) / units
                    y = point[1] if values[1] == "*" else int(values[1]) / units
                    if point is not None and layer in LOWER_LAYERS:
                        shapes.append((layer, min(point[0], x), min(point[1], y), max(point[0], x), max(point[1], y)))
                    point = (x, y)
            elif token in ("TAPER", "RECT", "VIRTUAL"):
                pass
            elif token in ("TAPERRULE", "STYLE", "SHAPE", "MASK"):
                index += 1
            elif point is not None:
                digits = re.match(r"^VIA(\d)(\d)", token, re.I)
                metals = [digits.group(1), digits.group(2)] if digits else via_layers.get(token, [])
                if metals and f"M{min(metals)}" in LOWER_LAYERS:
                    shapes.append((token, point[0], point[1], point[0], point[1]))
            previous = token
            index += 1
    return shapes


def box_distance(x, y, box):
    dx = max(box[0] - x, 0.0, x - box[2])
    dy = max(box[1] - y, 0.0, y - box[3])
    return (dx * dx + dy * dy) ** 0.5


def farthest_from_pins(shape, pin_boxes):
    """Return how far the part of a shape farthest from every pin lies from the nearest pin."""
    _, x1, y1, x2, y2 = shape
    steps = max(1, int(max(x2 - x1, y2 - y1) / SAMPLE_STEP))
    worst = 0.0
    for step in range(steps + 1):
        x = x1 + (x2 - x1) * step / steps
        y = y1 + (y2 - y1) * step / steps
        worst = max(worst, min(box_distance(x, y, box) for box in pin_boxes))
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell, macro and block LEF")
    parser.add_argument("--stub", type=float, default=0.5, help="longest wire below M5 beside a pin, um")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    print(f"rule_clock_layers: reading {len(args.lef)} LEF files")
    masters = read_lef(args.lef)
    print(f"rule_clock_layers: reading {args.def_path}")
    units, components, ports, via_layers, nets = read_def(args.def_path)

    # Index the nets by the pins that they join
    net_of = {}
    for name, (connections, _, _) in nets.items():
        for instance, pin in connections:
            net_of[(instance, pin)] = name

    def output_pins(instance):
        master = masters[components[instance][0]]
        return [pin for pin, (direction, _) in master[2].items() if direction == "OUTPUT"]

    # Trace every clock from its port through buffers, inverters and clock gates
    # A net is a trunk when a load passes the clock on; a block's clock pin counts
    # as such a load, since the block's own tree lies behind it.
    roots = [name for name, (connections, clock, _) in nets.items()
             if clock and any(instance == "PIN" for instance, _ in connections)]
    trunks = {}
    leaves = set()
    spare_faults = []
    pending = list(roots)
    while pending:
        name = pending.pop()
        if name in trunks or name in leaves:
            continue
        connections = nets[name][0]
        onward = []
        passes_on = False
        for instance, pin in connections:
            if instance == "PIN" or instance not in components:
                continue
            master_name = components[instance][0]
            master = masters.get(master_name)
            if master is None or master[2].get(pin, ("INPUT",))[0] != "INPUT":
                continue
            if SINK_MASTERS.match(master_name):
                if is_spare(instance):
                    spare_faults.append(f"{instance} {pin} is on clock net {name}")
                continue
            passes_on = True
            if master[3] == "BLOCK" or (GATE_MASTERS.match(master_name) and pin != "CLK"):
                continue
            for output in output_pins(instance):
                if (instance, output) in net_of:
                    onward.append(net_of[(instance, output)])
        if passes_on:
            trunks[name] = connections
            pending.extend(onward)
        else:
            leaves.add(name)
    print(f"rule_clock_layers: {len(roots)} clock roots, {len(trunks)} trunk nets, {len(leaves)} leaf nets")

    # Check that every spare flop has its clock on a tie of its own group
    tied = 0
    for instance, (master_name, _, _) in sorted(components.items()):
        if not is_spare(instance) or not FLOP.match(master_name):
            continue
        net = net_of.get((instance, "CLK"))
        drivers = []
        for other, pin in nets[net][0] if net else []:
            master = masters.get(components.get(other, ("",))[0])
            if master and master[2].get(pin, ("INPUT",))[0] == "OUTPUT":
                drivers.append(other)
        if (len(drivers) == 1 and TIE.match(components[drivers[0]][0])
                and spare_group(drivers[0]) == spare_group(instance)):
            tied += 1
        elif not any(fault.startswith(f"{instance} ") for fault in spare_faults):
            spare_faults.append(f"{instance} CLK is on {net or 'no net'}, not on a tie of its group")
    print(f"rule_clock_layers: {tied} spare flops with CLK on a tie of their group, {len(spare_faults)} clocked or off their ties")
    for fault in spare_faults[:10]:
        print(f"rule_clock_layers: FAIL spare flop {fault}")

    # Hold every wire and via below M5 on a trunk to the stub length beside a pin
    violations = []
    stub_lengths = []
    for name, connections in sorted(trunks.items()):
        pin_boxes = []
        for instance, pin in connections:
            if instance == "PIN":
                if pin in ports:
                    pin_boxes.append(ports[pin])
                continue
            master_name, origin, orient = components[instance]
            width, height, pins, _ = masters[master_name]
            box = pins.get(pin, (None, None))[1] or (0.0, 0.0, width, height)
            pin_boxes.append(place_box(box, origin, orient, width, height))
        worst = 0.0
        for shape in lower_shapes(nets[name][2], units, via_layers):
            distance = farthest_from_pins(shape, pin_boxes)
            worst = max(worst, distance)
            if distance > args.stub:
                violations.append((name, shape, distance))
        stub_lengths.append((worst, name))
    stub_lengths.sort(reverse=True)
    print(f"rule_clock_layers: longest stub {stub_lengths[0][0]:.3f} um on {stub_lengths[0][1]}" if stub_lengths else
          "rule_clock_layers: no trunk net")

    # Write the report and the result
    args.out.mkdir(parents=True, exist_ok=True)
    verdict = "PASS" if trunks and not violations and not spare_faults else "FAIL"
    lines = [f"Clock layer rule, {args.level}", "=" * (len(args.level) + 19), "",
             f"Layout: {args.def_path}", "",
             f"Every clock is traced from its port through buffers, inverters and clock gates. The",
             f"{len(trunks)} nets that feed a further tree stage (or a block's clock pin) must have no",
             f"wire below M5 farther than {args.stub} um from a pin of the net. The {len(leaves)} nets",
             "from the last stage to the sinks are not held to the rule.", "",
             "The stub allows for the router's way from the nearest free M5 track down to the pin's",
             "access point, which can lie several M4 tracks aside where an M5 supply strap or another",
             f"clock pin blocks the track above the pin. {args.stub} um is about ten M4 pitches, and its",
             "resistance is small beside that of the M5 and M6 trunk.", "",
             f"Every spare flop must have CLK on a tie cell of its own group: {tied} do, "
             f"{len(spare_faults)} are clocked or off their ties.", "",
             f"Result: {verdict}, {len(violations)} shapes below M5 outside the stub length", "",
             "Longest stubs:", ""]
    lines += [f"- {name}: {length:.3f} um" for length, name in stub_lengths[:5]]
    lines.append("")
    for name, (kind, x1, y1, x2, y2), distance in violations[:50]:
        lines.append(f"- {name}: {kind} ({x1:.3f}, {y1:.3f}) to ({x2:.3f}, {y2:.3f}), {distance:.3f} um from a pin")
    if len(violations) > 50:
        lines.append(f"- and {len(violations) - 50} more")
    lines += [f"- spare flop {fault}" for fault in spare_faults[:50]]
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")
    (args.out / "result.json").write_text(json.dumps({
        "rule": "clock_layers", "level": args.level, "verdict": verdict, "checked": len(trunks),
        "violations": len(violations), "spare_flops_tied": tied, "spare_faults": len(spare_faults),
        "longest_stub_um": stub_lengths[0][0] if stub_lengths else None,
        "stub_limit_um": args.stub, "layout": str(args.def_path)}, indent=2) + "\n")

    for name, (kind, x1, y1, x2, y2), distance in violations[:10]:
        print(f"rule_clock_layers: FAIL {name}: {kind} at ({x1:.3f}, {y1:.3f}), {distance:.3f} um from a pin")
    print(f"rule_clock_layers: {verdict}, report in {args.out / 'report.rst'}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
