#!/usr/bin/env python3
"""Port arcs of the top's timing views that moved between two builds"""

import argparse
import re
import statistics
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from handoff_arcs import interpolate, numbers, parse_liberty, templates_of, view_pins  # noqa: E402

TABLES = ("rise_constraint", "fall_constraint", "cell_rise", "cell_fall")


def port_group(port):
    return re.sub(r"\d+$", "", re.sub(r"\[\d+\]$", "", port))


def axis_values(table, templates, number):
    template = templates.get(table.names[0], {}) if table.names else {}
    values = table.attributes.get(f"index_{number}", template.get(f"index_{number}"))
    return (template.get(f"variable_{number}"), numbers(values) if values else [])


# Read one value of every timing table of every port
# Transition axes are read at one index, whose value must agree between the
# builds. The load axis is interpolated at a fixed load instead, because its
# first index is the port's own pin capacitance, which differs by port and
# build. Two groups of the same type and related pin are told apart by
# sdf_cond, which marks the early clock-to-output delay, and then by order.
def view_arcs(path, position, load):
    library = parse_liberty(path)
    if library.attributes.get("time_unit") != "1ps" or library.attributes.get("capacitive_load_unit") != ["1", "fF"]:
        raise ValueError(f"{path}: units other than 1 ps and 1 fF")
    templates = templates_of(library)
    pins = view_pins(library)
    arcs = {}
    for port, pin in pins.items():
        seen = {}
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin", "-")
            side = "early" if "sdf_cond" in timing.attributes else "late"
            base = (kind, related, side)
            seen[base] = seen.get(base, 0) + 1
            for table in timing.groups:
                if table.kind not in TABLES:
                    continue
                values = numbers(table.attributes.get("values", []))
                used = [axis for axis in (axis_values(table, templates, number) for number in (1, 2)) if axis[0]]
                points = []
                where = []
                for variable, axis in used:
                    if variable == "total_output_net_capacitance":
                        lower, upper, weight = interpolate(axis, load)
                        points.append([(lower, 1 - weight), (upper, weight)])
                        where.append((variable, load))
                    elif position < len(axis):
                        points.append([(position, 1.0)])
                        where.append((variable, axis[position]))
                    else:
                        raise ValueError(f"{path}: {port} {kind} {table.kind} has no index {position}")
                width = len(used[1][1]) if len(used) == 2 else 1
                if len(values) != max(1, len(used[0][1]) * width if used else 1):
                    raise ValueError(f"{path}: {port} {kind} {table.kind} has {len(values)} values")
                value = 0.0
                rows = points[0] if points else [(0, 1.0)]
                columns = points[1] if len(points) == 2 else [(0, 1.0)]
                for row, row_weight in rows:
                    for column, column_weight in columns:
                        value += row_weight * column_weight * values[row * width + column]
                key = (port, kind, related, side, seen[base], table.kind)
                arcs[key] = (value, tuple(where))
    return arcs, set(pins)


