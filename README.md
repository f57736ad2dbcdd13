# Nile-IDM

Nile-IDM is the RF-tagged fluorescence image demodulator of an image-enabled
cell sorter ASIC. Four photodetector channels arrive as 12-bit samples, one
per clock. Every 256-sample pixel period of each channel is windowed and
transformed by a 256-point FFT, the power of each tagged bin becomes a 16-bit
pixel value, and the four channels of a pixel are written into a ring of 32
line slots. Complete lines leave in raster order on a 256-bit valid/ready
stream to the image classifier. The block is built in ASAP7 as four hardened
channel partitions (`nile_chan`) under a top (`nile_idm`). The top comes in
two outlines: the 1.6:1 block of 303.696 by 189.81 um, and the column
derivative `nile_idm_column` of 153.792 by 379.08 um for a tall slot beside
the ADC interface block, with the same partition, RTL, ports and function.

![Routed 1.6:1 top of releases 2.1 and 3.0, with the four partitions, from run release21c-clean-top](doc/images/nile_idm_small.png)
![Routed column derivative of release 3.0, from run release30-clean-column](doc/images/nile_idm_column_small.png)

The full-size pictures of every level are in `doc/images/`.

**Release 3.0 is the current release, built from commit cfc1334.** It adds
the column derivative `nile_idm_column` as a third sign-off configuration
beside the two levels of release 2.1, from one commit. The 1.6:1 block is
release 2.1's, whose final DEFs it equals in every section, and a chip that
takes it needs nothing new. One `make signoff` of cfc1334 in a fresh clone
with an empty home folder, beside the lock, gives SIGNOFF PASS on
`nile_chan` (29 checks), `nile_idm` (30) and `nile_idm_column` (30), and
every own check of both tops passes (runs `release30-clean-*`). `make
release` then passes every release bar on all three (30, 31 and 31 checks,
run `release30-clean-release`). Commits after cfc1334 change the own checks,
which each start from an empty results folder and fail when one of their
scripts fails, a comment in the RTL, the documents and `runs/`. One `make
signoff` of 61eebb5 in a fresh clone gives the same final layouts, sign-off
verdicts and figures, and its hand-off sets, which name that commit, carry
rules reports from the mended check (runs `release30b-clean-*`, run record
Release 3.0: own checks from fresh results).

Release 2.1 is the 1.2 GHz grade of release 2.0 (`clk_smp` at 833 ps for a
1.2 GS/s ADC) with 2.0's function, outline, period and every pin and supply
strap of the top. It took the partition back to the density of release 1.4
and fixed the top's hold at the clock. Its locked bench checks `apb_prdata`
outside reads and catches 26 of the top's 30 drawn mutants and 27 of the
partition's.

## Releases

Each release rebuilds from its own commit in a fresh clone with `make
signoff`, which builds both levels from the sources to GDS, runs `signoff run
--record` on them (and, for release 1.4, makes the change on the routed top and
signs it off too), the project's own checks and the hand-off set, followed by
`make release`, the release bars of `signoff run --release`.

