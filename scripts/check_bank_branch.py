#!/usr/bin/env python3
# Bank branch clock path check

import argparse
import glob
import gzip
import os
import re
import sys

BANK_CELL = "fakeregfile_128x64"
BANK_CLOCK_PINS = ("wclk", "rclk")
BANKS = 16
BRANCH_GATE = "u_linebuf.u_branch_gate.u_icg"


class CheckError(Exception):
    pass


def say(message):
    print(f"check_bank_branch: {message}", flush=True)


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return handle.read()


# Liberty
LIBERTY_TOKEN = re.compile(
    r"\b(cell|pin|bus)\s*\(\s*\"?([^\")\s]+)\"?\s*\)"
    r"|\b(direction|function|clock_gate_clock_pin|clock_gate_out_pin)\s*:\s*\"?([^\";]*)\"?\s*;"
    r"|\b(clock_gating_integrated_cell)\s*:")


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        for match in LIBERTY_TOKEN.finditer(read_text(path)):
            group, name, attribute, value, icg = match.groups()
            if group == "cell":
                cell = cells.setdefault(name, {"pins": {}, "function": {}, "icg": False, "clock_pin": None, "out_pin": None})
                pin = None
            elif group in ("pin", "bus") and cell is not None:
                pin = name
            elif icg and cell is not None:
                cell["icg"] = True
            elif attribute and cell is not None and pin is not None:
                value = value.strip()
                if attribute == "direction":
                    cell["pins"][pin] = value
                elif attribute == "function":
                    cell["function"][pin] = value
                elif attribute == "clock_gate_clock_pin" and value == "true":
                    cell["clock_pin"] = pin
                elif attribute == "clock_gate_out_pin" and value == "true":
                    cell["out_pin"] = pin
    return cells


def default_liberty():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's Liberty can't be found")
    folder = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    paths = []
    for vt in ("RVT", "LVT", "SLVT"):
        paths += sorted(glob.glob(os.path.join(folder, f"asap7sc7p5t_*_{vt}_TT_*.lib*")))
    paths.append(os.path.join(folder, f"{BANK_CELL}.lib"))
    missing = [path for path in paths if not os.path.isfile(path)]
    if len(paths) < 4 or missing:
        raise CheckError(f"kit Liberty missing in {folder}: {missing or 'no cell libraries'}")
    return paths


