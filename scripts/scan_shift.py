#!/usr/bin/env python3
"""Scan shift simulation through every chain"""

import argparse
import json
import random
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_")
PASS_CELL = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_")
INVERT_CELL = re.compile(r"^INV\w*_ASAP7_75t_")
KIT_FLAVOR = re.compile(r"_ASAP7_75t_(\w+)$")
TIE_CELL = re.compile(r"^TIE(LO|HI)x\d+_ASAP7_75t_")
SPARE = re.compile(r"^spare_")
EXTRA_CYCLES = 64


def plain(name):
    """Drop the escape of a Verilog identifier."""
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    """Return {module: {"ports": [(direction, width, name)], "cells": [(master, name, {pin: [nets]})]}}."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, _, body = match.groups()
        ports = []
        cells = []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
            if declaration:
                direction, msb, lsb, names = declaration.groups()
                width = abs(int(msb) - int(lsb)) + 1 if msb is not None else 0
                ports += [(direction, width, plain(each)) for each in names.split(",")]
                continue
            if re.match(r"^(wire|reg|assign|supply0|supply1)\b", statement):
                if statement.startswith("assign"):
                    raise ValueError(f"{path}: assign statements are not handled: {statement[:80]}")
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                raise ValueError(f"{path}: cannot read {statement[:80]}")
            master, cell, body = instance.groups()
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:[^()]|\\\S+\s)*?)\s*\)", body, re.S):
                expression = expression.strip()
                if expression.startswith("{"):
                    # Split a bus into its bits, the first net being the highest
                    nets = [plain(each) for each in re.split(r",\s*", expression.strip("{} \n"))]
                    for bit, net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = [net]
                elif expression:
                    pins[pin] = [plain(expression)]
            cells.append((master, plain(cell), pins))
        modules[name] = {"ports": ports, "cells": cells}
    return modules


def cell_outputs(models):
    """Read the output pins of every cell model."""
    outputs = {}
    for path in models:
        text = Path(path).read_text()
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(?:#\(.*?\))?\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            name, header, body = match.groups()
            found = set(re.findall(r"\boutput\s+(?:logic\s+|wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", header + ";" + body))
            outputs[name] = found
    return outputs


def flavor_models(out, kit_models, masters):
    """Copy the kit's models under the name of every other flavor that the netlists use."""
    flavors = sorted({match.group(1) for match in map(KIT_FLAVOR.search, masters) if match} - {"R"})
    copies = []
    for flavor in flavors:
        for path in kit_models:
            copy = out / f"{path.stem}_{flavor}{path.suffix}"
            copy.write_text(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", path.read_text()))
            copies.append(copy)
    return flavors, copies


def gather_models(out, kit_models, project_models, modules):
    """Return the model files for the netlists, their output pins, the models set aside and the missing cells."""
    masters = {master for module in modules.values() for master, _, _ in module["cells"]}

    # Copy the RVT models for the other flavors
    # The kit ships RVT models alone. Every flavor of a cell has the same
    # function, so the copies differ in their names only.
    flavors, copies = flavor_models(out, kit_models, masters)
    kit_cells = set(cell_outputs(kit_models + copies))

    # Prefer the kit's model where the project has one of the same cell
    models = [path for path in project_models if not set(cell_outputs([path])) & kit_cells]
    aside = [path for path in project_models if path not in models]

    files = kit_models + copies + models
    outputs = cell_outputs(files)
    missing = sorted(masters - set(outputs) - set(modules))
    return files, outputs, flavors, aside, missing


class Level:
    """Trace the scan chains of one module."""

    def __init__(self, module, outputs):
        self.module = module
        self.loads = {}
        self.drivers = {}
        for master, cell, pins in module["cells"]:
            for pin, nets in pins.items():
                for net in nets:
                    if pin.split("[")[0] in outputs.get(master, ()):
                        self.drivers[net] = (master, cell, pin)
                    else:
                        self.loads.setdefault(net, []).append((master, cell, pin))
        self.by_name = {cell: (master, pins) for master, cell, pins in module["cells"]}
        self.port_bits = {bit for _, _, name in module["ports"] for bit in bit_names(module["ports"], name)}

    def spare_flops(self):
        """Return the spare flops, and a fault for each one that a chain reaches."""
        spares = []
        faults = []
        for master, cell, pins in self.module["cells"]:
            if not (SCAN_FLOP.match(master) and SPARE.match(cell)):
                continue
            spares.append(cell)
            scan_input = pins.get("SI", ["nothing"])[0]
            driver = self.drivers.get(scan_input)
            if not driver or not TIE_CELL.match(driver[0]):
                source = f"{driver[1]}/{driver[2]} ({driver[0]})" if driver else scan_input
                faults.append(f"spare flop {cell} is on a chain: its SI comes from {source}, not a tie cell")
            output = pins.get("QN", [None])[0]
            loads = [f"{load}/{pin}" for _, load, pin in self.loads.get(output, [])]
            if output in self.port_bits:
                loads.append(f"port {output}")
            if loads:
                faults.append(f"spare flop {cell} is on a chain: its QN drives {', '.join(loads[:4])}")
        return spares, faults

    def next_stop(self, net, blocks):
        """Follow buffers and inverters from a net to the next scan input or scan output."""
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]|scan_out", net):
                stops.append(("out", net, inverted))
            for master, cell, pin in self.loads.get(net, []):
                if SCAN_FLOP.match(master) and pin == "SI" and not SPARE.match(cell):
                    stops.append(("flop", cell, inverted))
                elif master in blocks and pin.startswith("scan_in"):
                    stops.append(("block", (cell, master, pin, net), inverted))
                elif PASS_CELL.match(master) or INVERT_CELL.match(master):
                    for output in self.by_name[cell][1].get("Y", []):
                        pending.append((output, inverted ^ bool(INVERT_CELL.match(master))))
        return stops

    def trace(self, port, blocks, block_chains):
        """Return (flops, inversions) from a scan input port to its scan output."""
        flops = 0
        inversions = 0
        net = port
        for _ in range(100000):
            stops = self.next_stop(net, blocks)
            if len(stops) != 1:
                raise ValueError(f"chain from {port}: {len(stops)} next stops after net {net}: {stops[:4]}")
            kind, where, inverted = stops[0]
            inversions += inverted
            if kind == "out":
                return flops, inversions % 2, where
            if kind == "flop":
                flops += 1
                inversions += 1
                net = self.by_name[where][1]["QN"][0]
            else:
                cell, master, pin, _ = where
                inner_flops, inner_inversions, inner_out = block_chains[master][pin]
                flops += inner_flops
                inversions += inner_inversions
                net = self.by_name[cell][1][inner_out][0]
        raise ValueError(f"chain from {port} does not end")