| release | contents | commit | signed off by | rebuild |
|---|---|---|---|---|---|---|
| 1.0 | the block as specified, 1.1 GHz | 108bda4 | clean `make signoff` and `make release` of 108bda4 (runs `release1-*`, run record Release 1.0) | `git checkout 108bda4 && make signoff && make release` |
| 1.1 | adds the `CHAN_MASK` register by an ECO on the routed 1.0 top | 664f3e9 | clean `make signoff` and `make release` of 8c069e2 (runs `release11-*`, run record Release 1.1: channel mask ECO); a fresh clone of 664f3e9, whose later commits touch only documents and records, gave the same verdicts and figures | `git checkout 664f3e9 && make signoff && make release` |
| 1.2 | the 1.1 function in the sources; clock and hold recovery of the top | 866fb95 | clean `make signoff` and `make release` of 866fb95 (runs `release12-*`, run record Release 1.2: clock and hold recovery of the top) | `git checkout 866fb95 && make signoff && make release` |
| 1.3 | spare cells in the base layers of both levels | 22f9ade | clean `make signoff` and `make release` of 22f9ade (runs `release13-*`, run record Release 1.3: spare cells in the base layers) | `git checkout 22f9ade && make signoff && make release` |
| 1.4 | every refused trigger counted in `TRIG_IGNORED`, as a metal-only change on the routed 1.3 top | 0af8949 | clean `make signoff` and `make release` of 0af8949 (runs `release14-*`, run record Release 1.4: every refused trigger counted, in metal alone) | `git checkout 0af8949 && make signoff && make release` |
| 2.0 | the 1.2 GHz grade: `clk_smp` at 833 ps, one more pipeline stage | b85fac8 | clean build of 0bb5efe: `make signoff` targets and `make release` (runs `release20-clean-*`, run record Release 2.0: closing passes at 833 ps); b85fac8 changes only the hold buffer bound, whose check was run again | `git checkout b85fac8 && make signoff && make release` |
| 2.1 | area and hold recovery of the 1.2 GHz grade, with every top pin and supply strap of 2.0 | 2e6558d | clean `make signoff` and `make release` of 2e6558d beside the lock (runs `release21c-clean-*`, run record Release 2.1); its final layouts equal those of the candidate build of b4c4489 (runs `release21b-clean-*`) | `git checkout 2e6558d && make signoff && make release` |
| 3.0 | the column derivative `nile_idm_column` beside the 1.6:1 block of 2.1, whose final DEFs it keeps | cfc1334 | clean `make signoff` and `make release` of cfc1334 beside the lock (runs `release30-clean-*`, run record Release 3.0) | `git checkout cfc1334 && make signoff && make release` |

This commit builds release 3.0 only: the partition, the 1.6:1 top and the
column derivative. Releases 1.0 to 2.1 are built from their own commits, and
their hand-off sets, run records and figures stay there and in `runs/`. The
lock check of an older release passes only beside the lock of its own time:
at b85fac8 (2.0) beside the present lock, `signoff lock` fails on
`tb/nile_tb.sv`, which the lock holds from 2.1 on (run `release21c-lock20`),
and at 2e6558d (2.1) on `signoff/nile_idm_column.limits.toml`, which 3.0
added (run `release30-lock21`).

## Targets against results

Each figure names the run that made it (rows of `runs/runs.csv`, records in
`runs/`). The 2.0 figures are those of the clean build of commit 0bb5efe
(runs `release20-clean-*`). The 2.1 figures are those of the release build of
commit 2e6558d in a fresh clone with an empty home folder (runs
`release21c-clean-*`), whose final layouts equal those of the candidate build
of b4c4489 (runs `release21b-clean-*`). The 1.6:1 block of release 3.0 is
2.1's layout, whose final DEFs the release build of 3.0 equals, and that build
gave every one of its figures again (runs `release30-clean-*`). The column
derivative's figures are those of the build of commit 61eebb5 in a fresh
clone with an empty home folder, beside the lock (runs `release30b-clean-*`),
where the partition's are shared. That build repeats the layouts and figures
of the release build of cfc1334 (runs `release30-clean-*`), whose release bars
it did not run again. Figures that rest on the SRAMs' typical-only timing
and power views are estimates.

