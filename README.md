# Nile-IDM

Nile-IDM is the RF-tagged fluorescence image demodulator of an image-enabled
cell sorter ASIC. Four photodetector channels arrive as 12-bit samples at
1.1 GS/s. Every 256-sample pixel period of each channel is windowed and
transformed by a 256-point FFT, the power of each tagged bin becomes a 16-bit
pixel value, and the four channels of a pixel are written into a ring of 32
line slots. Complete lines leave in raster order on a 256-bit valid/ready
stream to the image classifier. The block is built in ASAP7 at 1.1 GHz as four
hardened channel partitions (`nile_chan`) under a top (`nile_idm`).

![Routed top with the four partitions](doc/images/nile_idm_small.png)

The full-size pictures of both levels are in `doc/images/`.

**Release 1.4, signed off.** Release 1.4 makes `TRIG_IGNORED` count every
trigger after the hold-off that is not accepted, so that `FRAME_COUNT` plus
`TRIG_IGNORED` equals the trigger pulses seen. The change was made in metal
alone on the routed release 1.3 top, with three of its spare cells: no cell
was added, removed, moved or resized, 11 nets changed their wiring on M1 to
M4 and V1 to V3, and every other net and layer kept its shapes. One `make
signoff` in a fresh clone of commit 0af8949 with an empty home folder rebuilt
both 1.3 levels from the sources, made the change on the routed top, and gave
SIGNOFF PASS on `nile_chan`, `nile_idm` and the change's own configuration
`nile_idm_eco`, every own check on the 1.4 top passing, and the 1.4 hand-off
set. `make release` on the same build passed on all three (29, 30 and 32
checks), and `signoff/pending` is empty. CI passed on a fresh clone with an
empty home folder in 14 min 39 s.

The picture `doc/images/nile_idm_eco_change.png` shows the change: its
eleven nets in green and the three spares that it takes.

## Releases

Each release rebuilds from its own commit with `make signoff`, which builds
both levels from the sources to GDS, runs `signoff run --record` on them (and,
from release 1.4, makes the change on the routed top and signs it off too),
the project's own checks and the hand-off set, followed by `make release`, the
release bars of `signoff run --release`.

| release | contents | commit | signed off by | rebuild |
|---|---|---|---|---|
| 1.0 | the block as specified | 108bda4 | clean `make signoff` and `make release` of 108bda4 (runs `release1-*`, run record Release 1.0) | `git checkout 108bda4 && make signoff && make release` |
| 1.1 | adds the `CHAN_MASK` register by an ECO on the routed 1.0 top | 664f3e9 | clean `make signoff` and `make release` of 8c069e2 (runs `release11-*`, run record Release 1.1: channel mask ECO); a fresh clone of 664f3e9, whose later commits touch only documents and records, gave the same verdicts and figures | `git checkout 664f3e9 && make signoff && make release` |
| 1.2 | the 1.1 function in the sources; clock and hold recovery of the top | 866fb95 | clean `make signoff` and `make release` of 866fb95 (runs `release12-*`, run record Release 1.2: clock and hold recovery of the top) | `git checkout 866fb95 && make signoff && make release` |
| 1.3 | spare cells in the base layers of both levels | 22f9ade | clean `make signoff` and `make release` of 22f9ade (runs `release13-*`, run record Release 1.3: spare cells in the base layers) | `git checkout 22f9ade && make signoff && make release` |
| 1.4 | every refused trigger counted in `TRIG_IGNORED`, as a metal-only change on the routed 1.3 top | 0af8949 | clean `make signoff` and `make release` of 0af8949 (runs `release14-*`, run record Release 1.4: every refused trigger counted, in metal alone) | `git checkout 0af8949 && make signoff && make release` |

This commit builds release 1.4, and with it the release 1.3 levels, whose
sign-off runs keep their recorded figures. Releases 1.0, 1.1 and 1.2 are not
built from this commit. Their hand-off sets, run records and figures stay in
their own commits and in `runs/`.

## Targets against results

Each figure names the run that made it (rows of `runs/runs.csv`, records in
`runs/`). `release14-chan-signoff-record`, `release14-top-signoff-record` and
`release14-eco-signoff-record` are the three sign-off runs of the clean build
of 0af8949, `release14-checks` the own checks on the 1.4 top, and
`release14-handoff` its hand-off set. The 1.3 figures are those of the clean
build of 22f9ade (runs `release13-*`). Figures that rest on the SRAMs'
typical-only timing and power views are estimates.