def spread(moves):
    if not moves:
        return "-\t-\t-"
    ordered = sorted(moves)
    return f"{ordered[0]:+.1f}\t{statistics.median(ordered):+.1f}\t{ordered[-1]:+.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", type=Path, required=True, help="hand-off folder of the top, earlier build")
    parser.add_argument("--new", type=Path, required=True, help="hand-off folder of the top, later build")
    parser.add_argument("--base-name", required=True)
    parser.add_argument("--new-name", required=True)
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--limit", type=float, default=5.0, help="move to list, in ps")
    parser.add_argument("--index", type=int, default=0, help="position on the transition axes, from 0")
    parser.add_argument("--load", type=float, default=10.0, help="output load, in fF")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    problems = []
    moved = []
    compared = 0
    groups = {}
    views = []
    for corner in args.corners:
        for mode, name in (("func", f"nile_idm_{corner}.lib"), ("shift", f"nile_idm_shift_{corner}.lib")):
            base_view = args.base / name
            new_view = args.new / name
            present = [view.exists() for view in (base_view, new_view)]
            if not any(present) and mode == "shift":
                print(f"port_arcs: no shift view at {corner} in either build")
                continue
            if not all(present):
                for view, there in zip((base_view, new_view), present):
                    if not there:
                        problems.append(f"{name}: missing from {view.parent}")
                continue
            views.append(name)
            print(f"port_arcs: {name}")
            try:
                base_arcs, base_ports = view_arcs(base_view, args.index, args.load)
                new_arcs, new_ports = view_arcs(new_view, args.index, args.load)
            except (OSError, ValueError, KeyError, IndexError) as error:
                problems.append(f"{name}: cannot read ({error})")
                continue
            for port in sorted(base_ports - new_ports):
                problems.append(f"{name}: port {port} only in {args.base_name}")
            for port in sorted(new_ports - base_ports):
                problems.append(f"{name}: port {port} only in {args.new_name}")
            for key in sorted(set(base_arcs) - set(new_arcs)):
                problems.append(f"{name}: arc {' '.join(map(str, key))} only in {args.base_name}")
            for key in sorted(set(new_arcs) - set(base_arcs)):
                problems.append(f"{name}: arc {' '.join(map(str, key))} only in {args.new_name}")
            if not base_arcs:
                problems.append(f"{name}: no arc in {args.base_name}")

            # Compare the arcs that both builds have
            for key in sorted(set(base_arcs) & set(new_arcs)):
                (before, base_where), (after, new_where) = base_arcs[key], new_arcs[key]
                if base_where != new_where:
                    problems.append(f"{name}: arc {' '.join(map(str, key))} indexed at {base_where} "
                                    f"against {new_where}")
                    continue
                compared += 1
                group = groups.setdefault(port_group(key[0]), {"arcs": 0, "moved": []})
                group["arcs"] += 1
                if abs(after - before) > args.limit:
                    group["moved"].append(after - before)
                    moved.append((name, *key, before, after, after - before))

    # Write the list of moved arcs and the count by port group
    args.out.mkdir(parents=True, exist_ok=True)
    header = f"# generated by scripts/port_arcs.py from {args.base} and {args.new}"
    position = f"index {args.index} of every transition axis and {args.load:g} fF of load"
    with open(args.out / "moved.tsv", "w") as stream:
        print(header, file=stream)
        print(f"# value of each table at {position}, moves over {args.limit:g} ps", file=stream)
        print("view\tport\ttiming_type\trelated_pin\tside\tcopy\ttable"
              f"\t{args.base_name}_ps\t{args.new_name}_ps\tdifference_ps", file=stream)
        for entry in moved:
            print("\t".join(map(str, entry[:7])) + f"\t{entry[7]:.2f}\t{entry[8]:.2f}\t{entry[9]:+.2f}", file=stream)
    with open(args.out / "groups.tsv", "w") as stream:
        print(header, file=stream)
        print("port_group\tarcs\tmoved\tleast_ps\tmedian_ps\tmost_ps", file=stream)
        for group, entry in sorted(groups.items()):
            print(f"{group}\t{entry['arcs']}\t{len(entry['moved'])}\t{spread(entry['moved'])}", file=stream)
    with open(args.out / "problems.txt", "w") as stream:
        for problem in problems:
            print(problem, file=stream)

    # Report the verdict
    print(f"port_arcs: {compared} arcs compared in {len(views)} views at {position}, "
          f"{len(moved)} moved by more than {args.limit:g} ps")
    for group, entry in sorted(groups.items()):
        if entry["moved"]:
            least, median, most = spread(entry["moved"]).split("\t")
            print(f"port_arcs: {group}: {len(entry['moved'])} of {entry['arcs']} arcs moved, "
                  f"{least} to {most} ps, median {median} ps")
    for problem in problems[:30]:
        print(f"port_arcs: FAIL {problem}")
    if len(problems) > 30:
        print(f"port_arcs: FAIL and {len(problems) - 30} more in {args.out / 'problems.txt'}")
    if problems or not compared:
        print(f"port_arcs: FAIL {len(problems)} problems, {compared} arcs compared, list in {args.out}")
        return 1
    print(f"port_arcs: PASS, list in {args.out / 'moved.tsv'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