| target | limit | release 2.0 | release 2.1 | 2.1 run | column derivative, release 3.0 | 3.0 run |
|---|---|---|---|---|---|---|
| sign-off verdict, partition / top | SIGNOFF PASS | PASS (28) / PASS (30); release bars PASS | PASS (29) / PASS (30); release bars PASS (30) / PASS (31) | release21c-clean-chan, release21c-clean-top, release21c-clean-release | PASS (30); release bars PASS (31) | release30b-clean-column, release30-clean-release |
| mutants caught, partition / top | 26 of 30 and 14 of 20 | 26 / 26 of 30; 15 / 18 of 20 | 27 / 26 of 30; 15 / 18 of 20 (17 by the locked bench alone) | release21c-clean-chan, release21c-clean-top | 26 of 30; 18 of 20 (17 by the locked bench alone) | release30b-clean-column, release30-clean-release |
| setup at SS with OCV, partition / top | >= 0 ps | +12.3 / +37.1 ps | +25.5 / +35.2 ps | as above | +46.3 ps at the top | release30b-clean-column |
| hold at FF, partition / top | >= 0 ps; top >= +10 ps (2.1) | +9.9 / +6.8 ps | +8.6 / +12.7 ps | as above | +13.5 ps at the top, both modes | release30b-clean-column |
| the ECO's hold at FF against sign-off's, worst ends of both modes | within 1 ps (2.1) | not measured | 0.06 ps over 44 ends | release21c-clean-checks | 0.04 ps over 40 ends | release30b-clean-checks |
| top pins against release 2.0's | every signal pin and supply strap equal (2.1) | the 2.0 layout | 567 of 567 pins and 100 of 100 straps equal | as above | 567 pins and 50 straps equal to its own tables | release30b-clean-checks |
| flat setup at SS, flat hold at FF, both modes | >= 0 ps; hold >= +9 ps (2.1) | +6.2 / +6.9 ps | +12.3 / +12.3 ps | as above | +18.9 / +12.3 ps | release30b-clean-checks |
| clock insertion over every `clk_smp` sink, SS / FF | <= 600 ps | 433.1 / 265.0 ps | 435.1 / 265.1 ps | as above | 493.7 / 301.4 ps (partition pins 243.1 ps, budget 280) | release30b-clean-checks |
| clock spread over every `clk_smp` sink, SS / FF | <= 100 ps | 52.5 / 38.7 ps | 76.9 / 46.5 ps | as above | 76.4 / 45.4 ps | release30b-clean-checks |
| clock trunks on M5 and above, padding, reserved M7 tracks | no violation | 0, 0, 0 | 0, 0, 0 (longest stub 0.454 and 0.347 um) | as above | 0, 0, 0 (longest stub 0.310 um) | release30b-clean-checks |
| SLVT share of cells | <= 25% | 3.48% | 6.97% | as above | 6.93% | release30b-clean-checks |
| static IR per rail: partition, top, sum | 0.5%, 1.5%, 2% | VDD 0.338, 1.367, 1.705%; VSS 0.370, 1.341, 1.712% | VDD 0.338, 1.366, 1.704%; VSS 0.370, 1.340, 1.710% | sign-off runs, release21c-clean-checks | VDD 0.338, 1.340, 1.678%; VSS 0.370, 1.233, 1.603% | release30b-clean-column, release30b-clean-checks |
| power at TT, workload, partition / top | <= 19.34 / 139.72 mW | 18.129 / 131.71 mW | 18.111 / 131.59 mW | sign-off runs (goals) | 131.47 mW (limit 132.05) | release30b-clean-column (goals) |
| own cells' power at TT (`power_mw - macro_power_mw`), partition / top | <= 1.36 / 4.69 mW (2.1) | 1.334 / 4.602 mW | 1.316 / 4.562 mW | sign-off runs (goals) | 4.435 mW (limit 5.02) | release30b-clean-column (goals) |
| idle power of the top's own cells and banks at TT | <= 6.49 mW | 6.311 mW | 6.254 mW | release21c-clean-checks | 6.203 mW | release30b-clean-checks |
| hold buffers at the top, each counted once | <= 675 (2.1) | 817 | 576 | as above | 654 | release30b-clean-checks |
| spares, partition / top, reach | 1.5% of the base, 10% flops; <= 24 um | 374 / 1,445; 21.6 / 20.6 um | 374 / 1,445 (1.69% / 10.42%, 11.8% flops); 20.6 / 20.7 um | as above | 1,411 (9.73%, 11.8% flops); 20.7 um | release30b-clean-checks |
| scan chains | <= 400 flops, shifted | 72, longest 295, 1,025 and 12,367 compares | 72, longest 297, 1,035 and 13,183 compares | as above | 72, longest 304, 13,687 compares | release30b-clean-checks |
| DRC | no violation beyond a stock block's rules | 0 (13,651 and 43,756 stock markers) | 0 (13,322 and 43,234 stock markers) | sign-off runs | 0 (43,835 stock markers) | release30b-clean-column |
| line latency, throughput | <= 300, 256 cycles | 284, 256 | 284, 256 | bench `workload` in the sign-off runs | 284, 256 | bench `workload` in release30b-clean-column |
| die area, partition / top | <= 8,500 / 57,650 um2 | 8,494.7 / 57,645 | 8,494.7 / 57,645 | sign-off runs | 58,299 um2, 153.792 x 379.08 um (slot 175 x 380 um, 66,500 um2) | release30b-clean-column |
| partition utilization at global placement | 54 +/- 4%; <= 56.5% (2.1) | 58.0% | 55.9% | placement log of release21c-clean-chan | the 2.1 partition | - |
| placed setup at SS, partition | >= -42 ps | +4.8 ps | +20.0 ps | release21-area-step3 | +45.6 ps at the top, +20.0 ps flat | release30a-place |
| top's hand-off views against flat timing | optimistic by <= 5 ps | 13,404 arcs at SS, TT and FF in both modes; 1.0 ps (data), 0.4 ps (clock path) | 13,404 arcs; 0.7 ps (data), 0.5 ps (clock path) | release21c-clean-handoff | 13,404 arcs; 0.9 ps (data), 0.5 ps (clock path) | release30b-clean-handoff-column |

