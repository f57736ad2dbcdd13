#!/usr/bin/env python3
"""Spare reach at the slow corner"""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from pathlib import Path

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
RC_FILE = KIT / "setRC.tcl"


def wire_model():
    """Return the flow's signal wire model: (kohm per um, fF per um)."""
    text = RC_FILE.read_text()
    match = re.search(r"set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)", text)
    if not match:
        sys.exit(f"spare_reach: no signal wire model in {RC_FILE}")
    return float(match.group(1)), float(match.group(2))


def spef_net(name, driver, load, length, res, cap, segments=8):
    """One net as a chain of RC segments from driver pin to load pin."""
    lines = [f"*D_NET {name} {cap * length:.6f}", "*CONN", f"*I {driver} O", f"*I {load} I", "*CAP"]
    nodes = [driver] + [f"{name}:{i}" for i in range(1, segments)] + [load]
    count = 1
    for node in nodes[1:-1]:
        lines.append(f"{count} {node} {cap * length / segments:.6f}")
        count += 1
    lines.append(f"{count} {load} {cap * length / segments / 2:.6f}")
    lines.append(f"{count + 1} {driver} {cap * length / segments / 2:.6f}")
    lines.append("*RES")
    for index in range(segments):
        lines.append(f"{index + 1} {nodes[index]} {nodes[index + 1]} {res * length / segments:.6f}")
    lines.append("*END")
    return "\n".join(lines)


def netlist(spare, spare_pins, buffered):
    """The path: in -> drv (INVx1) -> [wire] -> spare -> [wire] -> (buffer) -> load."""
    held = {"0": "lo", "1": "hi"}
    inputs = ", ".join(f".{pin.split('=')[0]}({'n1' if index == 0 else held[pin.split('=')[1]]})"
                       for index, pin in enumerate(spare_pins[:-1]))
    out_pin = spare_pins[-1]
    back = "n2" if not buffered else "n2b"
    lines = [
        "module path(input a, output z);",
        "  wire n0, n1, n2, n2b, n3, lo, hi;",
        "  TIELOx1_ASAP7_75t_R tie (.L(lo));",
        "  TIEHIx1_ASAP7_75t_R tie1 (.H(hi));",
        "  INVx1_ASAP7_75t_R drv (.A(a), .Y(n1));",
        f"  {spare} spare ({inputs}, .{out_pin}(n2));",
    ]
    if buffered:
        lines.append("  BUFx6f_ASAP7_75t_R bufl (.A(n2), .Y(n2b));")
    lines += [f"  INVx1_ASAP7_75t_R load (.A({back}), .Y(z));", "endmodule", ""]
    return "\n".join(lines)


# Each spare gate with the path on its first input and the others held at the
# value that lets the path through (1 into an AND term, 0 into an OR term)
SPARES = {
    "INVx1_ASAP7_75t_R": ["A", "Y"],
    "NAND2x1_ASAP7_75t_R": ["A", "B=1", "Y"],
    "NOR2x1_ASAP7_75t_R": ["A", "B=0", "Y"],
    "AOI21x1_ASAP7_75t_R": ["A1", "A2=1", "B=0", "Y"],
    "OAI21x1_ASAP7_75t_R": ["A1", "A2=0", "B=1", "Y"],
    "AO21x1_ASAP7_75t_R": ["A1", "A2=1", "B=0", "Y"],
    "OA21x2_ASAP7_75t_R": ["A1", "A2=0", "B=1", "Y"],
    "AO22x1_ASAP7_75t_R": ["A1", "A2=1", "B1=0", "B2=0", "Y"],
    "XOR2x1_ASAP7_75t_R": ["A", "B=0", "Y"],
}


