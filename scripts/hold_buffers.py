#!/usr/bin/env python3
"""Hold buffers of a routed top by endpoint kind"""

import argparse
import gzip
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_shift import cell_outputs, read_netlist  # noqa: E402

HOLD_NAME = re.compile(r"^(?:hold|eco_hold_)(\d+)$")
BUFFER = re.compile(r"^(BUF|HB\d)\w*_ASAP7_75t_")
KINDS = ("bank", "partition", "scan", "flop", "output")
KIND_TITLES = {"bank": "line-buffer SRAM pin", "partition": "partition input pin", "scan": "scan input (SI)",
               "flop": "flop D or other data pin, clock-gate enable", "output": "output port"}
BANK_GROUPS = {"write": ("wen_in", "waddr_in", "wdata_in", "wmask_in"), "read": ("ren_in", "raddr_in")}


def log(message):
    print(f"hold_buffers: {message}", flush=True)


def read_liberty(path):
    """Return {cell: (outputs, clock pins, sequential)} from one Liberty file."""
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as stream:
        text = stream.read()
    cells = {}
    starts = [match for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        outputs = set()
        clocks = set()
        for pin in re.finditer(r"\b(?:pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{(.*?)(?=\b(?:pin|bus|pg_pin)\s*\(|\Z)", body, re.S):
            name = pin.group(1).split("[")[0]
            if re.search(r"\bdirection\s*:\s*\"?output", pin.group(2)):
                outputs.add(name)
            if re.search(r"\bclock\s*:\s*\"?true", pin.group(2)):
                clocks.add(name)
        sequential = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body))
        cells[match.group(1)] = (outputs, clocks, sequential)
    if not cells:
        raise ValueError(f"{path}: no cell was read")
    return cells


class Top:
    """Fanout graph of the top module."""

    def __init__(self, modules, top, library, bank):
        self.module = modules[top]
        self.library = library
        self.bank = bank
        self.blocks = {name: {port for direction, _, port in module["ports"] if direction == "input"}
                       for name, module in modules.items() if name != top}
        self.output_ports = set()
        for direction, width, name in self.module["ports"]:
            if direction == "output":
                self.output_ports |= {name} if width == 0 else {f"{name}[{bit}]" for bit in range(width)}
        self.by_name = {}
        self.loads = {}
        self.unknown = set()
        for master, cell, pins in self.module["cells"]:
            self.by_name[cell] = (master, pins)
            outputs = self.outputs(master)
            if outputs is None:
                self.unknown.add(master)
                continue
            for pin, nets in pins.items():
                if pin.split("[")[0] not in outputs:
                    for net in nets:
                        self.loads.setdefault(net, []).append((master, cell, pin))

    def outputs(self, master):
        if master in self.library:
            return self.library[master][0]
        if master in self.blocks:
            return set()
        if master == self.bank[0]:
            return self.bank[1]
        return None

    def endpoint(self, master, cell, pin):
        """Return (kind, detail) of a load pin, or None for a combinational cell to pass through."""
        base = pin.split("[")[0]
        if master == self.bank[0]:
            for group, names in BANK_GROUPS.items():
                if base in names:
                    return "bank", group
            return "unclassified", f"{cell}/{pin} of a bank"
        if master in self.blocks:
            return "partition", base
        outputs, clocks, sequential = self.library[master]
        if not sequential:
            return None
        if base in clocks:
            return "unclassified", f"clock pin {cell}/{pin}"
        if base == "SI":
            return "scan", base
        return "flop", cell.lstrip("\\").split(".")[0]

    def reach(self, net):
        """Return the endpoint kinds, bank groups and problems reached from a net."""
        kinds = set()
        groups = set()
        units = set()
        problems = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            loads = self.loads.get(net, [])
            if net in self.output_ports:
                kinds.add("output")
            elif not loads:
                problems.append(f"net {net} ends with no load")
            for master, cell, pin in loads:
                found = self.endpoint(master, cell, pin)
                if found is None:
                    outputs = self.library[master][0]
                    for output, nets in self.by_name[cell][1].items():
                        if output.split("[")[0] in outputs:
                            pending.extend(nets)
                    continue
                kind, detail = found
                if kind == "unclassified":
                    problems.append(detail)
                    continue
                kinds.add(kind)
                if kind == "bank":
                    groups.add(detail)
                if kind == "flop":
                    units.add(detail)
        return kinds, groups, units, problems