| target | limit | release 1.3 | release 1.4 | run |
|---|---|---|---|---|
| sign-off verdict, partition / top / change | SIGNOFF PASS | PASS (28 checks) / PASS (29 checks) / - | PASS (28) / PASS (29) / PASS (31, frozen, faults and goals judged) | release14-chan-signoff-record, release14-top-signoff-record, release14-eco-signoff-record |
| cells added, removed, moved, resized by the change | 0 each | - | 0, 0, 0, 0 | release14-eco-signoff-record (goals) |
| nets rerouted by the change | <= 11 (plan) | - | 11 | as above |
| layers whose shapes differ from the 1.3 top | M1 to M4, V1 to V3 | - | M1, M2, M3, M4, V1, V2, V3; V4 to M9 unchanged (frozen) | release14-checks (`make check-layers`), release14-eco-signoff-record (frozen) |
| base layers, ports, pins, pin order, outline, clock tree of the 1.3 top | unchanged | - | unchanged | release14-eco-signoff-record (frozen) |
| changed netlist against the patched RTL / the 1.3 RTL | equal / differs at `TRIG_IGNORED` alone | - | equal (eqcheck, sign-off equiv and rtl) / differs at the 16 `u_frame.trigger_ignored` registers and nowhere else | release14-equiv, release14-rtl-13 |
| faults of the changed line (1.3 form, no hold-off) | each fails the bench | - | both fail the bench | release14-eco-signoff-record (faults) |
| setup at SS with OCV, partition / top | >= 0 ps | +23.1 / +71.0 ps | +23.1 / +71.0 ps | sign-off runs |
| hold at SS and FF, partition / top | >= 0 ps | +11.5 / +12.9 ps | +11.5 / +12.9 ps | as above |
| flat setup at SS, flat hold at FF, both modes | >= 0 ps | +24.3 / +5.1 ps | +24.3 / +5.2 ps | release14-checks |
| clock insertion over every `clk_smp` sink, SS / FF | <= 600 ps | 423.2 / 257.2 ps | 423.2 / 257.2 ps | release14-checks |
| clock spread over every `clk_smp` sink, SS / FF | <= 100 ps | 40.1 / 28.1 ps | 40.1 / 28.1 ps | release14-checks |
| spares, partition / top | >= 345 / 255, 1.5% of the base, 10% flops | 374 / 1,462 (1.70% / 10.35%, 11.8% flops) | 374 / 1,459 untaken (1.70% / 10.32%, 11.8% flops), 3 taken | release14-checks (`make check-spares`) |
| reach to a spare flop and to a spare of each gate kind | <= 25 um | 21.3 / 20.5 um at the worst kind | 21.3 / 23.9 um (`nand2`, after the change took one) | as above |
| spares intact (fixed in place, of their cell, inputs tied, outputs open), taken spares on logic | all | all | all | as above |
| power at TT, workload, partition / top | <= 16.96 / 122.54 mW | 16.878 / 121.95 mW | 16.878 / 121.95 mW | sign-off runs (goals) |
| top cell area | <= 2,253.83 um2 | 2,132.50 um2 | 2,132.50 um2 | release14-eco-signoff-record (goal) |
| hold buffers at the top, each counted once | <= 688 | 675 | 675 | release14-checks (`make check-hold-buffers`) |
| idle power of the top's own cells and banks at TT | <= 5.95 mW | 5.908 mW | 5.908 mW | release14-checks (`make check-idle-power`) |
| whole block idle power at TT | - | 6.714 mW | 6.714 mW | as above |
| bank clock toggles while the branch gate is off | 0 | 0 | 0 in the idle window | release14-checks |
| SLVT share of cells | <= 25% | 3.72% | 3.72% | release14-checks |
| static IR per rail: partition, top, sum | 0.5%, 1.5%, 2% | VDD 0.314, 1.273, 1.587%; VSS 0.344, 1.249, 1.592% | the same | sign-off runs, release14-checks |
| DRC of the top | no violation beyond a stock block's rules | 0 (42,435 markers in stock rules) | 0 (42,437 markers in stock rules) | sign-off runs |
| line latency, throughput | <= 300, 256 cycles | 283, 256 | 283, 256 | bench `workload` |
| die area, partition / top | <= 8,500 / 57,650 um2 | 8,494.7 / 57,645 | 8,494.7 / 57,645 | sign-off runs |
| scan chains | <= 400 flops, shifted | 72, longest 294, all shift (12,348 compares) | the same | release14-checks |
| padding, reserved M7 tracks, clock trunks on M5 and above | no violation | 0, 0, 0 | 0, 0, 0 | release14-checks |
| top's hand-off views against flat timing | optimistic by <= 5 ps | 8,896 arcs, largest optimism 1.3 ps | 8,896 arcs, largest optimism 1.3 ps | release14-handoff |

