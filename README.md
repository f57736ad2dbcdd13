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

The full-size pictures of both levels are in `doc/images/`, with
`nile_idm_eco_cells.png`, which marks the cells of the release 1.1 ECO.

**Release 1.1, signed off.** Release 1.1 adds the `CHAN_MASK` register as a
functional ECO on the routed release 1.0 top. One `make signoff` in a fresh
clone of commit 8c069e2 rebuilt both 1.0 levels, the ECO and its sign-off
configuration `nile_idm_eco`, and gave SIGNOFF PASS on all three with every
own check passing on the ECO'd layout. Its figures are in the section Release
1.1 below, and the ECO is recorded in `runs/release11_eco.rst`.

**Release 1.0, signed off.** The figures below come from one `make signoff`
run in a fresh clone of commit 108bda4: both levels rebuilt from the sources to
GDS, a whole sign-off run of each with `--record`, the project's own checks and
the hand-off set. Both levels give SIGNOFF PASS, every own check passes and
`signoff/pending` is empty. The release bars of `signoff run --release` were
then run on the same build (`runs/release1.rst`).

## Targets against results

Each figure names the run that made it (rows of `runs/runs.csv`, records in
`runs/`). The runs `release1-chan-signoff-record` and
`release1-top-signoff-record` are the two sign-off runs, and `checks-3` the own
checks on their outputs. Figures that rest on the SRAMs' typical-only timing
and power views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, partition / top | >= 0 ps | +17.1 ps / +44.4 ps | release1-chan-signoff-record, release1-top-signoff-record |
| hold at SS and FF, partition / top | >= 0 ps | +8.9 ps / +13.8 ps | as above |
| flat setup at SS across the hierarchy | >= 0 ps | +17.8 ps | checks-3 |
| flat hold at SS and FF across the hierarchy, both modes | >= 0 ps | +6.7 ps at FF | checks-3 |
| clock insertion over every `clk_smp` sink, SS | <= 600 ps | 429.4 ps (partition pins 178 to 180 ps, inside a partition 248 to 250 ps) | checks-3 |
| clock skew over every `clk_smp` sink, SS | <= 100 ps | 45.7 ps | checks-3 |
| SLVT share of cells | <= 25% | 3.55% | checks-3 |
| static IR per rail: partition, top, sum | 0.5%, 1.5%, 2% | VDD 0.314, 1.273, 1.587%; VSS 0.344, 1.249, 1.592% | both sign-off runs, checks-3 |
| line latency | <= 300 cycles | 283 cycles | bench `workload` in both sign-off runs |
| throughput | 256 cycles a line | 256 cycles | bench `workload` |
| die area, partition / top | <= 8,500 / 57,650 um2 | 8,494.7 / 57,645 um2 | both sign-off runs |
| scan chains | <= 400 flops, shifted | 72 chains, longest 286, all shift | checks-3 |
| padding on cells with five or more signal pins | no violation | 0 | checks-3 |
| reserved M7 tracks | no shape in the keep-out | 0, and a chip wire on every reserved track adds no DRC marker | checks-3 |
| clock trunks on M5 and above | no wire below M5 beyond the pin stub | 0 (longest stubs 0.448 and 0.333 um) | checks-3 |
| partition size | about 27,000 cells | 22,096 placed, 19,810 after synthesis, at `FFT_WIDTH` = 20 | release1-chan-signoff-record |
| top size | about 16,000 cells | 15,416 placed, 7,326 after synthesis | release1-top-signoff-record |

The design is smaller than the estimate of 124,000 placed cells: 103,800
placed standard cells (ties, taps and fill apart), 86,566 after synthesis. No
logic was added to reach the estimate. `FFT_WIDTH` is 20, the width in the
allowed range of 16 to 20 that brings the partition nearest its estimate. The
counts are in the plan, section Cell counts.

## Release 1.0

Release 1.0 is the clean build of commit 108bda4. On it, `make release` ran
`signoff run --release` on both levels, which allows no open item:

