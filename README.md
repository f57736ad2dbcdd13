# Nile-IDM

Nile-IDM is the RF-tagged fluorescence image demodulator of an image-enabled
cell sorter ASIC. Four photodetector channels arrive as 12-bit samples at
1.1 GS/s. Every 256-sample pixel period of each channel is windowed and
transformed by a 256-point FFT, the power of each tagged bin becomes a 16-bit
pixel value, and the four channels of a pixel are written into a ring of 32
line slots. Complete lines leave in raster order on a 256-bit valid/ready
stream to the image classifier. The block is built in ASAP7 at 1.1 GHz as four
hardened channel partitions (`nile_chan`) under a top (`nile_idm`).

![Routed top with the four partitions](doc/images/nile_idm_final.png)

**Status: not signed off.** The partition passes every sign-off check that has
run on it except the record of its figures; the top's first whole sign-off run
and several of the project's own checks are still open (see below and
`signoff/pending`).

## Targets against results

Each figure names the run that made it (rows of `runs/runs.csv`, records in
`runs/`). Figures that rest on the SRAMs' typical-only timing and power views
are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, partition | >= 0 ps | +15.4 ps | chan-w20-signoff-full3 |
| hold (worst of SS and FF), partition | >= 0 ps | +10.8 ps | chan-w20-signoff-full3 |
| setup at SS with OCV, top | >= 0 ps | +95.3 ps | top-w20-signoff-pe4 |
| hold (worst of SS and FF), top | >= 0 ps | +12.1 ps | top-w20-signoff-pe4 |
| flat setup and hold across the hierarchy | >= 0 ps | open: first figures (+1.8 ps setup, +8.3 ps hold at FF) came from development inputs, not sign-off parasitics | own check, not yet run on sign-off outputs |
| clock insertion, all `clk_smp` sinks, SS | <= 600 ps | 453 ps (partition alone 201 ps) | flat clock check on development inputs; chan-w20-signoff-full3 |
| clock skew, all `clk_smp` sinks | <= 100 ps | 75 ps (partition alone 18 ps) | as above |
| SLVT share of cells | <= 25% | 3.6% | own check on the first routed layouts |
| static IR, partition | <= 0.5% | 0.344% (VSS), 0.314% (VDD) | chan-w20-signoff-full3 |
| static IR, top, and the sum | <= 1.5%, <= 2% | open: the top's whole run has not finished | |
| line latency | <= 300 cycles | 283 cycles | bench `workload`, chan-w20-signoff-full3 |
| throughput | 256 cycles a line | 256 cycles | bench `workload` |
| scan chains | <= 400 flops | 167 (partition), 286 (top), every chain shifted | own scan check on the first routed layouts |
| padding and reserved M7 tracks | no violation | none | own rule checks |
| clock layers (M5 and up) | no wire below M5 | open: 10 stubs in the partition, 21 in the top | own rule check |
| partition size | about 27,000 cells | 19,812 cells after synthesis at `FFT_WIDTH` = 20 | synthesis |
| top size | about 16,000 cells | 7,345 cells after synthesis | synthesis |

The design is smaller than the estimate of 124,000 cells: about 86,000 cells
after synthesis. No logic was added to reach the estimate. `FFT_WIDTH` is 20,
the width in the allowed range of 16 to 20 that brings the partition nearest
its estimate.

## Using the repository

You need the ASAP7 kit and the flow scripts of this machine (`$PDK_ROOT`,
`$FLOW_HOME`), the sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools listed with their versions in
[tools/README.rst](tools/README.rst).

| command | what it does |
|---|---|
| `make ci` | the test command: lock, design, bench and mutants at both levels, the FFT unit bench, the four-state reset check, synthesis and placement of the partition, equivalence of its placed netlist with the RTL, early sign-off of both levels, the macro model pin check and the floorplan check |
| `make signoff` | rebuilds both levels from the sources to GDS, runs `signoff` on each and then the project's own checks |
| `make bench` | every bench run on the RTL in the simulator |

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