def bit_names(ports, name):
    for direction, width, port in ports:
        if port == name:
            return [name] if width == 0 else [f"{name}[{index}]" for index in range(width)]
    return []


def write_bench(path, top, ports, chains, clocks, seed):
    """Write a testbench that shifts a pattern through every chain and compares its end."""
    longest = max(length for length, _, _, _ in chains.values())
    cycles = longest + EXTRA_CYCLES
    lines = ["// Scan shift testbench, written by scripts/scan_shift.py", "", "module scan_tb;", "",
             "  logic clock = 0;"]
    for direction, width, name in ports:
        bus = f"[{width - 1}:0] " if width else ""
        lines.append(f"  logic {bus}{name};")
    lines += ["", f"  {top} dut (.*);", "", "  always #2.5 clock = ~clock;", ""]
    for name in clocks:
        lines.append(f"  assign {name} = clock;")
    lines += ["", "  int errors = 0;", "  int checked = 0;", ""]

    # Fix every input but the clocks and the scan inputs
    lines.append("  initial begin")
    for direction, width, name in ports:
        if direction != "input" or name in clocks or name == "scan_in":
            continue
        value = "'1" if name in ("scan_en", "test_mode") or name.endswith("_n") or name.endswith("presetn") else "'0"
        lines.append(f"    {name} = {value};")
    lines.append("    scan_in = '0;")
    lines.append("  end")
    lines.append("")

    # Store the patterns
    generator = random.Random(seed)
    for port, (length, inversion, out, index) in sorted(chains.items(), key=lambda item: item[1][3]):
        bits = "".join(str(generator.getrandbits(1)) for _ in range(cycles))
        lines.append(f"  localparam bit [{cycles - 1}:0] pattern_{index} = {cycles}'b{bits[::-1]};")
    lines.append("")

    # Drive each chain at the falling edge and compare its end before the next
    lines += [f"  initial begin", f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
              "      @(negedge clock);"]
    for port, (length, inversion, out, index) in sorted(chains.items(), key=lambda item: item[1][3]):
        lines += [f"      if (cycle >= {length}) begin",
                  f"        checked++;",
                  f"        if ({out} !== (pattern_{index}[cycle - {length}] ^ 1'b{inversion})) begin",
                  f"          errors++;",
                  f"          if (errors < 20) $display(\"SCAN MISMATCH {port} to {out} cycle %0d\", cycle);",
                  f"        end",
                  f"      end",
                  f"      {port} = pattern_{index}[cycle];"]
    lines += ["    end",
              "    if (errors == 0 && checked > 0) $display(\"SCAN PASS %0d compares\", checked);",
              "    else $display(\"SCAN FAIL %0d of %0d compares\", errors, checked);",
              "    $finish;", "  end", "", "endmodule"]
    Path(path).write_text("\n".join(lines) + "\n")
    return cycles


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", type=Path, action="append", required=True, help="final netlist, once a level")
    parser.add_argument("--model", type=Path, action="append", default=[], help="project models of macros and cells")
    parser.add_argument("--cell-model", type=Path, action="append", required=True, help="kit cell models, RVT")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--max-flops", type=int, default=400)
    parser.add_argument("--simulator", required=True, help="command that compiles and runs, given --top and -f")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)
    failures = []

    print(f"scan_shift: reading {len(args.netlist)} netlists")
    modules = {}
    for netlist in args.netlist:
        modules.update(read_netlist(netlist))
    if args.top not in modules:
        print(f"scan_shift: FAIL no module {args.top}")
        return 1

    # Take the kit's cell models, with a copy for each other flavor
    files, outputs, flavors, aside, missing = gather_models(args.out, args.cell_model, args.model, modules)
    print(f"scan_shift: {len(args.cell_model)} kit model files, copied for flavors {' '.join(flavors) or 'none'}")
    for path in aside:
        print(f"scan_shift: the kit models the cell of {path}, which is left out")
    failures += [f"no model for {master}" for master in missing]
    for name, module in modules.items():
        outputs[name] = {port for direction, width, port in module["ports"] if direction == "output"}

    # Trace every chain, partitions first
    blocks = {name for name in modules if name != args.top}
    block_chains = {}
    chains = {}
    spares = {}
    for name in sorted(blocks) + [args.top]:
        level = Level(modules[name], outputs)

        # Keep the spare flops off the chains
        spare_cells, faults = level.spare_flops()
        spares[name] = len(spare_cells)
        failures += [f"{name}: {fault}" for fault in faults]
        if spare_cells:
            print(f"scan_shift: {name} has {len(spare_cells)} spare flops")

        found = {}
        for index, port in enumerate(bit_names(modules[name]["ports"], "scan_in")):
            try:
                flops, inversion, out = level.trace(port, blocks, block_chains)
            except ValueError as error:
                failures.append(f"{name}: {error}")
                continue
            found[port] = (flops, inversion, out, index)
            print(f"scan_shift: {name} {port} to {out}: {flops} flops{', inverting' if inversion else ''}")
            if flops > args.max_flops:
                failures.append(f"{name} {port} holds {flops} flops, over {args.max_flops}")
            if flops == 0:
                failures.append(f"{name} {port} holds no flop")
        if not found:
            failures.append(f"{name} has no scan chain")
        block_chains[name] = {port: (flops, inversion, out) for port, (flops, inversion, out, _) in found.items()}
        if name == args.top:
            chains = found
        else:
            print(f"scan_shift: {name} has {len(found)} chains")

    # Count the scan flops of every partition copy, spares apart
    def scan_flops(name):
        return sum(1 for master, cell, _ in modules[name]["cells"] if SCAN_FLOP.match(master) and not SPARE.match(cell))

    flop_count = scan_flops(args.top)
    spare_count = spares[args.top]
    for name in blocks:
        copies = sum(1 for master, _, _ in modules[args.top]["cells"] if master == name)
        flop_count += copies * scan_flops(name)
        spare_count += copies * spares[name]
    print(f"scan_shift: {spare_count} spare flops left out of the chains and the count, since spares keep SI on a tie "
          "and QN open")
    in_chains = sum(flops for flops, _, _, _ in chains.values())
    print(f"scan_shift: {len(chains)} chains hold {in_chains} of {flop_count} scan flops")
    if in_chains != flop_count:
        failures.append(f"the chains hold {in_chains} of {flop_count} scan flops")

    # Run the shift simulation
    result = "not run"
    if chains and not failures:
        bench = args.out / "scan_tb.sv"
        cycles = write_bench(bench, args.top, modules[args.top]["ports"], chains, args.clock, args.seed)
        file_list = args.out / "files.f"
        file_list.write_text("\n".join(str(path.resolve()) for path in files + args.netlist + [bench]) + "\n")
        print(f"scan_shift: simulating {cycles} shift cycles")
        started = time.time()
        run_log = args.out / "run.log"
        with open(run_log, "w") as stream:
            ran = subprocess.run(shlex.split(args.simulator) + ["--top", "scan_tb", "-f", str(file_list)],
                                 stdout=stream, stderr=subprocess.STDOUT, timeout=3600)
        print(f"scan_shift: simulation took {time.time() - started:.0f} s")
        if ran.returncode != 0:
            failures.append(f"the simulator exited with {ran.returncode}, see {run_log}")
        else:
            text = run_log.read_text()
            for line in text.splitlines():
                if line.startswith("SCAN"):
                    print(f"scan_shift: {line}")
            result = next((line for line in text.splitlines() if line.startswith("SCAN PASS") or line.startswith("SCAN FAIL")), "no result")
            if not result.startswith("SCAN PASS"):
                failures.append(f"the shift simulation gave: {result}")

    # Write the report
    verdict = "FAIL" if failures else "PASS"
    lengths = [flops for flops, _, _, _ in chains.values()]
    lines = [f"Scan shift, {args.top}", "=" * (len(args.top) + 12), "",
             "Netlists: " + ", ".join(str(path) for path in args.netlist), "",
             f"Every chain was traced from its scan input to its scan output, and a random pattern was",
             f"shifted through with scan_en and test_mode high. {len(chains)} chains hold {in_chains} of {flop_count}",
             f"scan flops, {min(lengths, default=0)} to {max(lengths, default=0)} a chain (limit {args.max_flops}).",
             f"{spare_count} spare flops were left out, as spares keep SI on a tie and QN open.",
             f"Simulation: {result}.", "", f"Result: {verdict}", ""]
    lines += [f"- {failure}" for failure in failures]
    lines += ["", "=============  =====  ========", "chain          flops  inverts", "=============  =====  ========"]
    for port, (flops, inversion, out, index) in sorted(chains.items(), key=lambda item: item[1][3]):
        lines.append(f"{port:<13}  {flops:<5}  {'yes' if inversion else 'no'}")
    lines += ["=============  =====  ========", ""]
    (args.out / "report.rst").write_text("\n".join(lines) + "\n")
    (args.out / "chains.json").write_text(json.dumps({port: list(value) for port, value in chains.items()}, indent=1) + "\n")

    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    print(f"scan_shift: {verdict}, report in {args.out / 'report.rst'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