```
SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
```

Signed off are both levels at every sign-off check, the project's own checks
on the same layouts and the hand-off set (`make handoff`: GDS, LEF, Liberty,
scan netlists, SPEF and stand-alone SDC of both levels, the rule set-up and
report, listed in `runs/release1.rst`). Still open:

- The timing of paths at the SRAMs, the power and the IR drop rest on the
  SRAMs' typical-only views and are estimates (integration notes, section
  Estimates from the SRAM views).
- The mutants that survive the sign-off bench (8 in the partition's run and 6
  in the top's) are argued one by one in `doc/verification.rst`. The
  clock-gate survivors are caught by the gate run (`make bench-gates`), which
  the sign-off bench may not include.
- The top's hand-off timing views cover `func` mode only, and no typical-corner
  SDC or SPEF is handed off.
- The thinnest margins are flat hold at FF (+6.7 ps) and the partition's hold
  (+8.9 ps).

## Release 1.1

A new APB register `CHAN_MASK` at 0x001C clears the 16-bit field of each
masked channel in the pixels written to the line buffers (Nile-IDM interface
and behaviour, section Registers). The RTL, bench and model changes are
patches in `eco/`, which make applies to a copy of the frozen 1.0 sources, so
`make` still builds and signs off release 1.0 as before. The ECO is a script
on the routed 1.0 top: it brings in only the logic whose function changed,
removes what that replaces, places, repairs and routes only the touched cells
and nets, and stitches the 16 new flops into the top's chains. Its sign-off
configuration `signoff/nile_idm_eco.toml` takes the same locked limits, both
modes, a `[frozen]` table whose start is the routed 1.0 top, and goals on the
cells added, removed and moved.

The figures come from the clean run of commit 8c069e2 (runs
`release11-chan-signoff-record`, `release11-top-signoff-record`,
`release11-eco-signoff-record`, own checks `release11-checks`, hand-off
`release11-handoff`). Both 1.0 levels gave the figures of release 1.0 again.

| target | limit | release 1.0 top | release 1.1 top | run |
|---|---|---|---|---|
| sign-off verdict | SIGNOFF PASS | 29 checks | 30 checks, frozen and goals judged | release11-top-signoff-record, release11-eco-signoff-record |
| setup at SS with OCV | >= 0 ps | +44.4 ps | +32.8 ps | as above |
| hold at SS and FF | >= 0 ps | +13.8 ps | +14.4 ps | as above |
| cells added by the ECO, with hold buffers | <= 400 | - | 338 (180 patch, 158 repair) | release11-eco-signoff-record |
| cells removed | <= the replaced logic (221) | - | 221 | as above |
| cells moved, resized | 0 moved | - | 0, 0 | as above |
| ports, pins, pin order, outline, clock tree | unchanged | - | unchanged, 16 listed new flops on the tree | as above |
| nets rerouted | - | - | 935 | as above |
| flat setup, flat hold at FF | >= 0 ps | +17.8, +6.7 ps | +17.8, +7.0 ps | checks-3, release11-checks |
| clock insertion, spread at SS | <= 600, 100 ps | 429.4, 45.7 ps | 429.7, 46.0 ps | checks-3, release11-checks |
| IR sum per rail | <= 2% | 1.587, 1.592% | 1.587, 1.593% | checks-3, release11-checks |
| power at TT, workload | - | 122.3 mW | 122.4 mW | release1-top-signoff-record, release11-eco-signoff-record |
| scan chains | <= 400 flops, shifted | 72, longest 286 | 72, longest 293, all shift | checks-3, release11-checks |
| mutants, all / control | 26/30, 14/20 | 26/30, 18/20 | 26/30, 19/20 | release1-top-signoff-record, release11-eco-signoff-record |
| line latency, throughput | <= 300, 256 cycles | 283, 256 | 283, 256 | both top runs |

On the same build, `make release` ran `signoff run --release` on the three
configurations, which allows no open item (runs `release11-chan-release`,
`release11-top-release`, `release11-eco-release`):

```
SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
SIGNOFF PASS nile_idm_eco: 31 passed; not applicable: antenna, rebuilt, faults
```

`signoff/pending` is empty. The 1.1 hand-off set (`make handoff`) holds 36
files with the top's timing views in `func` and `shift` mode, and its eight
stand-alone SDC read back equal to sign-off within 0.001 ps.

The 1.1 bench keeps the twelve runs of release 1.0 and adds the channel mask
run. A sign-off bench may have twelve runs at most, so that run is a second
bench in the ECO configuration, where it counts for coverage and mutants;
`make bench-mask` runs it, in CI too. Sign-off's gate-level runs take the
twelve runs only, and the equivalence of the ECO'd netlist with the patched
RTL stands for the channel mask run there.

Still open in release 1.1:

- Figures at the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and are estimates, as in release 1.0.
- The mutants that survive are those of release 1.0, argued in
  `doc/verification.rst`.
- Nothing compares the top's timing views, in either mode, with flat timing,
  and no typical-corner SDC or SPEF is handed off.
- The thinnest margins are flat hold at FF (+7.0 ps) and the partition's hold
  (+8.9 ps).

## Using the repository

You need the ASAP7 kit and the flow scripts of this machine (`$PDK_ROOT`,
`$FLOW_HOME`), the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench, coverage and mutants of the partition and of the release 1.1 top (whose bench holds the twelve 1.0 runs, so it stands for the 1.0 top's, of which lock and design run), the channel mask run, the clock gate run and its broken line buffers, the bank branch path check on the synthesized top and on broken copies, the FFT unit bench, the four-state reset check, synthesis and placement of the partition, equivalence of its placed netlist with the RTL, early sign-off of both levels, the macro model pin check and the floorplan check |
| `make signoff` | rebuilds both levels from the sources to GDS, then the release 1.1 ECO, runs `signoff --record` on `nile_chan`, `nile_idm` and `nile_idm_eco`, then the project's own checks on the ECO'd layout and the 1.1 hand-off set |
| `make release` | the release bars of `signoff` on the three configurations, on the last build |
| `make handoff` | the release 1.1 set: GDS, LEF, Liberty at SS, TT and FF (the top's in both modes), scan netlist, SPEF and stand-alone SDC of both levels, the rule set-up and report, and a manifest, in `build/handoff` |
| `make handoff-1.0` | the release 1.0 set from the 1.0 top, in `build/handoff_1.0` |
| `make layout-eco` | the release 1.1 patch and ECO stages on the routed 1.0 top, to GDS |
| `make checks-eco`, `make checks` | the project's own checks on the ECO'd or the 1.0 layout: flat timing, clock insertion and skew, SLVT share, IR sum, the three layout rules, scan shift |
| `make bench-mask` | the release 1.1 channel mask run on the patched sources |
| `make bench` | every bench run on the RTL in the simulator |
| `make bench-gates` | the bench runs and the channel mask run with probes on every gated clock and on the bank branch gate |
| `make bench-gates-broken` | the gate run on broken copies of the line buffer, which must fail |
| `make check-bank-branch` | the bank clock pins traced back to the branch gate in the routed top (`BRANCH_NETLIST` names another netlist); `-synth` on the synthesized top, `-bad` on broken copies |
| `make bench-long` | the counter and frame-tag wrap run (about two minutes) |

CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `chan/` the partition, `top/` the top, `common/` SRAM and clock-gate wrappers |
| `eco/` | the release 1.1 patches of the RTL, bench and model |
| `models/` | behavioural models of the five SRAM macros and of the clock-gate cell, for simulation |
| `model/` | the bit-accurate reference model and golden-vector writer |
| `tb/`, `tests/` | the top-level testbench, its golden vectors, the FFT unit bench and the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages from floorplan to GDS, by level, and the release 1.1 ECO stages in `flow/eco/` |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | plan, interface specification, design review, integration notes, pictures |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a tool |
