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

**Status: not signed off.** Both levels give SIGNOFF PASS in a whole sign-off
run, and every project check passes except flat timing across the hierarchy,
which misses hold at FF by 3.6 ps on four sample inputs (see `signoff/pending`
and `runs/checks.rst`).

## Targets against results

Each figure names the run that made it (rows of `runs/runs.csv`, records in
`runs/`). The sign-off runs `chan-clklayers-signoff-record` and
`top-clklayers-signoff-record` and the own checks `checks-2` ran on the layouts
built from commit 6c913a1. Figures that rest on the SRAMs' typical-only timing
and power views are estimates.

| target | limit | measured | run |
|---|---|---|---|
| setup at SS with OCV, partition / top | >= 0 ps | +17.1 ps / +74.9 ps | chan-clklayers-signoff-record, top-clklayers-signoff-record |
| hold at SS and FF, partition / top | >= 0 ps | +8.9 ps / +5.0 ps | as above |
| flat setup at SS across the hierarchy, both modes | >= 0 ps | +17.8 ps | checks-2 |
| flat hold at FF across the hierarchy, both modes | >= 0 ps | **missed: -3.6 ps** on 4 endpoints (`smp_data1[*]` to the edge-ring flops) | checks-2 |
| clock insertion over every `clk_smp` sink, SS | <= 600 ps | 478.1 ps (partition pins 175 ps, inside a partition 248 ps) | checks-2 |
| clock skew over every `clk_smp` sink, SS | <= 100 ps | 97.1 ps | checks-2 |
| SLVT share of cells | <= 25% | 3.54% | checks-2 |
| static IR per rail: partition, top, sum | 0.5%, 1.5%, 2% | VDD 0.314, 1.273, 1.587%; VSS 0.344, 1.249, 1.592% | both sign-off runs, checks-2 |
| line latency | <= 300 cycles | 283 cycles | bench `workload` in both sign-off runs |
| throughput | 256 cycles a line | 256 cycles | bench `workload` |
| scan chains | <= 400 flops, shifted | 72 chains, longest 286, all shift | checks-2 |
| padding on cells with five or more signal pins | no violation | 0 | checks-2 |
| reserved M7 tracks | no shape in the keep-out | 0, and a chip wire on every reserved track adds no DRC marker | checks-2 |
| clock trunks on M5 and above | no wire below M5 beyond the pin stub | 0 (longest stubs 0.448 and 0.364 um) | checks-2 |
| partition size | about 27,000 cells | 19,812 after synthesis at `FFT_WIDTH` = 20 | synthesis |
| top size | about 16,000 cells | 7,328 after synthesis | synthesis |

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
| `make handoff` | collects the GDS of both levels, the partition's LEF and Liberty views, the final netlists, SPEF and SDC in `build/handoff` |
| `make checks` | the project's own checks on the sign-off outputs: flat timing, clock insertion and skew, SLVT share, IR sum, the three layout rules, scan shift |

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