def count(netlists, top, liberty_files, models, bank_name):
    """Classify every hold buffer of the top, and return the table and the problems."""
    library = {}
    for path in liberty_files:
        library.update(read_liberty(path))
    bank_outputs = cell_outputs(models).get(bank_name)
    if bank_outputs is None:
        raise ValueError(f"no model of {bank_name}")
    modules = {}
    for path in netlists:
        modules.update(read_netlist(path))
    if top not in modules:
        raise ValueError(f"no module {top}")
    graph = Top(modules, top, library, (bank_name, bank_outputs))
    problems = [f"unknown cell {master}" for master in sorted(graph.unknown)]

    # Find the hold buffers and their chains
    holds = {}
    for master, cell, pins in graph.module["cells"]:
        if HOLD_NAME.match(cell):
            if not BUFFER.match(master):
                problems.append(f"{cell} is a {master}, not a buffer")
                continue
            if "A" not in pins or "Y" not in pins:
                problems.append(f"{cell} has no A or Y net")
                continue
            holds[cell] = (master, pins["A"][0], pins["Y"][0])
    driven_by_hold = {output: cell for cell, (_, _, output) in holds.items()}
    heads = [cell for cell, (_, source, _) in holds.items() if source not in driven_by_hold]
    chain_of = {}
    for head in heads:
        pending = [head]
        while pending:
            cell = pending.pop()
            if cell in chain_of:
                continue
            chain_of[cell] = head
            for master, load, pin in graph.loads.get(holds[cell][2], []):
                if load in holds:
                    pending.append(load)
    for cell in holds:
        if cell not in chain_of:
            problems.append(f"{cell} belongs to no chain (a loop of hold buffers)")

    # Classify each buffer by the first kind it reaches in the order of KINDS
    rows = {}
    for cell, (master, _, output) in sorted(holds.items()):
        kinds, groups, units, found = graph.reach(output)
        kind = next((each for each in KINDS if each in kinds), None)
        if found:
            problems += [f"{cell}: {problem}" for problem in found[:3]]
        if kind is None:
            problems.append(f"{cell} reaches no endpoint")
            kind = "unclassified"
        group = ""
        if kind == "bank":
            group = "both" if len(groups) == 2 else next(iter(groups))
        elif kind == "flop":
            group = next(iter(units)) if len(units) == 1 else "several units"
        rows[cell] = (master, kind, group, chain_of.get(cell, ""), "+".join(each for each in KINDS if each in kinds))
    return rows, problems


