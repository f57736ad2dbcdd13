#!/usr/bin/env python3
# Broken bank branch netlists for the path check

import argparse
import re
import sys

BRANCH_GATE = r"\\u_linebuf\.u_branch_gate\.u_icg\s"
CLOCK_PIN = re.compile(r"\.CLK\(\s*(\\\S+\s|[^)\s]+)\s*\)")
GATED_PIN = re.compile(r"\.GCLK\(\s*(\\\S+\s|[^)\s]+)\s*\)")


def say(message):
    print(f"break_bank_branch: {message}")


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the top netlist with the bank branch broken.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--fault", choices=("bypass", "undriven", "unknown", "loop"), default="bypass")
    parser.add_argument("--gates", default=r"\d+\]\.u_(write|read)",
                        help="pattern of the bank gates to break, after 'bank['")
    args = parser.parse_args()

    text = open(args.netlist).read()

    # Find the branch gate's clock input
    branch = re.search(BRANCH_GATE + r"\s*\((.*?)\);", text, re.S)
    if not branch:
        say("no branch gate in the netlist")
        return 1
    clock = CLOCK_PIN.search(branch.group(1))
    if not clock:
        say("the branch gate has no CLK connection")
        return 1
    clock_net = clock.group(1).strip()
    if clock_net.startswith("\\"):
        clock_net += " "

    # Cut the branch gate's output from its net
    if args.fault == "undriven":
        body = GATED_PIN.sub(".GCLK(branch_gate_cut)", branch.group(1), count=1)
        text = text[:branch.start(1)] + body + text[branch.end(1):]
        say("branch gate output cut")
    else:
        gate = re.compile(r"(\S+)(\s+\\u_linebuf\.bank\[" + args.gates + r"_gate\.u_icg\s+\()(.*?\);)", re.S)
        broken = 0

        # Bypass, rename or loop each chosen bank gate
        def rewrite(match):
            nonlocal broken
            cell, name, body = match.group(1), match.group(2), match.group(match.lastindex)
            if args.fault == "bypass":
                body = CLOCK_PIN.sub(lambda pin: f".CLK({clock_net})", body)
            elif args.fault == "unknown":
                cell = "UNKNOWN_CLOCK_CELL"
            else:
                output = GATED_PIN.search(body).group(1)
                body = CLOCK_PIN.sub(lambda pin: f".CLK({output})", body)
            broken += 1
            return cell + name + body

        text = gate.sub(rewrite, text)
        if broken == 0:
            say(f"no bank gate matches {args.gates}")
            return 1
        say(f"{args.fault}: {broken} bank gates changed")

    with open(args.output, "w") as handle:
        handle.write(text)
    say(f"wrote {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
