#!/usr/bin/env python3
"""Compare the top's timing views with the flat timing of the layout"""

import argparse
import bisect
import csv
import re
import sys
from pathlib import Path


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


TOKEN = re.compile(r'\s+|/\*.*?\*/|//[^\n]*|\\\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable text at offset {position}")
        position = match.end()
        token = match.group()
        if token.isspace() or token.startswith("/*") or token.startswith("//") or token == "\\\n":
            continue
        yield token
    if position != len(text):
        raise ValueError(f"unreadable text at offset {position}")


def unquote(token):
    return token[1:-1] if token.startswith('"') else token


# Read a Liberty file into nested groups
# Complex attributes keep their argument list, simple ones their value.
def parse_liberty(path):
    stream = list(tokens(Path(path).read_text()))
    index = 0

    def expect(token):
        nonlocal index
        if stream[index] != token:
            raise ValueError(f"{path}: expected {token!r}, found {stream[index]!r} at token {index}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        values = []
        while stream[index] != ")":
            if stream[index] != ",":
                values.append(unquote(stream[index]))
            index += 1
        index += 1
        return values

    def body(group):
        nonlocal index
        expect("{")
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                index += 1
                group.attributes[name] = unquote(stream[index])
                index += 1
                expect(";")
            elif stream[index] == "(":
                values = arguments()
                if stream[index] == "{":
                    child = Group(name, values)
                    body(child)
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        index += 1
                    group.attributes.setdefault(name, values)
            else:
                raise ValueError(f"{path}: unexpected {stream[index]!r} after {name!r}")
        index += 1

    kind = stream[index]
    index += 1
    library = Group(kind, arguments())
    try:
        body(library)
    except IndexError:
        raise ValueError(f"{path}: the file ends inside a group")
    if index != len(stream):
        raise ValueError(f"{path}: text after the library group")
    return library


def numbers(values):
    return [float(item) for value in values for item in value.replace("\\", "").split(",") if item.strip()]


# Look a table up at the flat session's conditions
# The point is interpolated between the nearest indices, and extrapolated
# from the two end ones outside the table.
def interpolate(axis, value):
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = min(max(bisect.bisect_right(axis, value), 1), len(axis) - 1)
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, templates, conditions):
    template = templates[table.names[0]] if table.names and table.names[0] in templates else {}
    variables = [template.get(f"variable_{number}") for number in (1, 2)]
    axes = [numbers(table.attributes.get(f"index_{number}", template.get(f"index_{number}", []))) for number in (1, 2)]
    values = numbers(table.attributes["values"])
    used = [(variable, axis) for variable, axis in zip(variables, axes) if variable]
    if not used:
        if len(values) != 1:
            raise ValueError(f"scalar table of {len(values)} values")
        return values[0]
    if len(used) == 1:
        variable, axis = used[0]
        lower, upper, weight = interpolate(axis, conditions[variable])
        return values[lower] + weight * (values[upper] - values[lower])
    (first, first_axis), (second, second_axis) = used
    if len(values) != len(first_axis) * len(second_axis):
        raise ValueError(f"table of {len(values)} values on a {len(first_axis)} by {len(second_axis)} template")
    row0, row1, row_weight = interpolate(first_axis, conditions[first])
    column0, column1, column_weight = interpolate(second_axis, conditions[second])
    width = len(second_axis)

    def at(row, column):
        return values[row * width + column]

    near = at(row0, column0) + column_weight * (at(row0, column1) - at(row0, column0))
    far = at(row1, column0) + column_weight * (at(row1, column1) - at(row1, column0))
    return near + row_weight * (far - near)


def templates_of(library):
    found = {}
    for group in library.find("lu_table_template"):
        entry = {key: value for key, value in group.attributes.items() if key.startswith("variable_")}
        entry.update({key: value for key, value in group.attributes.items() if key.startswith("index_")})
        found[group.names[0]] = entry
    return found


def view_pins(library):
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{len(cells)} cells in the view")
    pins = {}
    for group in cells[0].groups:
        if group.kind == "pin":
            pins[group.names[0]] = group
        elif group.kind == "bus":
            for pin in group.find("pin"):
                pins[pin.names[0]] = pin
    return pins


def read_flat(path):
    with open(path) as stream:
        rows = list(csv.DictReader(stream, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} holds no row")
    return rows


DIRECTION = {"setup": "max", "hold": "max", "clock_to_output:max": "max", "clock_to_output:min": "min"}

# Kinds of arc, by what they time
CLOCK_KINDS = ("clock_tree_path", "minimum_period")
COMPARED_TYPES = ("setup_rising", "hold_rising", "rising_edge", "min_clock_tree_path", "max_clock_tree_path", "minimum_period")


def kind_of(arc):
    return "clock path" if arc in CLOCK_KINDS else "data"


# Compare one mode and corner
def compare(mode, corner, view, flat):
    library = parse_liberty(view)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{view}: units other than 1 ps and 1 fF")
    templates = templates_of(library)
    pins = view_pins(library)

    slews = {}
    loads = {}
    measured = {}
    for row in flat:
        port = row["port"]
        if row["kind"] in ("slew", "clock_slew"):
            slews[(port, row["delay"], row["edge"])] = float(row["value_ps"])
        elif row["kind"] == "load":
            loads[port] = float(row["value_ps"])
        else:
            measured[(port, row["kind"], row["clock"], row["edge"], row["delay"])] = row

    results = []
    problems = []
    skipped = []
    seen = set()

    # Match each arc of the view with its flat figure
    for port, pin in pins.items():
        direction = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            clock = timing.attributes.get("related_pin")
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                delay = "max" if check == "setup" else "min"
                for edge in ("rise", "fall"):
                    table = timing.find(f"{edge}_constraint")
                    if not table:
                        continue
                    key = (port, check, clock, edge, delay)
                    seen.add(key)
                    if key not in measured:
                        problems.append(f"{port}: {check} arc to {clock} ({edge}) has no path in the layout")
                        continue
                    row = measured[key]
                    conditions = {"related_pin_transition": float(row["clock_slew_ps"]),
                                  "constrained_pin_transition": float(row["port_slew_ps"])}
                    promised = lookup(table[0], templates, conditions)
                    layout = float(row["value_ps"])
                    results.append((port, check, clock, edge, delay, promised, layout, layout - promised, row))
            elif kind == "rising_edge" and direction == "output":
                delay = "min" if "sdf_cond" in timing.attributes else "max"
                for edge in ("rise", "fall"):
                    table = timing.find(f"cell_{edge}")
                    if not table:
                        continue
                    key = (port, "clock_to_output", clock, edge, delay)
                    if key in seen:
                        problems.append(f"{port}: two {delay} clock-to-output arcs from {clock} ({edge})")
                        continue
                    seen.add(key)
                    if key not in measured:
                        problems.append(f"{port}: {delay} clock-to-output arc from {clock} ({edge}) has no path in the layout")
                        continue
                    row = measured[key]
                    conditions = {"input_net_transition": float(row["clock_slew_ps"]),
                                  "total_output_net_capacitance": float(row["load_ff"])}
                    promised = lookup(table[0], templates, conditions)
                    layout = float(row["value_ps"])
                    optimism = layout - promised if delay == "max" else promised - layout
                    results.append((port, "clock_to_output", clock, edge, delay, promised, layout, optimism, row))
            elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
                clock = clock or port
                delay = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    table = timing.find(f"cell_{edge}")
                    if not table:
                        problems.append(f"{port}: {kind} arc without a {edge} table")
                        continue
                    key = (port, "clock_tree_path", clock, edge, delay)
                    if key in seen:
                        problems.append(f"{port}: two {kind} arcs ({edge})")
                        continue
                    seen.add(key)
                    if key not in measured:
                        problems.append(f"{port}: {kind} arc ({edge}) has no clock arrival in the layout")
                        continue
                    row = measured[key]
                    promised = lookup(table[0], templates, {"input_net_transition": float(row["clock_slew_ps"])})
                    layout = float(row["value_ps"])
                    optimism = layout - promised if delay == "max" else promised - layout
                    results.append((port, "clock_tree_path", clock, edge, delay, promised, layout, optimism, row))
            elif kind == "minimum_period":
                clock = clock or port
                table = timing.find("rise_constraint")
                key = (port, "minimum_period", clock, "rise", "max")
                if not table or key in seen:
                    problems.append(f"{port}: minimum_period arc without a single rise table")
                    continue
                seen.add(key)
                if key not in measured:
                    problems.append(f"{port}: minimum_period arc has no period in the layout")
                    continue
                row = measured[key]
                promised = lookup(table[0], templates, {})
                layout = float(row["value_ps"])
                results.append((port, "minimum_period", clock, "rise", "max", promised, layout, layout - promised, row))
            if kind not in COMPARED_TYPES or (kind == "rising_edge" and direction != "output"):
                skipped.append((port, kind, clock or "-"))

    # Flag every layout figure that the view has no arc for
    for key, row in measured.items():
        if key not in seen:
            port, kind, clock, edge, delay = key
            what = "port" if port not in pins else f"{kind} arc ({clock}, {edge}, {delay})"
            problems.append(f"{port}: the layout times it but the view has no {what}")

    # List the ports that neither side times
    quiet = []
    timed = {key[0] for key in measured} | {result[0] for result in results}
    flat_ports = {row["port"] for row in flat}
    for port, pin in pins.items():
        if port in timed or pin.attributes.get("clock") == "true":
            continue
        if port not in flat_ports:
            problems.append(f"{port}: in the view but not in the layout")
            continue
        if pin.find("timing"):
            continue
        quiet.append(port)
    for port in sorted(flat_ports - set(pins)):
        problems.append(f"{port}: in the layout but not in the view")
    return results, problems, quiet, skipped


def cell(value):
    return f"{value:.1f}"


def table(header, rows):
    widths = [max(len(str(item)) for item in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(item).ljust(width) for item, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(item).ljust(width) for item, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", action="append", required=True, help="MODE:CORNER=LIBERTY of a timing view")
    parser.add_argument("--flat", type=Path, required=True, help="folder of the flat sessions' MODE_CORNER.tsv")
    parser.add_argument("--limit", type=float, required=True, help="optimism allowed, in ps")
    parser.add_argument("--run", required=True, help="name of the run that the figures come from")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    every = []
    problems = []
    quiet = {}
    skipped = {}
    largest = []
    for entry in args.view:
        case, view = entry.split("=", 1)
        mode, corner = case.split(":")
        flat = args.flat / f"{mode}_{corner}.tsv"
        print(f"handoff_arcs: {mode} {corner}, {view} against {flat}")
        try:
            results, found, silent, left = compare(mode, corner, view, read_flat(flat))
        except (OSError, ValueError, KeyError, IndexError) as error:
            problems.append(f"{mode} {corner}: cannot compare ({error})")
            continue
        if not results:
            problems.append(f"{mode} {corner}: no arc was compared")
        problems += [f"{mode} {corner}: {problem}" for problem in found]
        quiet[(mode, corner)] = silent
        for port, kind, clock in left:
            skipped.setdefault((port, kind, clock), []).append(f"{mode} {corner}")
        every += [(mode, corner, *result) for result in results]
        for group in ("data", "clock path"):
            chosen = [result for result in results if kind_of(result[1]) == group]
            if not chosen:
                problems.append(f"{mode} {corner}: no {group} arc was compared")
                continue
            worst = max(chosen, key=lambda result: result[7])
            largest.append((mode, corner, group, len(chosen), worst))

    every.sort(key=lambda entry: -entry[9])
    failing = [entry for entry in every if entry[9] > args.limit]

    # Write the comparison
    title = "Timing views against the layout"
    lines = [f".. Written by scripts/handoff_arcs.py from {args.run}", "", title, "=" * len(title), ""]
    lines += [
        "The top's timing views are compared here with the flat timing of the routed nile_idm, which holds every "
        "nile_chan copy with the partition's own netlist and parasitics and reads the mode's constraints. "
        "Each figure is in ps. A setup or hold requirement is taken from the clock port edge to the port's data, "
        "and a clock-to-output delay from the clock port edge to the output. Clock uncertainty is in neither side.",
        "",
        "The clock path arcs of each clock port are compared with the clock arrival at the registers that the "
        "clock reaches, macros and the partitions' registers included, from the port edge. The max clock tree "
        "path arc must not fall short of the latest arrival, and the min arc must not exceed the earliest. "
        "The minimum period is compared with the shortest period that the paths between registers allow.",
        "",
        "Each view is looked up at the flat session's own conditions. The clock transition and the data transition "
        "are the slews that the constraints' driving cell gives at the ports, and the output load is the load that "
        "the constraints set. The driving cell's delay is left out of the flat timing, as it is out of the view. "
        "Between table indices the value is interpolated linearly in both variables.",
        "",
        f"Optimism is the amount by which the view promises more than the layout delivers. "
        f"It must not exceed {args.limit:g} ps for any arc.",
        "",
    ]
    heading = "Largest difference per mode, corner and kind"
    lines += [heading, "-" * len(heading), ""]
    lines += table(["Mode", "Corner", "Kind", "Arcs", "Port", "Arc", "View", "Layout", "Optimism"],
                   [[mode, corner, group, count, worst[0], f"{worst[1]} {worst[2]} {worst[3]} {worst[4]}",
                     cell(worst[5]), cell(worst[6]), cell(worst[7])] for mode, corner, group, count, worst in largest])
    lines.append("")
    heading = "Verdict"
    lines += [heading, "-" * len(heading), ""]
    if failing or problems:
        lines.append(f"FAIL: {len(failing)} arcs are optimistic by more than {args.limit:g} ps, "
                     f"and {len(problems)} problems stop the comparison.")
    else:
        lines.append(f"PASS: {len(every)} arcs are compared and none is optimistic by more than {args.limit:g} ps.")
    lines.append("")
    for problem in problems:
        lines.append(f"* {problem}")
    if problems:
        lines.append("")
    if any(quiet.values()):
        heading = "Ports without timing"
        lines += [heading, "-" * len(heading), ""]
        lines.append("These ports have no arc in the view and no path in the layout, since they are unconnected "
                     "or held by the mode's case analysis.")
        lines.append("")
        lines += table(["Mode", "Corner", "Ports"],
                       [[mode, corner, " ".join(ports)] for (mode, corner), ports in quiet.items() if ports])
        lines.append("")
    if skipped:
        heading = "Arcs not compared"
        lines += [heading, "-" * len(heading), ""]
        lines.append("The flat timing gives no figure for these arcs of the views, so they are listed and not compared.")
        lines.append("")
        lines += table(["Port", "Timing type", "Related pin", "Views"],
                       [[port, kind, clock, ", ".join(cases)] for (port, kind, clock), cases in sorted(skipped.items())])
        lines.append("")
    heading = "Every arc, worst first"
    lines += [heading, "-" * len(heading), ""]
    lines += table(["Mode", "Corner", "Port", "Arc", "Clock", "Edge", "Delay", "View", "Layout", "Optimism", "Path end"],
                   [[mode, corner, port, kind, clock, edge, delay, cell(promised), cell(layout), cell(optimism),
                     row["endpoint"]]
                    for mode, corner, port, kind, clock, edge, delay, promised, layout, optimism, row in every])
    lines.append("")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines))

    # Report the verdict
    for mode, corner, group, count, worst in largest:
        print(f"handoff_arcs: {mode} {corner}, {count} {group} arcs, largest optimism {worst[7]:.1f} ps "
              f"at {worst[0]} {worst[1]} {worst[3]} {worst[4]}")
    for (port, kind, clock), cases in sorted(skipped.items()):
        print(f"handoff_arcs: not compared, {kind} of {port} in {len(cases)} views")
    for problem in problems[:20]:
        print(f"handoff_arcs: FAIL {problem}")
    if len(problems) > 20:
        print(f"handoff_arcs: FAIL and {len(problems) - 20} more problems in {args.out}")
    for entry in failing[:20]:
        print(f"handoff_arcs: FAIL {entry[0]} {entry[1]} {entry[2]} {entry[3]} {entry[5]} {entry[6]}: "
              f"view {entry[7]:.1f} ps, layout {entry[8]:.1f} ps, optimism {entry[9]:.1f} ps")
    if failing or problems:
        print(f"handoff_arcs: FAIL {len(failing)} optimistic arcs, {len(problems)} problems, table in {args.out}")
        return 1
    print(f"handoff_arcs: PASS {len(every)} arcs, table in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
