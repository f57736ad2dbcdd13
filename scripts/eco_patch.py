#!/usr/bin/env python3
# Functional ECO patch from two netlists

import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

PATTERNS = 4096
EQUIVALENT_LIMIT = 16
FLOP_RE = re.compile(r"^(DFF[HL]QNx\d|SDF[HL]x\d)_ASAP7_75t_\w+$")
ICG_RE = re.compile(r"^ICGx\w+_ASAP7_75t_\w+$")
REGISTER_SUFFIX_RE = re.compile(r"\$_[A-Z0-9_]+_$")


def log(message):
    print(f"eco_patch: {message}", flush=True)


# Liberty functions of the kit's cells

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = pin_depth = -1
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([\w.]+)\"?\s*\)\s*\{", stripped)
                if match and depth == 1:
                    cell = {"pins": {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", stripped)
                if match and cell is not None and depth == cell_depth + 1:
                    pin = {"direction": None, "function": None}
                    cell["pins"][match.group(1)] = pin
                    pin_depth = depth
                if pin is not None and depth == pin_depth + 1:
                    match = re.match(r"direction\s*:\s*(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    return cells


def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        if peek() == "!":
            take()
            node = ("not", parse_unary())
        elif peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        else:
            token = take()
            if token in ("0", "1"):
                node = ("const", int(token))
            else:
                node = ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    node = parse_or()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return node


# Structural netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.ports = {}
        self.widths = {}
        self.cells = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = re.findall(r"\\\S+|[A-Za-z_$][\w$]*|\d+'[bhd][0-9a-fA-FxXzZ]+|\d+|[(){}\[\]:;,.=#]", text)
        tokens = [token[1:] if token.startswith("\\") else token for token in tokens]
        position = 0
        count = len(tokens)

        def expect(value):
            nonlocal position
            if tokens[position] != value:
                raise ValueError(f"{path}: expected {value} at token {position}, found {tokens[position]}")
            position += 1

        while position < count and tokens[position] != "module":
            position += 1
        position += 2
        depth = 0
        while True:
            token = tokens[position]
            position += 1
            if token == "(":
                depth += 1
            elif token == ")":
                depth -= 1
            elif token == ";" and depth == 0:
                break
        while position < count:
            token = tokens[position]
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                position += 1
                width = None
                if tokens[position] == "[":
                    high = int(tokens[position + 1])
                    low = int(tokens[position + 3])
                    width = (high, low)
                    position += 5
                names = []
                while tokens[position] != ";":
                    if tokens[position] != ",":
                        names.append(tokens[position])
                    position += 1
                position += 1
                for name in names:
                    self.widths[name] = width
                    if token != "wire":
                        self.ports[name] = token
                continue
            if token == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            master = token
            name = tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                if tokens[position] == ",":
                    position += 1
                    continue
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                bits = []
                while tokens[position] != ")":
                    token = tokens[position]
                    if token in ("{", "}", ","):
                        position += 1
                        continue
                    if "'" in token:
                        bits.extend(self.constant_bits(token))
                        position += 1
                        continue
                    if tokens[position + 1] == "[" and tokens[position + 3] == "]":
                        bits.append(f"{token}[{tokens[position + 2]}]")
                        position += 4
                        continue
                    if tokens[position + 1] == "[":
                        bits.extend(bus_bits(token, (int(tokens[position + 2]), int(tokens[position + 4]))))
                        position += 6
                        continue
                    bits.extend(bus_bits(token, self.widths.get(token)))
                    position += 1
                position += 1
                if len(bits) == 1:
                    pins[pin] = bits[0]
                else:
                    for index, bit in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = bit
            position += 1
            expect(";")
            self.cells[name] = (master, pins)

    @staticmethod
    def constant_bits(token):
        size, value = token.split("'")
        base = {"b": 2, "h": 16, "d": 10}[value[0]]
        number = int(value[1:], base)
        width = int(size)
        return [f"1'b{(number >> i) & 1}" for i in range(width - 1, -1, -1)]

    def port_bits(self, direction):
        bits = []
        for name, kind in self.ports.items():
            if kind != direction:
                continue
            bits.extend(bus_bits(name, self.widths.get(name)))
        return bits


def bus_bits(name, width):
    # Name each bit of a bus, most significant first
    if not width:
        return [name]
    high, low = width
    step = -1 if high >= low else 1
    return [f"{name}[{i}]" for i in range(high, low + step, step)]


def register_key(name):
    return REGISTER_SUFFIX_RE.sub("", name)


# Logic view of a netlist: drivers, loads, sources and endpoints

class Logic:
    def __init__(self, netlist, library, held, clock_pins, ignored_ports, tag):
        self.netlist = netlist
        self.tag = tag
        self.driver = {}
        self.loads = defaultdict(list)
        self.gates = {}
        self.sources = {}
        self.endpoints = {}
        self.registers = {}
        self.icgs = {}
        self.macros = set()
        for bit in netlist.port_bits("input"):
            port = bit.split("[")[0]
            if port in held or bit in held:
                value = held.get(bit, held.get(port))
                self.sources[bit] = ("const", value)
            else:
                self.sources[bit] = ("port", bit)
        for bit in netlist.port_bits("output"):
            if bit.split("[")[0] not in ignored_ports:
                self.endpoints[f"port:{bit}"] = bit
            self.loads[bit].append(("port", bit))
        for name, (master, pins) in netlist.cells.items():
            if not pins:
                continue
            entry = library.get(master)
            for pin, net in pins.items():
                if net.startswith("1'b"):
                    continue
                direction = self.direction(entry, master, pin)
                if direction == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
            if FLOP_RE.match(master):
                key = register_key(name)
                self.registers[key] = name
                output = pins.get("QN")
                if output:
                    self.sources[output] = ("notreg", key)
                self.endpoints[f"reg:{key}"] = pins["D"]
            elif ICG_RE.match(master):
                self.icgs[name] = name
                output = pins.get("GCLK")
                if output:
                    self.sources[output] = ("clock", name)
                self.endpoints[f"icg:{name}"] = pins["ENA"]
            elif entry is None:
                self.macros.add(name)
                for pin, net in pins.items():
                    if self.direction(entry, master, pin) == "output":
                        self.sources[net] = ("macro", f"{name}/{pin}")
                    elif pin.split("[")[0] not in clock_pins and not net.startswith("1'b"):
                        self.endpoints[f"macro:{name}/{pin}"] = net
            else:
                outputs = [pin for pin, data in entry["pins"].items()
                           if data["direction"] == "output" and pin in pins]
                for pin in outputs:
                    function = entry["pins"][pin]["function"]
                    if function is None:
                        continue
                    inputs = {p: pins[p] for p in pins if p not in outputs}
                    self.gates[pins[pin]] = (name, master, parse_function(function), inputs)
        self.macro_outputs = {}

    @staticmethod
    def direction(entry, master, pin):
        if entry is not None:
            data = entry["pins"].get(pin)
            if data is None:
                return "input"
            return data["direction"]
        return MACRO_OUTPUTS.get(master, {}).get(pin.split("[")[0], "input")

    def order(self):
        # Topological order of the gate outputs
        done = set()
        order = []
        for start in self.gates:
            if start in done:
                continue
            stack = [(start, False)]
            while stack:
                net, expanded = stack.pop()
                if net in done:
                    continue
                if expanded:
                    done.add(net)
                    order.append(net)
                    continue
                stack.append((net, True))
                gate = self.gates.get(net)
                if gate is None:
                    continue
                for source in gate[3].values():
                    if source in self.gates and source not in done:
                        stack.append((source, False))
        return order


MACRO_OUTPUTS = {}


def evaluate(node, values, mask):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return mask if node[1] else 0
    if kind == "not":
        return ~evaluate(node[1], values, mask) & mask
    items = [evaluate(child, values, mask) for child in node[1]]
    result = items[0]
    for item in items[1:]:
        if kind == "and":
            result &= item
        elif kind == "or":
            result |= item
        else:
            result ^= item
    return result


def simulate(logic, variables, mask):
    values = {"1'b0": 0, "1'b1": mask}
    for net, source in logic.sources.items():
        values[net] = source_value(source, variables, mask)
    for net in logic.order():
        name, master, function, inputs = logic.gates[net]
        pin_values = {pin: values.get(source, 0) for pin, source in inputs.items()}
        values[net] = evaluate(function, pin_values, mask)
    return values


def source_value(source, variables, mask):
    kind, key = source
    if kind == "const":
        return mask if key else 0
    if kind == "notreg":
        return ~variables[("reg", key)] & mask
    return variables[(kind, key)]


# Exact comparison of nets by a solver

class Solver:
    def __init__(self, logics):
        self.logics = logics
        self.defined = set()
        self.declared = set()
        self.lines = ["(set-option :produce-models false)"]

    def source_term(self, source):
        kind, key = source
        if kind == "const":
            return "true" if key else "false"
        symbol = "|v " + (("reg " + key) if kind == "notreg" else f"{kind} {key}") + "|"
        if symbol not in self.declared:
            self.declared.add(symbol)
            self.lines.append(f"(declare-const {symbol} Bool)")
        return f"(not {symbol})" if kind == "notreg" else symbol

    def net_term(self, logic, net):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        symbol = f"|{logic.tag} {net}|"
        if symbol in self.defined:
            return symbol
        stack = [net]
        while stack:
            current = stack[-1]
            current_symbol = f"|{logic.tag} {current}|"
            if current_symbol in self.defined:
                stack.pop()
                continue
            if current in logic.sources:
                term = self.source_term(logic.sources[current])
            elif current in logic.gates:
                name, master, function, inputs = logic.gates[current]
                missing = [source for source in inputs.values()
                           if not source.startswith("1'b") and f"|{logic.tag} {source}|" not in self.defined]
                if missing:
                    stack.extend(missing)
                    continue
                term = self.function_term(function, {pin: self.symbol(logic, source) for pin, source in inputs.items()})
            else:
                term = self.source_term(("float", f"{logic.tag} {current}"))
            self.lines.append(f"(define-fun {current_symbol} () Bool {term})")
            self.defined.add(current_symbol)
            stack.pop()
        return symbol

    def symbol(self, logic, net):
        if net == "1'b0":
            return "false"
        if net == "1'b1":
            return "true"
        return f"|{logic.tag} {net}|"

    def function_term(self, node, pins):
        kind = node[0]
        if kind == "pin":
            return pins[node[1]]
        if kind == "const":
            return "true" if node[1] else "false"
        if kind == "not":
            return f"(not {self.function_term(node[1], pins)})"
        items = " ".join(self.function_term(child, pins) for child in node[1])
        return f"({kind} {items})"

    def equal(self, pairs):
        # Decide each pair of (logic, net, logic, net) in one solver session
        checks = []
        for logic_a, net_a, logic_b, net_b in pairs:
            term_a = self.net_term(logic_a, net_a)
            term_b = self.net_term(logic_b, net_b)
            checks.append(f"(push 1)(assert (not (= {term_a} {term_b})))(check-sat)(pop 1)")
        script = "\n".join(self.lines + checks) + "\n"
        self.lines = ["(set-option :produce-models false)"]
        self.defined = set()
        self.declared = set()
        result = subprocess.run(["z3", "-in", "-smt2"], input=script, capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(pairs) or any(answer not in ("sat", "unsat") for answer in answers):
            raise RuntimeError(f"solver gave {len(answers)} answers for {len(pairs)} checks: {result.stderr[:400]}")
        return [answer == "unsat" for answer in answers]


# Patch

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist of the routed layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro", action="append", default=[], help="MASTER:OUTPUT,OUTPUT")
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--clock-pins", default="CLK,clk,clk_smp")
    parser.add_argument("--ignore-ports", default="scan_out")
    parser.add_argument("--prefix", default="eco")
    parser.add_argument("--out", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for item in args.macro:
        master, outputs = item.split(":")
        MACRO_OUTPUTS[master] = {pin: "output" for pin in outputs.split(",")}
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    clock_pins = set(args.clock_pins.split(","))
    ignored = set(args.ignore_ports.split(","))

    # Read the cells and both netlists
    paths = [path for pattern in args.liberty for path in sorted(glob.glob(pattern))]
    if not paths:
        raise SystemExit("eco_patch: no Liberty files found")
    library = read_liberty(paths)
    log(f"{len(library)} cells from {len(paths)} Liberty files")
    old_netlist = Netlist(args.old)
    new_netlist = Netlist(args.new)
    log(f"old netlist {len(old_netlist.cells)} cells, new netlist {len(new_netlist.cells)} cells")
    unknown = sorted({master for netlist in (old_netlist, new_netlist)
                      for master, pins in netlist.cells.values()
                      if pins and master not in library and master not in MACRO_OUTPUTS})
    if unknown:
        raise SystemExit(f"eco_patch: masters with no Liberty and no macro entry: {unknown}")
    old = Logic(old_netlist, library, held, clock_pins, ignored, "old")
    new = Logic(new_netlist, library, held, clock_pins, ignored, "new")

    # Simulate both from the same random sources
    variables = {}
    rng = random.Random(args.seed)
    mask = (1 << PATTERNS) - 1
    for logic in (old, new):
        for net, (kind, key) in logic.sources.items():
            name = ("reg", key) if kind == "notreg" else (kind, key)
            if kind != "const" and name not in variables:
                variables[name] = rng.getrandbits(PATTERNS)
    old_values = simulate(old, variables, mask)
    new_values = simulate(new, variables, mask)
    log("simulated both netlists")

    # Compare every endpoint, exactly where the patterns agree
    solver = Solver([old, new])
    changed = []
    added = []
    same_signature = []
    for key, net in new.endpoints.items():
        if key not in old.endpoints:
            added.append(key)
            continue
        if old_values.get(old.endpoints[key], 0) != new_values.get(net, 0):
            changed.append(key)
        else:
            same_signature.append(key)
    removed = [key for key in old.endpoints if key not in new.endpoints]
    log(f"{len(new.endpoints)} endpoints: {len(added)} new, {len(changed)} differ in simulation, "
        f"{len(same_signature)} to prove, {len(removed)} gone")
    proofs = solver.equal([(old, old.endpoints[key], new, new.endpoints[key]) for key in same_signature])
    for key, proved in zip(same_signature, proofs):
        if not proved:
            changed.append(key)
    log(f"{sum(1 for p in proofs if not p)} endpoints differ only outside the patterns")
    removed_registers = [key for key in removed if key.startswith("reg:")]
    if removed_registers:
        raise SystemExit(f"eco_patch: registers removed by the change are not handled: {removed_registers[:8]}")

    # Index the old nets by their signature
    by_signature = defaultdict(list)
    for net, value in old_values.items():
        if net.startswith("1'b") or old.sources.get(net, ("",))[0] == "clock":
            continue
        by_signature[value].append(net)

    # Walk back from each changed endpoint and reuse every old net of equal function
    targets = changed + added
    cone = set()
    stack = [new.endpoints[key] for key in targets]
    matched = {}
    candidates = {}
    equivalents = defaultdict(list)
    copy_pairs = []
    while stack:
        frontier = []
        for net in stack:
            if net in cone or net in matched or net.startswith("1'b"):
                continue
            frontier.append(net)
        stack = []
        pairs = []
        for net in frontier:
            source = new.sources.get(net)
            if source and source[0] == "notreg" and ("reg:" + source[1]) in old.endpoints:
                matched[net] = old_netlist.cells[old.registers[source[1]]][1]["QN"]
                copies = [candidate for candidate in by_signature.get(old_values[matched[net]], [])
                          if candidate != matched[net]][:EQUIVALENT_LIMIT]
                for candidate in copies:
                    copy_pairs.append((matched[net], candidate))
                continue
            if source and source[0] == "port":
                matched[net] = net
                copies = [candidate for candidate in by_signature.get(old_values[net], [])
                          if candidate != net][:EQUIVALENT_LIMIT]
                for candidate in copies:
                    copy_pairs.append((net, candidate))
                continue
            if source and source[0] == "const":
                matched[net] = net
                continue
            if source and source[0] == "macro":
                old_net = old_source_net(old, source)
                if old_net is None:
                    raise SystemExit(f"eco_patch: macro output {source[1]} is not in the old netlist")
                matched[net] = old_net
                continue
            if not (source and source[0] == "notreg"):
                options = by_signature.get(new_values[net], [])[:EQUIVALENT_LIMIT]
                for candidate in options:
                    pairs.append((net, candidate))
            candidates[net] = True
        proofs = solver.equal([(new, net, old, candidate) for net, candidate in pairs]) if pairs else []
        for (net, candidate), proved in zip(pairs, proofs):
            if not proved:
                continue
            if net not in matched:
                matched[net] = candidate
            else:
                equivalents[matched[net]].append(candidate)
        for net in frontier:
            if net in matched:
                continue
            cone.add(net)
            source = new.sources.get(net)
            if source and source[0] == "notreg":
                register = new.registers[source[1]]
                master, pins = new_netlist.cells[register]
                stack.extend(pins[pin] for pin in pins if pin != "QN" and pin != "CLK")
                continue
            gate = new.gates.get(net)
            if gate is None:
                raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver")
            stack.extend(gate[3].values())
    proofs = solver.equal([(old, net, old, candidate) for net, candidate in copy_pairs]) if copy_pairs else []
    for (net, candidate), proved in zip(copy_pairs, proofs):
        if proved:
            equivalents[net].append(candidate)
    log(f"cone of {len(targets)} endpoints: {len(cone)} new nets, {len(matched)} reused old nets, "
        f"{sum(len(v) for v in equivalents.values())} equal copies of them")

    # Name the new cells and nets
    new_cells = {}
    for net in sorted(cone):
        source = new.sources.get(net)
        if source and source[0] == "notreg":
            new_cells[new.registers[source[1]]] = True
        else:
            new_cells[new.gates[net][0]] = True
    net_names = {}
    for index, net in enumerate(sorted(cone)):
        net_names[net] = f"{args.prefix}_net_{index}"
    for net, old_net in matched.items():
        net_names[net] = old_net

    def patched_net(net):
        if net.startswith("1'b"):
            raise SystemExit(f"eco_patch: constant {net} on a new cell is not handled")
        return net_names[net]

    lines = []
    cell_names = {}
    for index, cell in enumerate(sorted(new_cells)):
        master, pins = new_netlist.cells[cell]
        if FLOP_RE.match(master):
            # Escape the brackets as the layout's own register names have them
            name = cell.replace("[", "\\[").replace("]", "\\]")
            kind = "flop"
        else:
            name = f"{args.prefix}_cell_{index}"
            kind = "cell"
        cell_names[cell] = name
        lines.append(f"{kind} {name} {master}")
        for pin, net in sorted(pins.items()):
            if kind == "flop" and pin == "CLK":
                lines.append(f"clock {name} {pin} {new_clock_root(new, new_netlist, net)}")
                continue
            lines.append(f"connect {name} {pin} {patched_net(net)}")
    for net in sorted(cone):
        lines.append(f"net {net_names[net]}")
    used = set(net_names[net] for net in matched)
    for net in sorted(used):
        copies = sorted(set(equivalents.get(net, [])) - {net})
        if copies:
            lines.append(f"equal {net} {' '.join(copies)}")

    # Rewire the changed endpoints of the old layout
    loads_added = defaultdict(int)
    for line in lines:
        parts = line.split()
        if parts[0] == "connect":
            loads_added[parts[3]] += 1
    old_detached = set()
    for key in changed:
        net = new.endpoints[key]
        if key.startswith("reg:"):
            register = old.registers[key[4:]]
            lines.append(f"rewire {register} D {patched_net(net)}")
            old_detached.add((register, "D"))
        elif key.startswith("icg:"):
            lines.append(f"rewire {key[4:]} ENA {patched_net(net)}")
            old_detached.add((key[4:], "ENA"))
        elif key.startswith("macro:"):
            inst, pin = key[6:].split("/", 1)
            lines.append(f"rewire {inst} {pin} {patched_net(net)}")
            old_detached.add((inst, pin))
        else:
            raise SystemExit(f"eco_patch: a changed output port ({key}) is not handled")

    # Sweep the old gates that drive nothing after the rewiring
    reused = set(net_names[net] for net in matched)
    removed_cells = sweep(old, old_netlist, old_detached, reused)

    lines.extend(f"remove {cell}" for cell in sorted(removed_cells))
    with open(args.out, "w") as handle:
        handle.write("# Functional ECO patch, generated by scripts/eco_patch.py\n")
        handle.write("\n".join(lines) + "\n")

    # Report
    masters = defaultdict(int)
    for cell in new_cells:
        masters[new_netlist.cells[cell][0]] += 1
    with open(args.report, "w") as handle:
        handle.write("Functional ECO patch, generated by scripts/eco_patch.py\n\n")
        handle.write(f"old netlist: {args.old} ({len(old_netlist.cells)} cells)\n")
        handle.write(f"new netlist: {args.new} ({len(new_netlist.cells)} cells)\n")
        handle.write(f"endpoints compared: {len(new.endpoints)}\n")
        handle.write(f"endpoints new: {len(added)}\n")
        handle.write(f"endpoints changed: {len(changed)}\n")
        handle.write(f"cells added: {len(new_cells)}\n")
        handle.write(f"cells removed: {len(removed_cells)}\n")
        handle.write(f"old nets reused: {len(set(matched.values()))}\n\n")
        handle.write("new and changed endpoints\n")
        for key in sorted(added):
            handle.write(f"  new      {key}\n")
        for key in sorted(changed):
            handle.write(f"  changed  {key}\n")
        handle.write("\ncells added by master\n")
        for master, count in sorted(masters.items()):
            handle.write(f"  {count:4d}  {master}\n")
        handle.write("\ncells removed\n")
        for cell in sorted(removed_cells):
            handle.write(f"  {cell}  {old_netlist.cells[cell][0]}\n")
    log(f"{len(added)} new and {len(changed)} changed endpoints, {len(new_cells)} cells added, "
        f"{len(removed_cells)} removed; patch {args.out}")


def old_source_net(logic, source):
    for net, item in logic.sources.items():
        if item == source:
            return net
    return None


def new_clock_root(logic, netlist, net):
    if logic.sources.get(net, ("",))[0] == "port":
        return net
    raise SystemExit(f"eco_patch: new flop clocked by {net}, which is not a clock port")


def sweep(logic, netlist, detached, reused):
    # Count the loads of each net that stay after the patch
    remaining = defaultdict(int)
    for net, loads in logic.loads.items():
        for load in loads:
            if load not in detached:
                remaining[net] += 1
    for net in reused:
        remaining[net] += 1
    outputs = defaultdict(list)
    for net, gate in logic.gates.items():
        outputs[gate[0]].append(net)

    # Remove a gate once none of its outputs has a load
    removed = set()
    queue = [net for net, loads in logic.loads.items() if any(load in detached for load in loads)]
    while queue:
        net = queue.pop()
        if net not in logic.gates:
            continue
        name, master, function, inputs = logic.gates[net]
        if name in removed or any(remaining[output] > 0 for output in outputs[name]):
            continue
        removed.add(name)
        for source in inputs.values():
            remaining[source] -= 1
            queue.append(source)
    return removed


if __name__ == "__main__":
    main()
