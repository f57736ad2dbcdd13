#!/usr/bin/env python3
"""Idle power of the routed block, from a gate-level window"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import gather_models, read_netlist  # noqa: E402

BANK = "fakeregfile_128x64"
BANK_CLOCKS = ("wclk", "rclk")
BRANCH_GATE = "u_linebuf.u_branch_gate.u_icg"
SECTIONS = ("top", "flat")
KINDS = ("internal", "switching", "leakage", "total")


def log(message):
    print(f"idle_power: {message}", flush=True)


def simulate(args, failures):
    """Run the idle testbench on the netlists, and return the VCD."""
    log(f"reading {len(args.netlist)} netlists")
    modules = {}
    for netlist in args.netlist:
        modules.update(read_netlist(netlist))
    if args.top not in modules:
        failures.append(f"no module {args.top} in the netlists")
        return None, modules

    # Take the kit's cell models, with a copy for each other flavor
    files, _, flavors, aside, missing = gather_models(args.out, args.cell_model, args.model, modules)
    log(f"{len(args.cell_model)} kit model files, copied for flavors {' '.join(flavors) or 'none'}")
    for path in aside:
        log(f"the kit models the cell of {path}, which is left out")
    failures += [f"no model for {master}" for master in missing]
    if failures:
        return None, modules

    # Run the window
    file_list = args.out / "files.f"
    file_list.write_text("\n".join(str(path.resolve()) for path in files + args.netlist + [args.bench]) + "\n")
    vcd = args.out / "idle.vcd"
    vcd.unlink(missing_ok=True)
    log(f"running {args.settle} settle and {args.window} window cycles")
    started = time.time()
    run_log = args.out / "run.log"
    with open(run_log, "w") as stream:
        ran = subprocess.run(shlex.split(args.simulator) + ["--top", "idle_tb", "-f", str(file_list),
                             f"+settle={args.settle}", f"+window={args.window}", f"+vcd={vcd.resolve()}"],
                             stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    log(f"run took {time.time() - started:.0f} s")
    text = run_log.read_text()
    for line in text.splitlines():
        if line.startswith("IDLE"):
            log(line)
    if ran.returncode != 0 or "IDLE DONE" not in text or "IDLE FAIL" in text:
        failures.append(f"the idle run did not finish, see {run_log}")
        return None, modules
    if not vcd.exists() or vcd.stat().st_size == 0:
        failures.append("the idle run wrote no VCD")
        return None, modules
    log(f"VCD {vcd}, {vcd.stat().st_size / 1e6:.0f} MB")
    return vcd, modules


def clock_pins(modules, top):
    """Return the instance and pin of every bank clock, and the branch gate's instance if it exists."""
    banks = []
    branch = None
    for master, cell, pins in modules[top]["cells"]:
        if master == BANK:
            for pin in BANK_CLOCKS:
                if pin not in pins:
                    raise ValueError(f"bank {cell} has no {pin} net")
                banks.append((cell, pin))
        if cell == BRANCH_GATE:
            branch = (cell, "GCLK")
    return sorted(banks), branch


def read_vcd_signals(vcd, wanted):
    """Return the codes of the wanted (scope, signal) pairs and their changes in time order."""
    codes = {}
    path = []
    changes = []
    with open(vcd) as stream:
        for line in stream:
            if line.startswith("$enddefinitions"):
                break
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                path.append(words[2])
            elif words[0] == "$upscope":
                path.pop()
            elif words[0] == "$var" and int(words[2]) == 1:
                key = (".".join(path), words[4])
                if key in wanted:
                    codes[key] = words[3]
        watched = set(codes.values())
        now = 0
        for line in stream:
            head = line[:1]
            if head == "#":
                now = int(line[1:])
            elif head in ("0", "1", "x", "z", "X", "Z") and len(line) > 1:
                code = line[1:].strip()
                if code in watched:
                    changes.append((now, code, head))
    return codes, changes