The 2.1 partition holds 22,904 placed standard cells and the top 16,680
(sign-off runs, placed cells), against 24,272 and 17,182 in 2.0. The frame
end after the last line's strobe was not measured again: release 2.1 adds or
removes no stage, so it stays 535 cycles (release 2.0).

## Release 3.0: the column derivative

Release 3.0 adds the column derivative as a third sign-off configuration,
built from the same commit as the 1.6:1 block (implementation plan, section
Release 3.0: the column derivative; design review rows R30-1 to R30-4 and
R12-1 to R12-7). It is the `nile_idm` module, unchanged, in a die of 153.792
by 379.08 um for a slot of at most 175 by 380 um. The four partitions stand in
one column at the west, the 16 banks in two columns of eight east of them
with each output lane's cluster beside its `out_data` pins, and the registers
that write the banks in a middle band at the second channel. The clock trunk
splits at the second channel into equal branches to the first and third
channels. The 1.6:1 block's final DEFs equal release 2.1's in every section,
in the development build (run `release30a-def-compare`) and in the release
build (run `release30-clean-def-compare`).

The changes:

- The top's grid, port buffers, clock, match, scan order and bump sites are
  procedures and steps in `flow/common`, shared by both tops, and the
  derivative's own scripts in `flow/nile_idm_column` place its partitions,
  banks, pins, register groups and trunk. Its constraints source the top's.
- `make signoff` signs off all three configurations, runs the own checks of
  both tops (`checks`, `checks-column`) and writes both hand-off sets
  (`handoff`, `handoff-column`). CI runs the derivative's lock and design
  checks, its early sign-off and its floorplan check, which a copy taller
  than the slot must fail.
- The derivative's pins are held to its own tables,
  `flow/nile_idm_column/pins.tsv` and `supply_pins.tsv`, written from its
  build, so that a later release can keep them.

Three passes in the development build closed the derivative (run record
Release 3.0: the column derivative's first passes). The first missed flat
setup at SS by 7.7 ps on `out_ready` and the clock layer rule by a 0.63 um
jog, and the second flat setup by 10.7 ps on `scan_in[69]` and the hold buffer
bound with 683. Each was fixed at its cause (plan, section First full passes),
and the release build repeats the third pass's layout exactly.

### Still open

- The spread over every sink grows with the sample input flops, which are
  leaves of the top's tree beside the partitions, about 260 um from its root:
  76.4 ps at SS against the 100 ps limit, and 84.0 ps in the second pass.
- The clock layer rule at the derivative rests on the placement of the branch
  buffers and the width of the middle band, which five trials set. The rule is
  placement-sensitive there, as at the 1.6:1 top.
- The derivative's frozen outline, 153.792 by 379.08 um, is a goal of its own
  configuration. The locked limits hold the slot's 66,500 um² only.
- The port timing of the derivative is its own: the mean register arrival is
  54.8 ps later at SS than in the 1.6:1 block (integration notes, section
  Column derivative). The derivative's view arcs were not compared with the
  1.6:1 block's.
- The open items of release 2.1 below stand for both tops.

## Release 2.1

Release 2.1 wins back the margin that the 1.2 GHz grade cost, with the
function, pins, outline and period of 2.0 (implementation plan, sections
Release 2.1: area and hold recovery, Release 2.1: pins of release 2.0, ECO
timing and the read data, and Release 2.1: the release). The plan was
reviewed before the RTL and the flow changed (design review rows R21-1 to
R21-5, R9-1 to R9-13, R21b-1 to R21b-5, R10-1 to R10-9 and R11-1 to R11-8).
The changes:

- The partition's twiddle tables are folded into one first-octant table with
  its swap and sign ahead of the `cosine` and `sine` registers, the twiddle
  products are sized to the coefficients' range, and only the carry of their
  low 14 bits is registered. Every pixel stays bit for bit. The partition
  synthesizes to 4,047.1 um² from 4,178.5 um² (`chan_fft` 2,849.4 from
  2,979.4 um²), and reads 55.9% at global placement with placed setup
  +20.0 ps (run record Release 2.1: partition area).
- Every pin of the top is placed from `flow/nile_idm/pins.tsv`, which
  `scripts/pin_table.py` writes from the release 2.0 build at its commit, with
  the supply straps in `flow/nile_idm/supply_pins.tsv`. The floorplan stops on
  a pin off its row, `make check-pins` compares the final DEF and LEF with
  both tables, and CI holds the table against the synthesized ports. A chip
  routed to 2.0 takes 2.1 without routing again, but its port timing moves
  with the top's clock (integration notes, section Release 2.1: pins of 2.0
  and port timing).