# A metal-only fix puts a spare gate into a path, so the wire runs out to the
# spare and back to the old load. The detour is timed for a weak driver (an x1
# inverter) and the spare gate that drives worst, with and without one
# long-net spare buffer on the way back.
def time_path(work, spare, pins, length, buffered, res, cap, libs):
    """Return the arrival at the load's input, in ps, worst of both edges."""
    tag = f"{spare}_{length}_{int(buffered)}"
    verilog = work / f"{tag}.v"
    verilog.write_text(netlist(spare, pins, buffered))
    header = ["*SPEF \"IEEE 1481-1998\"", "*DESIGN \"path\"", "*DATE \"\"", "*VENDOR \"\"", "*PROGRAM \"\"",
              "*VERSION \"\"", "*DESIGN_FLOW \"\"", "*DIVIDER /", "*DELIMITER :", "*BUS_DELIMITER [ ]",
              "*T_UNIT 1 PS", "*C_UNIT 1 FF", "*R_UNIT 1 KOHM", "*L_UNIT 1 HENRY", ""]
    in_pin = pins[0]
    back_driver = "bufl:Y" if buffered else f"spare:{pins[-1]}"
    back_net = "n2b" if buffered else "n2"
    nets = [spef_net("n1", "drv:Y", f"spare:{in_pin}", length, res, cap),
            spef_net(back_net, back_driver, "load:A", length, res, cap)]
    if buffered:
        nets.append(spef_net("n2", f"spare:{pins[-1]}", "bufl:A", 1.0, res, cap))
    spef = work / f"{tag}.spef"
    spef.write_text("\n".join(header + nets) + "\n")
    script = work / f"{tag}.tcl"
    script.write_text("\n".join(
        [f"read_liberty {lib}" for lib in libs] +
        [f"read_verilog {verilog}", "link_design path", f"read_spef {spef}",
         "create_clock -name virtual -period 909",
         "set_input_delay 0 -clock virtual [get_ports a]",
         "set_input_transition 20 [get_ports a]",
         "set_output_delay 0 -clock virtual [get_ports z]",
         "report_checks -to [get_ports z] -path_delay max -format end -digits 2",
         "exit", ""]))
    run = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", str(script)], capture_output=True, text=True)
    match = re.search(r"^z \(output\)\s+\S+\s+(\S+)\s+\S+", run.stdout, re.M)
    if run.returncode != 0 or not match:
        sys.exit(f"spare_reach: the timer did not time {tag}:\n{run.stdout[-2000:]}\n{run.stderr[-2000:]}")
    return float(match.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--period-ps", type=float, default=909.0)
    parser.add_argument("--share", type=float, default=0.10, help="share of the period for the detour")
    parser.add_argument("--lengths", default="0,5,10,15,20,25,30,35,40,45,50,60,70,80")
    args = parser.parse_args()
    res, cap = wire_model()
    libs = sorted(str(path) for path in (KIT / "lib" / "NLDM").glob("asap7sc7p5t_*_RVT_SS_*.lib*")
                  if re.search(r"_(AO|INVBUF|OA|SIMPLE)_RVT_SS", path.name))
    if len(libs) != 4:
        sys.exit(f"spare_reach: expected four RVT SS Liberty files, found {len(libs)}")
    lengths = [float(value) for value in args.lengths.split(",")]
    budget = args.share * args.period_ps
    print(f"spare_reach: wire {res * 1000:.1f} ohm/um and {cap:.3f} fF/um (the flow's signal model), SS RVT")
    print(f"spare_reach: budget {args.share * 100:.0f}% of {args.period_ps:.0f} ps = {budget:.1f} ps")
    with tempfile.TemporaryDirectory() as directory:
        work = Path(directory)
        base = {spare: time_path(work, spare, pins, 0.0, False, res, cap, libs) for spare, pins in SPARES.items()}
        print("distance_um  worst_gate_detour_ps  with_buffer_ps  worst_gate")
        reach = 0.0
        failed = False
        for length in lengths:
            # The detour is what the wires and the buffer add to the spare
            # gate's own delay, which the fix needs wherever the gate stands
            detours = {}
            for spare, pins in SPARES.items():
                detours[spare] = time_path(work, spare, pins, length, False, res, cap, libs) - base[spare]
            worst_spare = max(detours, key=detours.get)
            buffered = time_path(work, worst_spare, SPARES[worst_spare], length, True, res, cap, libs) \
                - base[worst_spare]
            print(f"{length:11.1f}  {detours[worst_spare]:20.1f}  {buffered:14.1f}  {worst_spare}")
            if min(detours[worst_spare], buffered) <= budget and not failed:
                reach = length
            else:
                failed = True
        print(f"spare_reach: largest distance within {budget:.1f} ps, one buffer allowed: {reach:.0f} um each way")


if __name__ == "__main__":
    main()