def count_toggles(vcd, scope, clock, banks, branch):
    """Count the edges of each bank clock pin and of the branch gate, and find bank edges without a branch edge."""
    wanted = {(scope, clock): "clock"}
    for cell, pin in banks:
        wanted[(f"{scope}.{cell}", pin)] = f"{cell}/{pin}"
    if branch:
        wanted[(f"{scope}.{branch[0]}", branch[1])] = "branch"
    codes, changes = read_vcd_signals(vcd, wanted)
    missing = sorted(label for key, label in wanted.items() if key not in codes)
    if missing:
        raise ValueError(f"the VCD holds no signal for {len(missing)} pins: {missing[:4]}")
    labels = {}
    for key, code in codes.items():
        labels.setdefault(code, []).append(wanted[key])
    values = {}
    rises = {code: 0 for code in labels}
    toggles = {code: 0 for code in labels}
    cycle = 0
    clock_code = codes[(scope, clock)]
    toggle_cycles = {code: set() for code in labels}

    # Count a clock edge first among the changes of its instant
    changes.sort(key=lambda change: (change[0], change[1] != clock_code))
    for now, code, value in changes:
        old = values.get(code)
        values[code] = value
        if old is None or old == value:
            continue
        if value == "1" and old == "0":
            rises[code] += 1
            if code == clock_code:
                cycle += 1
        toggles[code] += 1
        toggle_cycles[code].add(cycle)
    unknown = sorted(label for key, label in wanted.items() if values.get(codes[key]) not in ("0", "1"))
    if unknown:
        raise ValueError(f"{len(unknown)} clock pins end the window unknown: {unknown[:4]}")
    counts = {}
    for key, label in wanted.items():
        code = codes[key]
        if label not in ("clock", "branch"):
            counts[label] = (toggles[code], rises[code])
    branch_count = None
    unmatched = {}
    if branch:
        branch_code = codes[(f"{scope}.{branch[0]}", branch[1])]
        branch_count = (toggles[branch_code], rises[branch_code])
        for key, label in wanted.items():
            if label in ("clock", "branch"):
                continue
            lonely = toggle_cycles[codes[key]] - toggle_cycles[branch_code]
            if lonely:
                unmatched[label] = sorted(lonely)
    return cycle, counts, branch_count, unmatched


def run_power(args, section, vcd, failures):
    """Run the layout tool's power report of one section, and read its JSON summary."""
    out = args.out / section
    out.mkdir(parents=True, exist_ok=True)
    environment = dict(os.environ, IDLE_SECTION=section, IDLE_TOP=args.top, IDLE_OUT=str(out),
                       IDLE_VCD=str(vcd.resolve()), IDLE_SCOPE=args.vcd_scope.replace(".", "/"),
                       IDLE_LIBERTY=" ".join(str(path) for path in args.power_liberty),
                       IDLE_TOP_NETLIST=str(args.netlist[-1]), IDLE_TOP_SPEF=str(args.top_spef),
                       IDLE_PARTITION_NETLIST=str(args.netlist[0]), IDLE_PARTITION_SPEF=str(args.partition_spef),
                       IDLE_PARTITION_LIBERTY=str(args.partition_liberty), IDLE_PARTITIONS=" ".join(args.partition),
                       IDLE_CLOCK_PERIOD=str(args.period), IDLE_THREADS=str(args.threads))
    log(f"power of section {section}")
    started = time.time()
    with open(out / "power.log", "w") as stream:
        done = subprocess.run(shlex.split(args.power_tool) + [str(Path(__file__).with_name("idle_power.tcl"))],
                              stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout)
    log(f"section {section} took {time.time() - started:.0f} s")
    text = (out / "power.log").read_text()
    if done.returncode != 0 or "idle_power: section done" not in text:
        failures.append(f"the power report of section {section} failed, see {out / 'power.log'}")
        return None
    try:
        return summarize(section, out, args.partition)
    except (OSError, ValueError, KeyError) as error:
        failures.append(f"the power report of section {section} can't be read: {error}")
        return None


def summarize(section, out, partitions):
    """Read the groups, the partition copies and the activity sources of one section."""
    report = json.loads((out / "groups.json").read_text())
    groups = {name.lower(): {key: float(report[name][key]) for key in KINDS}
              for name in ("Sequential", "Combinational", "Clock", "Macro", "Pad")}
    total = {key: float(report["Total"][key]) for key in KINDS}
    note = "Every leaf cell of the flat netlist, the four partition copies included."
    if section == "top":
        copies = json.loads((out / "partitions.json").read_text())
        found = sorted(entry["name"] for entry in copies)
        if found != sorted(partitions):
            raise ValueError(f"the partition report names {found}")
        removed = {key: sum(float(entry[key]) for entry in copies) for key in KINDS}
        for key in removed:
            groups["macro"][key] -= removed[key]
            total[key] -= removed[key]
        note = ("The top's netlist was linked with the partition's timing view, which carries no power, and the "
                f"power of the {len(copies)} copies ({removed['total'] * 1e3:.3f} mW, the switching of the top nets "
                "they drive) was taken off the macro group and the total.")
    sources = {}
    for line in (out / "annotation.txt").read_text().splitlines():
        match = re.match(r"^\s*([A-Za-z][\w -]*?)\s+(\d+)\s*$", line)
        if match:
            sources[match.group(1)] = int(match.group(2))
    if not sources:
        raise ValueError("no activity source count in annotation.txt")
    pins = sum(sources.values())
    from_vcd = sum(value for name, value in sources.items() if "vcd" in name.lower())
    others = ", ".join(f"{value} {name}" for name, value in sources.items() if "vcd" not in name.lower())
    annotation = {"pins": pins, "vcd": from_vcd, "default": pins - from_vcd, "sources": sources,
                  "default_note": others or "none"}

    # Add up the spare cells and their ties
    spare_cells = json.loads((out / "spares.json").read_text())
    spares = {key: sum(float(entry[key]) for entry in spare_cells) for key in KINDS}
    spares["cells"] = len(spare_cells)
    return {"groups": groups, "total": total, "spares": spares, "annotation": annotation, "note": note}