- The top's registers are matched 30 ps at SS ahead of the partitions', which
  moves the pixel hop's spare setup to its hold. When the top's own tree comes
  out too slow for that lead, the partitions' branches are delayed instead.
- The routed top is extracted by sign-off, and the timing ECO pads each end
  that misses 12 ps of hold at FF, found per mode in sessions of one corner
  with the parasitics read before the constraints, as sign-off reads them.
  After its routing it extracts the layout as sign-off does, and `make
  hold-agreement` holds its figures to sign-off's within 1 ps (run records
  Release 2.1: top hold at the clock, and Release 2.1: the ECO's hold timing
  against sign-off).
- The global router takes half the M5 capacity beside the bank pin edges, and
  the clock stage gathers clock gates like tree stages, brings the drivers of
  the partition's fixed gates up against them, and keeps the top's stage pins
  0.65 um from the M5 strap centres, which the clock layer rule needed.
- The interface specification holds `apb_prdata` at 0 outside a read's
  completion, and the locked bench checks it in every run that begins with
  both resets (verification guide, section Read data outside reads). Top
  mutant 5, which the case catches, and partition mutant 24 of 2.0, which the
  unit-gain case of `unmap` catches, are faults of the sign-off
  configurations pinned to those runs, and CI runs them. CI also makes every
  bench run on the RTL from an unknown start.
- The checks hold the 2.1 targets: 56.5% in the floorplan check, 675 hold
  buffers with the ECO's pads counted, 9 ps of flat hold at FF, sign-off goals
  for the top's hold at FF and the own cells' power, the pins of 2.0 and the
  ECO's agreement with sign-off.
- The hand-off views of the top are written from the ECO's final database.
- One procedure lists the strips beside the bank pin edges for both the
  placement keep-out and the M5 cut. The release build's final DEFs equal the
  candidate build's in every section (`make def-compare`), and the hand-off
  GDS files hold the same shapes.

The top's hold buffers by class (`make check-hold-buffers`, with the first
2.0 pass rebuilt from its commit):

| class | first 2.0 pass | release 2.0 | first 2.1 build | release 2.1 |
|---|---|---|---|---|---|---|
| bank write and read ports | 28 | 173 | 129 | 160 |
| steering flops (pixel hop) | 271 | 296 | 120 | 95 |
| sample inputs | 107 | 105 | 81 | 110 |
| crossings (`u_handshake`, `u_regs`) | 62 | 72 | 19 | 14 |
| partition input pins | 0 | 0 | 60 | 61 |
| other flop D pins | 3 | 9 | 8 | 24 |
| scan inputs | 112 | 116 | 108 | 112 |
| output ports | 36 | 46 | 0 | 0 |
| total | 619 | 817 | 525 | 576 |

### Still open

- The top meets its mutant bar with no margin: 26 of 30 against 26. Survivor
  29 inverts a bit of twiddle 1's low clamp value, which no port can reach,
  and sign-off's proof of it did not finish. It stays listed in the
  verification guide with its bound.
- The twiddle steps 2 and 3 rest on the FFT unit bench at every width and the
  locked bench, not on a proof: the equivalence checker ended without an
  answer on the changed product registers.
- The port timing is not 2.0's: the top's registers arrive 23.3 ps earlier at
  SS and 13.7 ps earlier at FF than in the 2.0 build, and 7,326 of the
  8,960 hand-off view arcs compared moved by more than 5 ps
  (`runs/release21b_port_arcs.tsv`). A chip that closed on 2.0 must time its
  ports to the 2.1 views again. The arcs are compared at one table point and
  without TT.
