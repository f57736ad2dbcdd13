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

**Release 1.2, signed off.** Release 1.2 keeps the function of release 1.1
and recovers clock power, area and hold buffers at the top. One `make signoff`
in a fresh clone of commit 866fb95 with an empty home folder rebuilt both
levels from the sources and gave SIGNOFF PASS on both, every own check
passing, and the 1.2 hand-off set. `make release` on the same build passed
on both (29 and 30 checks), and `signoff/pending` is empty.

The partition is that of releases 1.0 and 1.1. Its RTL and its own scripts
did not change, and its rebuilt DEF, LEF and Liberty views equal those of the
release 1.1 build byte for byte, as does its GDS apart from the dates in its
header. Three shared layout files changed in ways that its run does not reach:
the clock helper now skips a gate whose net holds no macro, the view writer
can read given parasitics (only the top's hand-off sets it), and every stage
takes its level's constraints as an input.

## Releases

Each release rebuilds from its own commit with `make signoff`, which builds
both levels from the sources to GDS, runs `signoff run --record` on both, the
project's own checks and the hand-off set, followed by `make release`, the
release bars of `signoff run --release`.

| release | contents | commit | signed off by | rebuild |
|---|---|---|---|---|
| 1.0 | the block as specified | 108bda4 | clean `make signoff` and `make release` of 108bda4 (runs `release1-*`, run record Release 1.0) | `git checkout 108bda4 && make signoff && make release` |
| 1.1 | adds the `CHAN_MASK` register by an ECO on the routed 1.0 top | 664f3e9 | clean `make signoff` and `make release` of 8c069e2 (runs `release11-*`, run record Release 1.1: channel mask ECO); a fresh clone of 664f3e9, whose later commits touch only documents and records, gave the same verdicts and figures | `git checkout 664f3e9 && make signoff && make release` |
| 1.2 | the 1.1 function in the sources; clock and hold recovery of the top | 866fb95 | clean `make signoff` and `make release` of 866fb95 (runs `release12-*`, run record Release 1.2: clock and hold recovery of the top) | `git checkout 866fb95 && make signoff && make release` |

Releases 1.0 and 1.1 are not built from this commit. Their hand-off sets, run
records and figures stay in their own commits and in `runs/`.

## Targets against results

Each figure names the run that made it (rows of `runs/runs.csv`, records in
`runs/`). `release12-chan-signoff-record` and `release12-top-signoff-record`
are the two sign-off runs of the clean build of 866fb95, and
`release12-checks` the own checks on their outputs. Figures that rest on the
SRAMs' typical-only timing and power views are estimates.

| target | limit | release 1.1 | release 1.2 | run |
|---|---|---|---|---|
| sign-off verdict, partition / top | SIGNOFF PASS | PASS / PASS | PASS (28 checks) / PASS (29 checks, goals judged) | release12-chan-signoff-record, release12-top-signoff-record |
| setup at SS with OCV, partition / top | >= 0 ps | +17.1 / +32.8 ps | +17.1 / +64.6 ps | as above |
| hold at SS and FF, partition / top | >= 0 ps | +8.9 / +14.4 ps | +8.9 / +12.9 ps | as above |
| flat setup at SS, flat hold at FF, both modes | >= 0 ps | +17.8 / +7.0 ps | +17.8 / +8.8 ps | release12-checks |
| clock insertion over every `clk_smp` sink, SS / FF | <= 600 ps | 429.7 / 259.2 ps | 428.5 / 258.5 ps | release12-checks |
| clock spread over every `clk_smp` sink, SS / FF | <= 100 ps | 46.0 / 31.7 ps | 44.8 / 31.0 ps | release12-checks |
| hold buffers at the top, each counted once | <= 688, half of 1.1 | 1,377 | 646 | release12-checks (`make check-hold-buffers`) |
| hold buffers on paths to bank SRAM pins | < 335 | 335 | 142 | as above |
| power at TT, workload | <= 122.364 mW | 122.36 mW | 121.93 mW | release12-top-signoff-record (goal) |
| top cell area | <= 2,053.16 um2 | 2,053.16 um2 | 1,997.71 um2 | as above (goal) |
| idle power of the top's own cells and banks at TT | < 6.334 mW | 6.334 mW | 5.895 mW | release12-checks (`make check-idle-power`) |
| whole block idle power at TT | - | 7.134 mW | 6.695 mW | as above |
| bank clock toggles while the branch gate is off | 0 | no branch gate | 0 in the idle window, 0 probe failures in the gate run | release12-checks, `make bench-gates` |
| SLVT share of cells | <= 25% | 3.54% | 3.56% | release12-checks |
| static IR per rail: partition, top, sum | 0.5%, 1.5%, 2% | VDD 0.314, 1.273, 1.587%; VSS 0.344, 1.249, 1.593% | VDD 0.314, 1.273, 1.587%; VSS 0.344, 1.249, 1.592% | both sign-off runs, release12-checks |
| line latency, throughput | <= 300, 256 cycles | 283, 256 | 283, 256 | bench `workload` |
| die area, partition / top | <= 8,500 / 57,650 um2 | 8,494.7 / 57,645 | 8,494.7 / 57,645 | both sign-off runs |
| scan chains | <= 400 flops, shifted | 72, longest 293 | 72, longest 303, all shift (12,996 compares) | release12-checks |
| padding, reserved M7 tracks, clock trunks on M5 and above | no violation | 0, 0, 0 | 0, 0, 0 (longest stub 0.306 um) | release12-checks |
| top's hand-off views against flat timing | optimistic by <= 5 ps | not compared (up to 42 ps optimistic) | 8,896 arcs, largest optimism 0.9 ps | release12-handoff |

The partition's own figures are unchanged from release 1.0. The block has
105,463 placed standard cells, 22,352 in each partition and 16,055 at the top,
with fill, taps and decap left out (run `release12-checks`, SLVT share).

## Release 1.2

The release keeps the channel mask function of release 1.1, now built from
main's own sources, and changes the top's clock and hold repair (plan, section
Release 1.2):

- The 32 bank gates of the line buffer hang below one branch gate, which opens
  in every cycle with a bank access, so the whole bank branch stops while the
  line buffer idles (interface specification, section Clock gating). Its
  enable is a register of its own, and scan shift and test mode open it.
- The bank branch is tapped at the root of the register tree, behind a tap
  buffer that the registers share. The hold pessimism at the bank inputs falls
  from 33.7 to 22.7 ps at SS and from 19.7 to 13.1 ps at FF, against 8.0 and
  4.1 ps of recovery derived from the 1.1 tree.
- The top's scan chains are stitched again by clock leaf once the tree is
  built.
- Hold repair takes 15 ps of margin, and 20 ps at the ports, the SRAM inputs
  and the partition pins, from how far the layout's timer trusted routed hold
  in release 1.0 (record Hold margins).
- The top's hand-off views are written from the flat layout with sign-off's
  parasitics, their clock-to-output arcs take the on-chip variation derates,
  and `make handoff` compares every arc with flat timing. SPEF at TT joins the
  set.

The run record Release 1.2: clock and hold recovery of the top has the
before-and-after table, the hold buffers by endpoint kind and the hold slack
of each class.

### Still open

- Figures at the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and are estimates, as in releases 1.0 and 1.1.
- The mutants that survive are those of release 1.0, argued in the
  verification guide (Nile-IDM verification, section Mutants that survive).
  The survivors were not run again from other start states in release 1.2.
- The thinnest margins are flat hold at FF (+8.8 ps, inside a partition) and
  the partition's hold (+8.9 ps).
- The layout's hold buffer count moves with small changes of placement:
  trial layouts of the bank branch with the same margins gave 591 to 1,043.
  The 646 of this release are 42 below the target.
- The TT timing views and the clock tree path arcs of the top's views are not
  compared with flat timing.

## Earlier releases

Release 1.0 is the clean build of commit 108bda4 (run records Release 1.0 and
Release 1.0 sign-off excerpts). Release 1.1 added `CHAN_MASK`
as an ECO on the routed 1.0 top (run record Release 1.1: channel mask ECO). Both
rebuild from their own commits as the table of releases says.

## Using the repository

You need the ASAP7 kit and the flow scripts of this machine (`$PDK_ROOT`,
`$FLOW_HOME`), the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
the guide in [tools/](tools/).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of the partition and of the top, the channel mask run, the clock gate run with the bank branch probe and its broken line buffers, the bank branch path check on the synthesized top and on broken copies, the FFT unit bench, the four-state reset check, synthesis and placement of the partition, equivalence of its placed netlist with the RTL, early sign-off of both levels, the macro model pin check and the floorplan check |
| `make signoff` | rebuilds both levels from the sources to GDS, runs `signoff --record` on `nile_chan` and `nile_idm`, then the project's own checks and the hand-off set |
| `make release` | the release bars of `signoff` on both levels, on the last build |
| `make checks` | the project's own checks: flat timing, clock insertion and spread, SLVT share, IR sum, the three layout rules, scan shift, the bank branch path, the hold buffer count and idle power |
| `make handoff` | the hand-off set: GDS, LEF, Liberty at SS, TT and FF (the top's in both modes), scan netlist, SPEF at SS, TT and FF and stand-alone SDC of both levels, the rule set-up and report, the comparison of the top's views with flat timing, and a manifest, in `build/handoff` |
| `make clock-share` | the common clock path of the banks and the registers, and its hold pessimism (`SHARE_STAGE` names the stage) |
| `make hold-margins` | the layout timer's hold against the routed top's, by endpoint class |
| `make bench` | every bench run on the RTL in the simulator |
| `make bench-mask` | the channel mask run |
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
| `models/` | behavioural models of the five SRAM macros and of the clock-gate cell, for simulation |
| `model/` | the bit-accurate reference model and golden-vector writer |
| `tb/`, `tests/` | the top-level testbench, its golden vectors, the probes, the idle bench, the FFT unit bench and the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages from floorplan to GDS, by level |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | plan, interface specification, design review, verification, integration notes, pictures |
| `runs/` | the run table and a record of each run that decided something |