The block has 107,636 placed standard cells, 22,669 in each partition and
16,960 at the top, spares and ties included, with fill, taps and decap left
out (run `release14-checks`, SLVT share).

## Release 1.4

The change (implementation plan, section Release 1.4) is made by four stages
on the routed 1.3 top:

- `14_eco_connect` checks that the cells it relies on trace back to the
  registers they stand for, moves three pins of the 1.3 logic and takes an
  inverter, a NAND2 and an OA21 spare of group `g43`, 3 um from the logic.
  The taken spares are listed for the spare check.
- `eco_wires.py` drops the wiring that reaches only pins that left a net.
  Ten of the eleven edited nets lie on M1 to M4 and are routed again whole.
  `net901` keeps its M5 to M7 trunk, and its new pins are joined to it.
- `15_eco_route` routes the edited nets on M2 to M4 in a session from the
  DEF in which every other net is held as special wiring, because the router
  moves wires of untouched nets and clock trunks in a routed database. Their
  wiring is then spliced into the 1.3 DEF, so every other net keeps its text.
- `16_eco_final` checks the whole layout for router violations, extracts it
  and writes the final files and the GDS.

The RTL, the bench and the model of release 1.4 are patches in `eco/`, which
`make eco-source` applies to a copy of the frozen sources. The bench's run
`trigger_count` takes the place of `trigger_phase`, whose cases it runs first,
so the bench keeps its twelve runs, and sign-off runs it on the RTL and both
netlists. The configuration `signoff/nile_idm_eco.toml` signs the change off
with the top's locked limits, a frozen table from the routed 1.3 top, two
faults of the changed line and the change's goals. The hand-off set's manifest
names the layers whose shapes differ from the 1.3 GDS.

The first mapping took the group's AO21 for the accept logic, but its pins
could not carry two nets under the M2 wires that cross the group, so the
change takes the NAND2 on another input (run record Release 1.4). The run
record has the before-and-after table, the routing attempts and what went
unchecked, and Release 1.4 sign-off excerpts has the check lists.

CI runs the release 1.4 configuration's lock, design, bench, coverage and
mutants on the patched copy, in the place of the top's bench, coverage and
mutants, which run on the 1.3 sources that the change keeps.

### Still open

- The four stuck-at-0 faults of the two pairs of gate inputs that the change
  put on one net (`_09556_` B and C, the `oa21` spare's A1 and A2) are
  untestable. No ATPG was run.
- eqcheck's proof against the 1.3 RTL names its first difference at an output
  (`apb_prdata[1]`, the counter read). The register that differs is named by
  sign-off's `rtl` check run against the 1.3 RTL.
- The change took a `nand2` and an `oa21` of `g43`, so those kinds now reach
  23.9 and 23.7 um. The next change near (205, 92) um should take them from
  `g42`.
- The spare flops are not tested by scan until a change takes them.
- Figures at the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and are estimates.
- The mutants that survive are those of release 1.0, argued in the
  verification guide (Nile-IDM verification, section Mutants that survive),
  and were not run again from other start states.
- The thinnest margin is flat hold at FF into the top's ingress registers
  (+5.2 ps); the top's hold buffer count (675 of 688) moves with placement.
- The TT timing views and the clock tree path arcs of the top's views are not
  compared with flat timing.

## Release 1.3

Release 1.3 kept the function of release 1.2 and added spare cells to both
levels (plan, section Spare cells):

- Each group holds two scan flops of the design's type, ten gates (inverters,
  NAND, NOR, AOI, OAI, AND-OR, OR-AND, a 2:1 mux cell and XOR), three buffers,
  one of them for a long net, and two hold buffers, with four tie cells of
  its own. The partition holds 22 groups and the top 86, because every cell of
  the top's narrow rings, channels and bank gaps must lie within 25 um of a
  spare, the distance at which a spare's detour still fits 10% of the clock
  period at SS.
- Every spare input, the flops' clocks included, is tied low, and every
  output is open, so the spares draw only leakage and are no sinks of any
  clock tree. Spare flops stay off the scan chains. The spares are fixed, and
  the gates are also kept from the repair steps.
- The integration notes list every group and say how a metal-only change
  takes a spare. The release after 1.3 is planned as such a change.
- The top repairs hold once, after global routing, and the clock stage keeps
  the register tree's root stack and every tree stage's clock pins clear of
  fixed cells and M5 straps.
- The scan shift and idle power checks run the final netlists in the
  simulator with the kit's cell models (tools guide).

The run record Release 1.3: spare cells in the base layers has the
before-and-after table of both levels. The records Release 1.3: trials for
the spare cells and Release 1.3: spare cells built at both levels give the
runs that set the design.