- The clock layer rule follows the top's placement closely. The first build
  with the 2.0 pins broke it in the M5-filled strips beside the bank pins,
  which the M5 cut there mended; the kept settings are not shown to hold for
  another placement. The partitions' match behind a late top tree was
  exercised in a trial build only (`release21b-pins-c`); the release build's
  tree met its aim.
- The ECO's timer reads the bank write gates' clock arc about 0.9 ps faster
  than sign-off's timer, so the write enables of 9 of 16 banks read 0.84 to
  0.94 ps more hold in the ECO than in sign-off, near the 1 ps bound. They lay
  above the ECO's margin.
- The spread over every `clk_smp` sink grows to 76.9 ps at SS with the top's
  lead (limit 100). The partition's own hold at FF is +8.6 ps on
  `smp_period`, below 2.0's +9.9 ps, while flat hold at FF reads +12.3 ps.
- The SLVT share rises to 6.97% (8.23% in the partition), from 3.48%.
- The `min_pulse_width` arcs of the top's views are not compared with the
  layout, since the flat timer reports no pulse-width check there. The frame
  end and `LAT_CHAN` were not measured in 2.1.
- On a top with one more APB reset stage the read data check fails from X in
  every run (`release21c-reset-stage`). That copy was not run from random
  starts, in which the read data register may already hold 0.
- Figures at the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and are estimates.

## Release 2.0

Release 2.0 is the 1.2 GHz grade of release 1.4 (implementation plan,
section Release 2.0: the 1.2 GHz grade). Release 1.4's change was folded into
the sources and proved equal to the routed 1.4 top's netlist, and the routed
1.4 layouts were timed at 833 ps as the baseline (run records Release 2.0:
release 1.4 folded into the sources, and Release 2.0 baseline: the 1.4 layouts
at 833 ps). The changes:

- The partition registers the coefficient SRAM's read before the window
  multiply, from a delayed strobe with the address two cycles ahead. This
  adds one cycle: line latency 284, `LAT_CHAN` 279, frame end 535 cycles.
- The FFT's butterflies round inside their adders and clamp from the sum's top
  bits, and the twiddle sums take their rounding half inside the leading
  product.
- The top takes the line-accept pulse that frees a slot from a flop beside
  `out_ready`.
- Synthesis times its estimate with the 5% OCV of the constraints, the
  partition keeps its released outline instead of sizing it from the netlist,
  and the flow's own mode times `scan_en` at the shift budget.
- Spare groups are placed for the 24 um reach of 833 ps, and the placement
  stage measures the reach of the legalized spares itself.
- Chains end on no synchronizer stage, also one behind a reset gate, and the
  sample inputs get 15 ps of hold margin in the flow.
- The clock stage moves each last-stage buffer of a clock trunk up against a
  close sibling, and the top's upper tree stages out of the bank array, which
  met the clock layer rule at both levels and kept the top's drop within its
  share. The top's hold buffers (817) are reported without the bound of
  releases 1.2 to 1.4.
- The hand-off comparison covers SS, TT and FF and the clock tree path arcs,
  which now carry the OCV derates.

The RTL is frozen at commit 3cd6369, placed within 5% of 833 ps at both levels
and flat (run record Release 2.0: the 2.0 RTL placed at 833 ps). The design
review rows R20-1 to R20-7 and R8-1 to R8-4 (Nile-IDM design review) hold the
findings on the plan. The run record Release 2.0: closing passes at 833 ps
has the passes, what failed on the way and the table of 1.4 against 2.0.

## Release 1.4

