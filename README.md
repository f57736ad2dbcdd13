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

## Using the repository

You need the ASAP7 kit and the flow scripts of this machine (`$PDK_ROOT`,
`$FLOW_HOME`), the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the clock gate run, the FFT unit bench, the four-state reset check, synthesis and placement of the partition, equivalence of its placed netlist with the RTL, early sign-off of both levels, the macro model pin check and the floorplan check |
| `make signoff` | rebuilds both levels from the sources to GDS, runs `signoff --record` on each, then the project's own checks and the hand-off set |
| `make release` | the release bars of `signoff` on both levels, on the last build |
| `make handoff` | GDS, LEF, Liberty at SS, TT and FF, scan netlist, SPEF and stand-alone SDC of both levels, the rule set-up and report, and a manifest, in `build/handoff` |
| `make checks` | the project's own checks on the sign-off outputs: flat timing, clock insertion and skew, SLVT share, IR sum, the three layout rules, scan shift |
| `make bench` | every bench run on the RTL in the simulator |
| `make bench-gates` | the bench runs with probes on every gated clock |
| `make bench-long` | the counter and frame-tag wrap run (about two minutes) |

CI runs `.ci/run`, which calls `make ci`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL: `chan/` the partition, `top/` the top, `common/` SRAM and clock-gate wrappers |
| `models/` | behavioural models of the five SRAM macros and of the clock-gate cell, for simulation |
| `model/` | the bit-accurate reference model and golden-vector writer |
| `tb/`, `tests/` | the top-level testbench, its golden vectors, the FFT unit bench and the four-state check |
| `constraints/` | SDC by level and mode |
| `flow/` | layout stages from floorplan to GDS, by level |
| `scripts/` | the project's own checks and helpers |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | plan, interface specification, design review, integration notes, pictures |
| `runs/` | the run table and a record of each run that decided something |
| `tools/` | everything that names a tool |