## Earlier releases

Release 1.0 is the clean build of commit 108bda4 (run records Release 1.0 and
Release 1.0 sign-off excerpts). Release 1.1 added `CHAN_MASK`
as an ECO on the routed 1.0 top (run record Release 1.1: channel mask ECO).
Release 1.2 built that function from the sources and recovered clock power,
area and hold buffers at the top (run record Release 1.2: clock and hold
recovery of the top). Each rebuilds from its own commit as the table of
releases says.

## Using the repository

You need the ASAP7 kit and the flow scripts of this machine (`$PDK_ROOT`,
`$FLOW_HOME`), the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
the guide in [tools/](tools/).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of the partition, and of the release 1.4 top on the patched copy, the lock and design of the 1.3 top, the channel mask run on both copies, the clock gate run with the bank branch probe and its broken line buffers, the bank branch path check on the synthesized top and on broken copies, the FFT unit bench, the four-state reset check, synthesis and placement of the partition, equivalence of its placed netlist with the RTL, early sign-off of both levels, the macro model pin check and the floorplan check |
| `make signoff` | rebuilds both levels from the sources to GDS, runs `signoff --record` on `nile_chan` and `nile_idm`, makes the release 1.4 change on the routed top and runs `signoff --record` on `nile_idm_eco`, then the own checks on the 1.4 top, both equivalence proofs of the change, the channel mask run on the patched copy and the hand-off set |
| `make release` | the release bars of `signoff` on `nile_chan`, `nile_idm` and `nile_idm_eco`, on the last build |
| `make checks` | the project's own checks: flat timing, clock insertion and spread, SLVT share, IR sum, the three layout rules, scan shift, the bank branch path, the hold buffer count and idle power |
| `make checks-eco` | the same checks on the release 1.4 top, the ECO'd layout with the 1.3 partition, into `build/checks_eco`, then the comparison of its GDS with the 1.3 top's, layer by layer (`make check-layers`); `make check-layers-bad` runs the comparison on bad inputs, which must fail |
| `make handoff` | the release 1.4 hand-off set: GDS, LEF, Liberty at SS, TT and FF (the top's in both modes), scan netlist, SPEF at SS, TT and FF and stand-alone SDC of both levels, the top's from the ECO'd layout, the rule set-up and report, the comparison of the top's views with flat timing, the layers whose shapes differ from the 1.3 top, and a manifest, in `build/handoff` |
| `make eco-source`, `make synth-eco` | the patched copy of the sources in `build/eco/src`, and its synthesis |
| `make layout-eco` | the four stages of the release 1.4 change on the routed 1.3 top, its GDS and the picture of the change |
| `make equiv-eco`, `make equiv-eco-old` | the changed top's netlist proved equal to the patched RTL, and the same proof against the 1.3 RTL, which must find a difference |
| `make check-spares-taken-bad` | the spare check with the taken spares on two broken lists, which must fail |
| `make clock-share` | the common clock path of the banks and the registers, and its hold pessimism (`SHARE_STAGE` names the stage) |
| `make hold-margins` | the layout timer's hold against the routed top's, by endpoint class |
| `make bench` | every bench run on the RTL in the simulator |
| `make bench-mask`, `make bench-mask-eco` | the channel mask run, on the sources and on the patched copy |
| `make bench-gates` | the bench runs and the channel mask run with probes on every gated clock and on the bank branch gate |
| `make bench-gates-broken` | the gate run on broken copies of the line buffer, which must fail |
| `make check-bank-branch` | the bank clock pins traced back to the branch gate in the routed top (`BRANCH_NETLIST` names another netlist); `-synth` on the synthesized top, `-bad` on broken copies |
| `make check-hold-buffers`, `make check-idle-power` | the hold buffer count and the idle power; `-bad` runs them on bad inputs, which must fail |
| `make eco-chan`, `make eco-top` | a timing ECO on the routed level from the parasitics of its last sign-off run |
| `make bench-long` | the counter and frame-tag wrap run (about two minutes) |

CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `chan/` the partition, `top/` the top, `common/` SRAM and clock-gate wrappers |
| `eco/` | the release 1.4 patches of the RTL, the bench and the model, applied to a copy by `make eco-source` |
| `models/` | behavioural models of the five SRAM macros and of the clock-gate cell, for simulation |
| `model/` | the bit-accurate reference model and golden-vector writer |
| `tb/`, `tests/` | the top-level testbench, its golden vectors, the probes, the idle bench, the FFT unit bench and the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages from floorplan to GDS, by level |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | plan, interface specification, design review, verification, integration notes, pictures |
| `runs/` | the run table and a record of each run that decided something |