def spare_share(summary):
    """Describe the spares' share of a section's total."""
    spares = summary["spares"]
    total = summary["total"]["total"]
    percent = 100 * spares["total"] / total if total else 0
    return f"{spares['total'] * 1e6:.3f} uW of {milliwatts(total)} mW ({percent:.3f}%) in {spares['cells']} cells"


def milliwatts(value):
    return f"{value * 1e3:.3f}"


def write_report(args, result, failures):
    lines = [f"Idle power, {args.top}", "=" * (len(args.top) + 12), "",
             "Netlists: " + ", ".join(str(path) for path in args.netlist),
             f"Parasitics: {args.top_spef} (top), {args.partition_spef} (each partition copy)",
             f"Window: {args.window} cycles of clk_smp after {args.settle} settle cycles, CTRL.ENABLE set,"
             " no trigger, out_ready high, scan_en and test_mode low", ""]
    for section in SECTIONS:
        summary = result.get(section)
        if not summary:
            continue
        title = {"top": "Top cells and banks, partitions excluded", "flat": "Whole block, flat"}[section]
        lines += [title, "-" * len(title), "", summary.get("note", ""), ""]
        lines += ["=============  ========  =========  =======  ========",
                  "group          internal  switching  leakage  total mW",
                  "=============  ========  =========  =======  ========"]
        for group, values in list(summary["groups"].items()) + [("total", summary["total"])]:
            lines.append(f"{group:<13}  {milliwatts(values['internal']):>8}  {milliwatts(values['switching']):>9}"
                         f"  {milliwatts(values['leakage']):>7}  {milliwatts(values['total']):>8}")
        lines += ["=============  ========  =========  =======  ========", ""]
        owner = "the top's own spares" if section == "top" else "every spare"
        lines += [f"Spares and their ties ({owner}): {spare_share(summary)}. Every spare input, the flops'"
                  " clocks included, is tied, so the share is leakage alone.", ""]
        annotation = summary["annotation"]
        lines += [f"Activity: {annotation['vcd']} of {annotation['pins']} pins from the VCD, "
                  f"{annotation['default']} left at the default activity"
                  f" ({annotation['default_note']}).", ""]
    toggles = result.get("toggles")
    if toggles:
        lines += ["Gated clocks in the window", "--------------------------", ""]
        if toggles["branch"] is None:
            lines.append(f"There is no {BRANCH_GATE} in this netlist, so the bank clocks are only counted.")
        else:
            lines.append(f"{BRANCH_GATE} GCLK: {toggles['branch'][0]} toggles, {toggles['branch'][1]} rising edges.")
        lines += ["", "=======================================  =======  ======",
                  "bank clock pin                           toggles  rising",
                  "=======================================  =======  ======"]
        for pin, (count, rises) in toggles["banks"].items():
            lines.append(f"{pin:<39}  {count:>7}  {rises:>6}")
        lines += ["=======================================  =======  ======", ""]
    lines += [f"Result: {'FAIL' if failures else 'PASS'}", ""] + [f"- {failure}" for failure in failures]
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")

    rows = ["section\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for section in SECTIONS:
        summary = result.get(section)
        if summary:
            for group, values in list(summary["groups"].items()) + [("total", summary["total"]), ("spares", summary["spares"])]:
                rows.append("\t".join([section, group] + [f"{values[key]:.6e}" for key in KINDS]))
    (args.out / "power.tsv").write_text("# written by scripts/idle_power.py\n" + "\n".join(rows) + "\n")
    if toggles:
        rows = ["pin\ttoggles\trising"]
        if toggles["branch"] is not None:
            rows.append(f"{BRANCH_GATE}/GCLK\t{toggles['branch'][0]}\t{toggles['branch'][1]}")
        rows += [f"{pin}\t{count}\t{rises}" for pin, (count, rises) in toggles["banks"].items()]
        (args.out / "clock_toggles.tsv").write_text("# written by scripts/idle_power.py\n" + "\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="nile_idm")
    parser.add_argument("--netlist", type=Path, action="append", required=True, help="partition netlist first, then the top's")
    parser.add_argument("--model", type=Path, action="append", default=[])
    parser.add_argument("--cell-model", type=Path, action="append", required=True, help="kit cell models, RVT")
    parser.add_argument("--power-liberty", type=Path, action="append", required=True, help="typical Liberty for power")
    parser.add_argument("--partition-liberty", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path, required=True)
    parser.add_argument("--partition", action="append", required=True, help="instance of a partition copy")
    parser.add_argument("--bench", type=Path, required=True)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, given --top and -f")
    parser.add_argument("--power-tool", required=True)
    parser.add_argument("--vcd-scope", default="idle_tb.dut")
    parser.add_argument("--clock", default="clk_smp")
    parser.add_argument("--period", type=float, default=0.833)
    parser.add_argument("--settle", type=int, default=1000)
    parser.add_argument("--window", type=int, default=2000)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    parser.add_argument("--vcd", type=Path, help="take this VCD of an earlier run in place of a new simulation")
    parser.add_argument("--max-top-mw", type=float, help="fail unless the top's own idle power lies below this")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []
    result = {}

    # Check the inputs first
    for path in args.netlist + args.model + args.cell_model + args.power_liberty + \
            [args.partition_liberty, args.top_spef, args.partition_spef, args.bench]:
        if not path.exists():
            failures.append(f"missing {path}")
    if failures:
        for failure in failures:
            log(f"FAIL {failure}")
        return 1

    # Simulate the idle window
    if args.vcd:
        vcd = args.vcd
        modules = {}
        for netlist in args.netlist:
            modules.update(read_netlist(netlist))
        log(f"taking the VCD {vcd}")
    else:
        vcd, modules = simulate(args, failures)

    # Count the gated clock edges
    usable = False
    if vcd:
        try:
            banks, branch = clock_pins(modules, args.top)
            if len(banks) != 32:
                failures.append(f"found {len(banks)} bank clock pins, not 32")
            cycles, counts, branch_count, unmatched = count_toggles(vcd, args.vcd_scope, args.clock, banks, branch)
            log(f"{cycles} clk_smp cycles in the VCD")
            if cycles < args.window:
                failures.append(f"the VCD holds {cycles} clk_smp cycles, fewer than {args.window}")
            else:
                usable = True
            result["toggles"] = {"banks": counts, "branch": branch_count}
            if branch_count is None:
                log(f"no {BRANCH_GATE} in this netlist, bank clocks counted only")
            else:
                log(f"{BRANCH_GATE} GCLK toggles {branch_count[0]}")
            for pin, (count, rises) in counts.items():
                log(f"{pin} toggles {count}")
            for pin, lonely in unmatched.items():
                failures.append(f"{pin} toggles in {len(lonely)} cycles in which the branch gate does not, first cycle {lonely[0]}")
        except (OSError, ValueError) as error:
            failures.append(f"clock toggles: {error}")

    # Report power of each section, on a VCD that holds the window
    if vcd and not usable:
        log("the power is not reported, since the VCD does not hold the window")
    if usable:
        for section in SECTIONS:
            summary = run_power(args, section, vcd, failures)
            if summary:
                result[section] = summary
                log(f"{section}: {milliwatts(summary['total']['total'])} mW, activity from the VCD on "
                    f"{summary['annotation']['vcd']} of {summary['annotation']['pins']} pins")
                log(f"{section}: spares and their ties take {spare_share(summary)}")

    # Hold the top's own idle power below the limit
    if args.max_top_mw is not None:
        section = SECTIONS[0]
        if section not in result:
            failures.append(f"no {section} power to hold to the limit of {args.max_top_mw} mW")
        else:
            top_mw = result[section]["total"]["total"] * 1e3
            if top_mw >= args.max_top_mw:
                failures.append(f"{section}: {top_mw:.3f} mW, not below the limit of {args.max_top_mw} mW")
            else:
                log(f"{section}: {top_mw:.3f} mW, below the limit of {args.max_top_mw} mW")

    write_report(args, result, failures)
    (args.out / "result.json").write_text(json.dumps(result, indent=1) + "\n")
    for failure in failures:
        log(f"FAIL {failure}")
    log(f"{'FAIL' if failures else 'PASS'}, report in {args.out / 'report.rst'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