# Netlist
VERILOG_TOKEN = re.compile(
    r"(?P<space>\s+)|(?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))"
    r"|(?P<escaped>\\\S+)|(?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)"
    r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<punct>[()\[\]{}:;,.=#])", re.S)


def tokenize(text):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = VERILOG_TOKEN.match(text, position)
        if not match:
            raise CheckError(f"netlist line {line}: can't read '{text[position:position + 40].splitlines()[0]}'")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind not in ("space", "comment"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


class Netlist:
    def __init__(self):
        self.module = None
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.connections = {}
        self.pin_nets = {}
        self.aliases = {}

    def connect(self, net, instance, pin):
        self.connections.setdefault(net, []).append((instance, pin))
        self.pin_nets.setdefault((instance, pin), []).append(net)


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.index = 0

    def peek(self, offset=0):
        if self.index + offset < len(self.tokens):
            return self.tokens[self.index + offset]
        return ("end", "", self.tokens[-1][2] if self.tokens else 0)

    def take(self, value=None):
        token = self.peek()
        if token[0] == "end" or (value is not None and token[1] != value):
            raise CheckError(f"netlist line {token[2]}: expected '{value}', found '{token[1]}'")
        self.index += 1
        return token

    def reference(self):
        token = self.take()
        if token[0] == "number":
            return ["constant " + token[1]]
        if token[1] == "{":
            items = []
            while self.peek()[1] != "}":
                items += self.reference()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take("}")
            return items
        if token[0] != "name":
            raise CheckError(f"netlist line {token[2]}: can't read a net at '{token[1]}'")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()[1]
                self.take("]")
                return [f"{name}[{bit}]" for bit in range(int(high), int(low) - (1 if int(high) >= int(low) else -1),
                                                          -1 if int(high) >= int(low) else 1)]
            self.take("]")
            name = f"{name}[{high}]"
        return [name]

    def declaration(self, netlist, kind):
        width = None
        if self.peek()[1] == "[":
            self.take("[")
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            width = (high, low)
        while True:
            name = self.take()[1]
            bits = [name]
            if width:
                step = -1 if width[0] >= width[1] else 1
                bits = [name] + [f"{name}[{bit}]" for bit in range(width[0], width[1] + step, step)]
            if kind == "input":
                netlist.inputs.update(bits)
            elif kind == "output":
                netlist.outputs.update(bits)
            elif kind == "inout":
                raise CheckError(f"netlist line {self.peek()[2]}: inout port {name} is not expected at the top")
            if self.peek()[1] == ",":
                self.take(",")
                continue
            self.take(";")
            return

    def instance(self, netlist, cell):
        name = self.take()[1]
        if name in netlist.instances:
            raise CheckError(f"netlist line {self.peek()[2]}: instance {name} appears twice")
        netlist.instances[name] = cell
        self.take("(")
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            nets = self.reference() if self.peek()[1] != ")" else []
            self.take(")")
            if len(nets) == 1:
                netlist.connect(nets[0], name, pin)
            else:
                for offset, net in enumerate(nets):
                    netlist.connect(net, name, f"{pin}[{len(nets) - 1 - offset}]")
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")

    def parse(self):
        netlist = Netlist()
        self.take("module")
        netlist.module = self.take()[1]
        self.take("(")
        while self.peek()[1] != ")":
            self.take()
        self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token[1] == "endmodule":
                self.take()
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.take()
                self.declaration(netlist, token[1])
            elif token[1] == "assign":
                self.take()
                targets = self.reference()
                self.take("=")
                sources = self.reference()
                self.take(";")
                if len(targets) != len(sources):
                    raise CheckError(f"netlist line {token[2]}: assign of {len(sources)} bits to {len(targets)}")
                for target, source in zip(targets, sources):
                    netlist.aliases[target] = source
            elif token[0] == "name" and self.peek(1)[0] == "name":
                self.take()
                self.instance(netlist, token[1])
            else:
                raise CheckError(f"netlist line {token[2]}: can't read a statement at '{token[1]}'")
        if self.peek()[0] != "end":
            raise CheckError(f"netlist line {self.peek()[2]}: a second module, but a flat netlist is expected")
        return netlist


# Trace
def pin_direction(netlist, cells, instance, pin):
    cell = cells.get(netlist.instances[instance])
    if cell is None:
        return None
    base = pin.split("[")[0]
    return cell["pins"].get(pin, cell["pins"].get(base))


def find_driver(netlist, cells, net):
    if net in netlist.aliases:
        return ("alias", netlist.aliases[net])
    if net.startswith("constant "):
        return ("constant", net)
    drivers = []
    unknown = []
    for instance, pin in netlist.connections.get(net, []):
        direction = pin_direction(netlist, cells, instance, pin)
        if direction == "output":
            drivers.append((instance, pin))
        elif direction is None:
            unknown.append(f"{instance} ({netlist.instances[instance]}).{pin}")
    if net in netlist.inputs:
        drivers.append(("port", net))
    if len(drivers) > 1:
        raise CheckError(f"net {net} has several drivers: {drivers}")
    if not drivers:
        if unknown:
            raise CheckError(f"net {net} has no driver of known cells, only {', '.join(unknown)}")
        raise CheckError(f"net {net} is undriven")
    if drivers[0][0] == "port":
        return ("port", net)
    return ("pin", drivers[0])


def single_input(netlist, cells, instance):
    cell = cells[netlist.instances[instance]]
    inputs = [pin for pin, direction in cell["pins"].items() if direction == "input"]
    outputs = [pin for pin, direction in cell["pins"].items() if direction == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None, None
    function = cell["function"].get(outputs[0], "").replace(" ", "").replace("(", "").replace(")", "")
    if function == inputs[0]:
        return inputs[0], "buffer"
    if function == "!" + inputs[0]:
        return inputs[0], "inverter"
    return None, None


def net_of(netlist, instance, pin):
    nets = netlist.pin_nets.get((instance, pin), [])
    if len(nets) != 1:
        raise CheckError(f"pin {instance}.{pin} is connected to {len(nets)} nets")
    return nets[0]


def trace(netlist, cells, instance, pin, clock):
    net = net_of(netlist, instance, pin)
    seen = set()
    cells_passed = 0
    gates = []
    inversions = 0
    while True:
        if net in seen:
            raise CheckError(f"loop at net {net}")
        seen.add(net)
        kind, driver = find_driver(netlist, cells, net)
        if kind == "alias":
            net = driver
            continue
        if kind == "constant":
            raise CheckError(f"reaches the constant {driver.split(' ', 1)[1]}")
        if kind == "port":
            if driver != clock:
                raise CheckError(f"reaches the port {driver}, not {clock}")
            return cells_passed, gates, inversions
        source, source_pin = driver
        cell_name = netlist.instances[source]
        cell = cells[cell_name]
        cells_passed += 1
        if cell["icg"]:
            if source_pin != cell["out_pin"] or not cell["clock_pin"]:
                raise CheckError(f"reaches {source} ({cell_name}) at pin {source_pin}, not at its gated clock")
            gates.append(source)
            net = net_of(netlist, source, cell["clock_pin"])
            continue
        through, role = single_input(netlist, cells, source)
        if through is None:
            raise CheckError(f"reaches {source} ({cell_name}), which is no buffer, inverter or clock gate")
        inversions += role == "inverter"
        net = net_of(netlist, source, through)


def main():
    parser = argparse.ArgumentParser(description="Check that every bank clock pin is clocked through the branch gate.")
    parser.add_argument("netlist", help="flat gate-level Verilog of the top")
    parser.add_argument("--clock", default="clk_smp", help="clock port of the top")
    parser.add_argument("--liberty", nargs="*", help="Liberty files, by default the kit's typical corner")
    args = parser.parse_args()

    try:
        if not os.path.isfile(args.netlist):
            raise CheckError(f"no netlist at {args.netlist}")
        liberty = args.liberty or default_liberty()
        say(f"reading {len(liberty)} Liberty files for pin directions")
        cells = read_liberty(liberty)
        say(f"reading {args.netlist}")
        netlist = Parser(tokenize(read_text(args.netlist))).parse()
        say(f"{netlist.module}: {len(netlist.instances)} instances, {len(netlist.connections)} nets")

        # Find the banks and the branch gate
        banks = sorted(name for name, cell in netlist.instances.items() if cell == BANK_CELL)
        if len(banks) != BANKS:
            raise CheckError(f"found {len(banks)} {BANK_CELL} instances, expected {BANKS}")
        if BRANCH_GATE not in netlist.instances:
            raise CheckError(f"no branch gate {BRANCH_GATE} in the netlist")
        branch_cell = cells.get(netlist.instances[BRANCH_GATE])
        if not branch_cell or not branch_cell["icg"]:
            raise CheckError(f"{BRANCH_GATE} is a {netlist.instances[BRANCH_GATE]}, not a clock gate of the Liberty")

        # Require loads on the branch gate's output
        failures = 0
        branch_net = net_of(netlist, BRANCH_GATE, branch_cell["out_pin"])
        loads = [f"{instance}.{pin}" for instance, pin in netlist.connections[branch_net]
                 if (instance, pin) != (BRANCH_GATE, branch_cell["out_pin"])]
        loads += [target for target, source in netlist.aliases.items() if source == branch_net]
        if loads:
            say(f"branch gate {BRANCH_GATE} drives {len(loads)} loads on net {branch_net}")
        else:
            say(f"branch gate {BRANCH_GATE} drives nothing on net {branch_net}")
            failures += 1
    except CheckError as error:
        say(f"FAIL, {error}")
        return 1

    # Trace every bank clock pin
    for bank in banks:
        for pin in BANK_CLOCK_PINS:
            try:
                if pin_direction(netlist, cells, bank, pin) != "input":
                    raise CheckError(f"{BANK_CELL} has no input pin {pin} in the Liberty")
                length, gates, inversions = trace(netlist, cells, bank, pin, args.clock)
                passed = BRANCH_GATE in gates
                print(f"{bank}.{pin}: {length} cells to {args.clock}, {inversions} inverters, "
                      f"gates {', '.join(gates) or 'none'}{'' if passed else ', MISSES THE BRANCH GATE'}")
                failures += not passed
            except CheckError as error:
                print(f"{bank}.{pin}: FAIL, {error}")
                failures += 1

    pins = len(banks) * len(BANK_CLOCK_PINS)
    if failures:
        say(f"FAIL, {failures} fault{'s' if failures > 1 else ''}, {pins} bank clock pins checked against {BRANCH_GATE}")
        return 1
    say(f"passed, all {pins} bank clock pins are clocked through {BRANCH_GATE}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