def table(rows):
    """Sum buffers and chains by kind, and bank buffers by pin group."""
    summary = {kind: [0, set()] for kind in KINDS + ("unclassified",)}
    for cell, (master, kind, group, head, _) in rows.items():
        summary[kind][0] += 1
        if head == cell:
            summary[kind][1].add(head)
    groups = {"write": 0, "read": 0, "both": 0}
    for cell, (master, kind, group, head, _) in rows.items():
        if kind == "bank":
            groups[group] += 1
    return {kind: (buffers, len(chains)) for kind, (buffers, chains) in summary.items()}, groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="nile_idm")
    parser.add_argument("--netlist", type=Path, action="append", required=True, help="top and partition netlists")
    parser.add_argument("--liberty", type=Path, action="append", required=True)
    parser.add_argument("--model", type=Path, action="append", required=True, help="macro models, for their pins")
    parser.add_argument("--bank", default="fakeregfile_128x64")
    parser.add_argument("--max-total", type=int)
    parser.add_argument("--max-bank", type=int)
    parser.add_argument("--label", default="")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    for path in args.netlist + args.liberty + args.model:
        if not path.exists():
            log(f"FAIL missing {path}")
            return 1
    log(f"reading {len(args.netlist)} netlists and {len(args.liberty)} Liberty files")
    try:
        rows, problems = count(args.netlist, args.top, args.liberty, args.model, args.bank)
    except (OSError, ValueError) as error:
        log(f"FAIL {error}")
        return 1
    summary, groups = table(rows)
    total = len(rows)
    chains = sum(chain_count for _, chain_count in summary.values())

    # Judge the limits
    failures = list(problems)
    if summary["unclassified"][0]:
        failures.append(f"{summary['unclassified'][0]} hold buffers are unclassified")
    if total == 0:
        failures.append("no hold buffer was found")
    if args.max_total is not None and total > args.max_total:
        failures.append(f"{total} hold buffers, over the limit of {args.max_total}")
    if args.max_bank is not None and summary["bank"][0] > args.max_bank:
        failures.append(f"{summary['bank'][0]} hold buffers on paths to bank pins, over the limit of {args.max_bank}")

    # Write the table and the buffer list
    label = args.label or str(args.netlist[0])
    lines = [f"Hold buffers, {args.top}", "=" * (len(args.top) + 14), "",
             "Netlists: " + ", ".join(str(path) for path in args.netlist), "",
             f"{total} hold buffers (instances hold<N>, and eco_hold_<N> of the timing ECO) in {chains} chains. Each buffer is counted once, at the first",
             "kind in this table that its fanout reaches.", "",
             "=====================================================  =======  ======",
             "endpoint kind                                          buffers  chains",
             "=====================================================  =======  ======"]
    for kind in KINDS + ("unclassified",):
        buffers, chain_count = summary[kind]
        lines.append(f"{KIND_TITLES.get(kind, kind):<53}  {buffers:>7}  {chain_count:>6}")
    lines += [f"{'total':<53}  {total:>7}  {chains:>6}",
              "=====================================================  =======  ======", "",
              "Bank pin groups of the bank buffers: "
              f"{groups['write']} write data, address or enable only, {groups['read']} read address or enable only, "
              f"{groups['both']} both.", "",
              f"Limits: total {args.max_total if args.max_total is not None else 'none'}, "
              f"bank {args.max_bank if args.max_bank is not None else 'none'}.", "",
              f"Result: {'FAIL' if failures else 'PASS'}", ""]
    units = {}
    for cell, (master, kind, group, head, _) in rows.items():
        if kind == "flop":
            units[group] = units.get(group, 0) + 1
    lines += ["Flop D buffers by the unit of their endpoint:", ""]
    lines += [f"- {unit}: {value}" for unit, value in sorted(units.items(), key=lambda item: -item[1])]
    lines.append("")
    lines += [f"- {failure}" for failure in failures[:50]]
    if len(failures) > 50:
        lines.append(f"- and {len(failures) - 50} more")
    (args.out / "report.txt").write_text("\n".join(lines) + "\n")

    tsv = ["# written by scripts/hold_buffers.py", "label\tkind\tbuffers\tchains"]
    for kind in KINDS + ("unclassified",):
        tsv.append(f"{label}\t{kind}\t{summary[kind][0]}\t{summary[kind][1]}")
    tsv += [f"{label}\tbank_{group}\t{value}\t" for group, value in groups.items()]
    tsv += [f"{label}\tflop_{unit}\t{value}\t" for unit, value in sorted(units.items())]
    tsv.append(f"{label}\ttotal\t{total}\t{chains}")
    (args.out / "hold_buffers.tsv").write_text("\n".join(tsv) + "\n")
    buffers = ["# written by scripts/hold_buffers.py", "buffer\tcell\tkind\tbank_group\tchain_head\treaches"]
    buffers += ["\t".join((cell,) + row) for cell, row in sorted(rows.items(), key=lambda item: (item[0].startswith("eco"), int(HOLD_NAME.match(item[0]).group(1))))]
    (args.out / "buffers.tsv").write_text("\n".join(buffers) + "\n")

    for line in lines[6:18]:
        print(line)
    for failure in failures[:20]:
        log(f"FAIL {failure}")
    log(f"{'FAIL' if failures else 'PASS'}, table in {args.out / 'report.txt'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