Release 1.4 makes `TRIG_IGNORED` count every trigger after the hold-off that
is not accepted. It was made in metal alone on the routed release 1.3 top
with three spare cells of group `g43` (run record Release 1.4: every refused
trigger counted, in metal alone). Its ECO stages, patches and configuration
stay at commit 0af8949, from which it is rebuilt. From release 2.0 the
sources hold its function.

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
| `make ci` | the test command: lock, design, bench, faults, coverage and mutants of both levels, the lock and design checks of the column derivative, the channel mask run, the clock gate run with the bank branch probe and its broken line buffers, the bank branch path check on the synthesized top and on broken copies, the FFT unit bench, the four-state reset check, synthesis and placement of the partition at 833 ps, equivalence of its placed netlist with the RTL, early sign-off of all three configurations, the macro model pin check, the floorplan checks of the partition and of the placed derivative (and of a copy taller than its slot, which must fail) and the top's pin table against its synthesized ports |
| `make signoff` | rebuilds both levels and the column derivative from the sources to GDS, with the hold ECO of each top on sign-off's parasitics of its routed layout, runs `signoff --record` on `nile_chan`, `nile_idm` and `nile_idm_column`, then the own checks, the channel mask run and the hand-off set |
| `make release` | the release bars of `signoff` on all three configurations, on the last build |
| `make checks-column` | the top's own checks on the column derivative's layout and sign-off run, with its clock insertion shares, and its pins against its tables |
| `make handoff-column` | the derivative's hand-off set in `build/handoff_column`, with the files of the 1.6:1 set under the name `nile_idm_column` |
| `make pin-table-column PIN_TABLE_BUILD=DIR`, `make check-pins-column` | the derivative's pin and supply tables, written from a checkout of this commit with its build; the final DEF and abstract against them; `-bad` on moved copies |
| `make place-column`, `make layout-column`, `make eco-column` | the derivative's layout to global placement, to GDS, and its timing ECO |
| `make placed-classes PLACED_TOP=nile_idm_column` | the worst placed path of each class of the top's paths at SS; `check-placed-flat` takes the same `PLACED_TOP` |
| `make checks` | the project's own checks, each from an empty results folder: flat timing, clock insertion and spread, SLVT share, IR sum, the three layout rules, scan shift, the bank branch path, the hold buffer count, idle power, spares, the top's pins against the pin tables and the ECO's hold against sign-off's |
| `make handoff` | the hand-off set: GDS, LEF, Liberty at SS, TT and FF (the top's in both modes), scan netlist, SPEF at SS, TT and FF and stand-alone SDC of both levels, the rule set-up and report, the comparison of the top's views with flat timing at SS, TT and FF, and a manifest, in `build/handoff` |
| `make baseline-833` | the routed release 1.4 layouts timed at 833 ps, by class of path (`BASELINE_RUN` names the 1.4 build) |
| `make check-placed-flat` | flat timing of both placed levels at SS with placement parasitics |
| `make bench` | every bench run on the RTL in the simulator, at the design's period |
| `make bench-mask` | the channel mask run |
| `make bench-reset-stage` | every bench run from an unknown start on a copy of the top with one more APB reset stage, reporting where the read data check fails |
| `make bench-gates` | the bench runs and the channel mask run with probes on every gated clock and on the bank branch gate |
| `make bench-gates-broken` | the gate run on broken copies of the line buffer, which must fail |
| `make check-bank-branch` | the bank clock pins traced back to the branch gate in the routed top (`BRANCH_NETLIST` names another netlist); `-synth` on the synthesized top, `-bad` on broken copies |
| `make check-hold-buffers`, `make check-idle-power` | the hold buffer count and the idle power; `-bad` runs them on bad inputs, which must fail |
| `make clock-share` | the common clock path of the banks and the registers, and its hold pessimism (`SHARE_STAGE` names the stage) |
| `make hold-margins` | the layout timer's hold against the routed top's, by endpoint class |
| `make eco-chan`, `make eco-top` | a timing ECO on the routed level from the parasitics of its last sign-off run |
| `make pin-table PIN_TABLE_BUILD=DIR` | the top's pin and supply tables, written again from a release 2.0 checkout with its build |
| `make check-pins`, `make pin-table-ports` | the final top's pins and straps against the tables; the tables against the synthesized ports; `-bad` on moved copies |
| `make hold-agreement` | the ECO's hold figures at FF against sign-off's of the last run; `-bad` on a raised slack |
| `make port-timing PORT_BUILD=DIR`, `make port-arcs PORT_BASE=DIR PORT_NEW=DIR` | the clock arrivals at the top's port registers of a build (`PORT_TOP=nile_idm_column` for the derivative), and the hand-off view arcs that moved by more than 5 ps between two builds; `port-mean-bad` runs the arrivals without the readout's registers, which must fail |
| `make def-compare DEF_BASE=DIR` | both levels' final DEFs against those of another build folder, section by section; `-bad` on a copy with one cell moved |
| `make bench-long` | the counter and frame-tag wrap run (about two minutes) |

CI runs `.ci/run`, which calls `make ci`. On a fresh clone with an empty home
folder it passed in 967 s on d130492 (run `release30c-ci`), with the faults of
both levels, every bench run from an unknown start, and the derivative's
placement and floorplan check.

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
