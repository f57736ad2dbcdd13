Nile-IDM integration notes
==========================

Nile-IDM is delivered as a hard block of 303.696 by 189.81 um for the cell
sorter ASIC. Four copies of the channel partition fill a 2 by 2 block at its
west end, and the 16 line-buffer banks fill the region east of them. The
samples arrive from the ADC interface block on the west edge, and image lines
leave for the image classifier from the east edge. The behaviour at the ports
is specified in Nile-IDM interface and behaviour.

The block is delivered as release 3.0 of the 1.2 GHz grade, built from commit
cfc1334. Release 3.0 holds the 1.6:1 block of release 2.1 (commit 2e6558d),
whose final layouts it equals section by section, and adds the column
derivative for a tall slot (section Column derivative). A chip that takes the
1.6:1 block needs nothing new. All three configurations sign off and pass the
release bars with the locked testbench, which checks ``apb_prdata`` outside
reads (Nile-IDM verification, section Read data outside reads), in runs
``release30-clean-chan``, ``release30-clean-top``, ``release30-clean-column``
and ``release30-clean-release``. The hand-off sets are built from commit
61eebb5, which gives the same layouts and figures (runs
``release30b-clean-*``), and each manifest names that commit. The 1.6:1
block's figures below are those of release 2.1, which the 3.0 build gave
again.

Release 2.1 keeps the function, ports, outline, port budgets, latency and
period of release 2.0, and every pin and supply strap of the top is where
release 2.0 put it, so a chip routed to 2.0 takes 2.1 without routing to the
block again. The port timing is not 2.0's, because the top's registers are
now clocked ahead of the partitions (section Release 2.1: pins of 2.0 and port
timing). The partition's own pins, inside the block, may differ from 2.0's.

Release 2.0 runs ``clk_smp`` at 833 ps where release 1.4 ran at 909 ps, with
one more cycle of latency. Release 1.4 changed one rule of ``TRIG_IGNORED``,
which now counts every trigger after the hold-off that is not accepted, so that
``FRAME_COUNT`` plus ``TRIG_IGNORED`` equals the trigger pulses seen (interface
specification, section Frames, Trigger count). That change was made in metal
alone on the routed release 1.3 top, and from release 2.0 the sources hold it.
Release 1.3 added the spare cells to the base layers of both levels, release
1.2 rebuilt the top's clock tree, bank clock gating, scan chains and hold
repair, and release 1.1 added the ``CHAN_MASK`` register.

The figures below come from one clean ``make signoff`` and ``make release`` of
commit 2e6558d in a fresh clone: the sign-off runs ``release21c-clean-chan``
and ``release21c-clean-top``, the own checks ``release21c-clean-checks``, the
hand-off set ``release21c-clean-handoff`` and the release bars
``release21c-clean-release``. Its final layouts equal those of the candidate
build of b4c4489 (runs ``release21b-clean-*``), and its timing views equal
that build's by their hashes in the manifest, so the port figures measured on
the candidate build hold for release 2.1. A figure that this build does not
give is marked as not measured in 2.1, with the older figure and its release.
Positions are in um from the block's lower left corner, with the block
unrotated (R0).

Placement and pins
------------------

The block is a 1.6:1 rectangle with the wide side horizontal. Pins on the west
and east edges are on M4, and pins on the north and south edges are on M5. Each
port sits on the edge that faces its neighbour, and the positions below are pin
centres, equal in the release 2.0 and 2.1 layouts. ``flow/nile_idm/pins.tsv``
gives the rectangle of every pin and ``flow/nile_idm/supply_pins.tsv`` the VDD
and VSS straps, both written by script from the release 2.0 build.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
     - neighbour
     - budget in ``func``
   * - west
     - ``smp_data0``
     - y = 50.7 to 51.8
     - ADC interface block, adjacent
     - input 320 ps
   * - west
     - ``smp_data1``, ``rst_smp_n``, ``smp_period``, ``smp_data3``
     - y = 89.5 to 100.4, in the horizontal channel between the partitions
     - ADC interface block
     - input 320 ps, ``rst_smp_n`` asynchronous
   * - west
     - ``smp_data2``
     - y = 138.1 to 139.2
     - ADC interface block
     - input 320 ps
   * - south
     - ``clk_smp``
     - x = 2.0
     - ADC interface block
     -
   * - south
     - ``scan_in`` and ``scan_out`` bits 15:0 and 31:16
     - x = 17.8 to 89.6 and 132.3 to 204.1, under ``u_chan0`` and ``u_chan1``
     - scan controller
     - 40% of the ``clk_smp`` period
   * - south
     - ``scan_en``, ``test_mode``
     - x = 225.3 and 225.4
     - scan controller
     - 40% of the ``clk_smp`` period
   * - south
     - ``scan_out`` bits 71:64
     - x = 225.5 to 226.1
     - scan controller
     - 40% of the period of the chain's clock
   * - south
     - ``scan_in`` bits 71:64
     - x = 299.7 to 301.3
     - scan controller
     - 40% of the period of the chain's clock
   * - north
     - ``scan_in`` and ``scan_out`` bits 47:32 and 63:48
     - x = 17.8 to 89.6 and 132.3 to 204.1, over ``u_chan2`` and ``u_chan3``
     - scan controller
     - 40% of the ``clk_smp`` period
   * - north
     - ``trig_event``
     - x = 225.4
     - cell-event detector
     - input 400 ps
   * - north
     - ``apb_*``, with ``apb_presetn`` at x = 234.7 and ``apb_pclk`` at
       x = 230.7
     - x = 225.5 to 300.3
     - APB interconnect
     - input and output 4.0 ns, ``apb_presetn`` asynchronous
   * - east
     - ``out_data``, lane i (bits 64i+63 to 64i) beside bank row i
     - lane 0 at y = 2.4 to 31.6, lane 1 at 38.5 to 50.0, lane 2 at
       74.6 to 87.2, lane 3 at 110.7 to 121.1
     - image classifier, across the die
     - output 450 ps
   * - east
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_tag``
     - y = 146.8 to 148.6
     - image classifier
     - output 450 ps, ``out_ready`` input 450 ps

A budget is the part of the period that the outside of the block may use,
counted from the mean clock arrival at the block's registers (see Clock). The
minimum delay is 0 on every port. Scan bits 71:70 belong to ``apb_pclk``
chains, so their budget in ``func`` mode is 4.0 ns, and every other scan port
gets 333.2 ps. In ``shift`` mode every port gets 40% of the 5.0 ns shift
period, which is 2.0 ns. Every port but the two clocks is registered or
buffered just inside its pin.

Flat timing across the hierarchy meets these budgets with the partitions'
registers included. In run ``release21c-clean-checks`` the least setup slack at
SS is +12.3 ps in ``func`` mode, from ``out_ready`` to
``u_readout.outstanding[0]``, and the least hold slack at FF is +12.3 ps in
both modes, on a path inside a partition copy from
``u_chan1/u_fft.u_delay_5.taps[1][29]`` to
``u_chan1/u_fft.u_delay_5.taps[2][29]``. The flat hold bound is +9.0 ps.

Clock
-----

``clk_smp`` enters at the south edge beside the southwest corner. A buffered
trunk runs up the west ring and along the horizontal channel to the crossing of
the two channels. From there four equal branches feed the partition clock
pins, and a fifth, delay-matched branch feeds the top's own registers. The
line buffer's branch gate is tapped at the root of the top's register tree
and clocks the 32 bank gates, so the whole bank branch stops while no bank is
accessed. ``apb_pclk`` enters on the north edge and is asynchronous to
``clk_smp``.

Run ``release21c-clean-checks`` measured the ``clk_smp`` tree over all of its
12,693 sinks (flops and SRAM clock pins, write clocks included), as late
arrivals with the OCV derate. The 346 spare flops are not counted, since their
clocks are tied.

.. list-table::
   :header-rows: 1

   * - ``clk_smp`` from the clock pin
     - SS
     - FF
   * - to the four partition clock pins
     - 178.4 to 178.9 ps
     - 111.9 to 112.4 ps
   * - inside a partition, largest of each copy
     - 255.6 to 256.2 ps
     - 152.3 to 152.6 ps
   * - to the top's own registers and bank clock pins
     - 358.2 to 383.3 ps
     - 218.6 to 240.5 ps
   * - to every sink
     - 358.2 to 435.1 ps
     - 218.6 to 265.1 ps
   * - spread over every sink
     - 76.9 ps
     - 46.5 ps

The limits are 600 ps of insertion and 100 ps of spread at SS. The latest sink
is the coefficient SRAM clock of ``u_chan2`` and the earliest the clock pin of
the top's register ``u_linebuf.write_data[29]``. From release 2.1 the clock
stage aims the top's own registers 30 ps at SS ahead of the partitions'
registers, which gives the pixel hop from the partitions more hold margin, and
delays the partitions' branches where the top's own tree comes out too slow for
that lead. In this build the top's branch met its aim (target 360.9 ps, branch
360.9 ps, on the placement's wire estimate), so no partition branch was
delayed. In the check's sink list the top's registers arrive at 372.7 ps on
average at SS and the partitions' registers at 398.5 ps, a lead of 25.8 ps
(10.3 ps at FF).

The port budgets count from the mean arrival at the top's own registers, midway
between early and late, which the hand-off constraints of run
``release21c-clean-handoff`` give as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - TT
     - FF
   * - ``clk_smp``
     - 346.3 ps
     - 262.7 ps
     - 216.1 ps
   * - ``apb_pclk``
     - 70.8 ps
     - 51.7 ps
     - 41.4 ps

Balance the clock of each neighbour that exchanges data with the block to these
arrivals.

Routing over the block
----------------------

One M7 track in four is reserved for chip routing across the block. M7 tracks
lie at x = 0.016 + 0.064k um, and track k is reserved where k mod 4 = 3, which
gives 1,186 reserved tracks from x = 0.208 to 303.568 um. The block has no
shape or pin within 0.048 um of a reserved centreline (0.088 um for shapes
wider than 0.032 um), so a chip wire of 0.032 um on a reserved track keeps the
kit's spacing. Run ``release21-clean-checks`` found none of the 34,605 M7
shapes in the keep-out, and a chip wire drawn on each of the 1,186 reserved
tracks added no DRC marker. The kit's DRC deck checks only the 0.032 um
spacing, so the wider spacing beside a wide shape rests on the keep-out check
alone. How the keep-out follows from the M7 rules is derived in Nile-IDM
implementation plan, section Manufacturability rules.

The block routes its signals on M2 to M7 and its clock trunks on M5 to M7. Its
M7 power straps are single 0.032 um wires on tracks with k mod 4 = 1, VDD every
1.28 um and VSS eight tracks after it. M8 and M9 carry the block's power mesh,
so route chip wires across the block on the reserved tracks only.

Power
-----

The block takes VDD and VSS (0.7 V) through M9 bumps on two square lattices of
30 um pitch. VDD bumps sit at (15 + 30i, 15 + 30j) um and VSS bumps at
(30i, 30j) um, for every site inside the die. That is 60 sites for each rail,
VDD at x = 15 to 285 and y = 15 to 165, and VSS at x = 30 to 300 and y = 30 to
180. The supply pins are the block's M9 straps. The M8 straps run horizontally
(1.0 um wide) and the M9 straps vertically (1.6 um wide), one of each net every
6 um, so every bump site lies on a crossing of an M8 and an M9 strap of its own
net. The pitch is derived in Nile-IDM implementation plan, section Power grid
and IR drop.

.. list-table::
   :header-rows: 1

   * - figure
     - VDD
     - VSS
     - limit
     - run
   * - static drop inside a partition
     - 0.338%
     - 0.370%
     - 0.5%
     - ``release21-clean-chan``
   * - static drop at the top, fed at the bump sites
     - 1.366% (9.56 mV)
     - 1.340% (9.38 mV)
     - 1.5%
     - ``release21-clean-top``
   * - sum
     - 1.704%
     - 1.710%
     - 2%
     - ``release21-clean-checks``

The drop was analysed with ideal supplies at the bump sites, so the drop in the
bumps and the package comes on top of these figures.

.. list-table::
   :header-rows: 1

   * - power at TT, 0.7 V
     - mW
     - run
   * - whole block, bench workload in ``func`` mode
     - 131.60 (about 188 mA)
     - ``release21-clean-top``
   * - each partition copy, counted in the block's figure
     - 18.111
     - ``release21-clean-chan``
   * - own cells of the top / of a partition (power less macros)
     - 4.569 / 1.316
     - ``release21-clean-top``, ``release21-clean-chan``
   * - whole block, enabled with no trigger (idle)
     - 7.308
     - ``release21-clean-checks``
   * - top's own cells and banks, enabled with no trigger
     - 6.273
     - ``release21-clean-checks``

The spare cells and their ties draw 0.440 uW of the idle figure, all leakage,
because every spare input is tied.

Resets
------

Both resets are asynchronous and active low. Each is taken at any phase of its
clock by a two-flop synchronizer in its own domain, and every flop behind it
resets synchronously, so the clock must run while the reset is low.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum low time
     - resets
   * - ``rst_smp_n``
     - ``clk_smp``
     - 48 cycles
     - the sample domain, the partitions included
   * - ``apb_presetn``
     - ``apb_pclk``
     - 4 cycles
     - the APB registers

Either reset can be applied alone. After a sample reset the line buffer is
cleared for 128 cycles before the first line can be stored. What each reset
clears and keeps, and how the block behaves in its first cycles, is specified
in Nile-IDM interface and behaviour, section Clock domains and resets.

Test
----

The block has full scan with 72 chains. In ``shift`` mode both clocks run at
200 MHz (5.0 ns), and ``scan_en`` and ``test_mode`` are high. Either of them
opens every clock gate in the block. In functional operation both must be low.
They are timed against ``clk_smp`` alone, so change them only while the clocks
are stopped. Timing is signed off in ``func`` and ``shift`` mode only, and no
capture mode with ``test_mode`` high and ``scan_en`` low is constrained.

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``. The kit's scan flops have
only an inverting output, so a chain inverts its data when it holds an odd
number of flops. Chains never mix the two clocks, and none ends on the first
stage of a synchronizer.

.. list-table::
   :header-rows: 1

   * - bits
     - clock
     - chains of
     - flops a chain
     - inverts
   * - 15:0
     - ``clk_smp``
     - ``u_chan0``
     - 170, and 171 on bits 3, 6, 9, 12 and 15
     - on the 171-flop chains
   * - 31:16
     - ``clk_smp``
     - ``u_chan1``
     - 170, and 171 on bits 19, 22, 25, 28 and 31
     - on the 171-flop chains
   * - 47:32
     - ``clk_smp``
     - ``u_chan2``
     - 170, and 171 on bits 35, 38, 41, 44 and 47
     - on the 171-flop chains
   * - 63:48
     - ``clk_smp``
     - ``u_chan3``
     - 170, and 171 on bits 51, 54, 57, 60 and 63
     - on the 171-flop chains
   * - 64
     - ``clk_smp``
     - top
     - 285
     - yes
   * - 65
     - ``clk_smp``
     - top
     - 295
     - yes
   * - 66
     - ``clk_smp``
     - top
     - 285
     - yes
   * - 67
     - ``clk_smp``
     - top
     - 282
     - no
   * - 68
     - ``clk_smp``
     - top
     - 297
     - yes
   * - 69
     - ``clk_smp``
     - top
     - 285
     - yes
   * - 70
     - ``apb_pclk``
     - top
     - 92
     - no
   * - 71
     - ``apb_pclk``
     - top
     - 88
     - no

The table is written from the scan shift check of run
``release21-clean-checks`` on the final netlists. The chains hold 12,809 flops,
2,725 in each partition copy and 1,909 at the top. The spare flops are left off
the chains, 44 in each partition copy and 346 in the whole block. A random
pattern was shifted through every chain in simulation, and all 13,183 compares
passed (1,035 in the partition's own check).

Spare cells
-----------

From release 1.3 both levels hold spare cells in their base layers, so that
a later fix can be made in metal alone. The spares are grouped, and every
group holds the same 17 spares and 4 tie cells, all RVT. Spare flops are not
on a scan chain, and their clocks are tied.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 2
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
   * - ``nand2``, ``nor2``
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 1 each
   * - ``aoi21``, ``oai21``
     - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 1 each
   * - ``ao21``, ``oa21``
     - AO21x1_ASAP7_75t_R, OA21x2_ASAP7_75t_R
     - 1 each
   * - ``ao22``
     - AO22x1_ASAP7_75t_R
     - 1
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 1
   * - ``buf``, ``hold``
     - BUFx2_ASAP7_75t_R
     - 2 each
   * - ``bufl``
     - BUFx6f_ASAP7_75t_R
     - 1
   * - tie
     - TIELOx1_ASAP7_75t_R
     - 4

A spare is named ``spare_g<NN>_<kind>_<i>``, its group's tie cells
``spare_g<NN>_tie_<i>`` and their nets ``spare_g<NN>_lo_<i>``. Every spare
input, a flop's clock included, is on a tie of its own group, with at most 10
inputs on a tie, and every spare output is open. Spares and ties are FIXED, and
every standard cell of a level lies within 24 um (Manhattan) of a spare flop
and of a spare of each gate kind, the distance at which a spare's detour still
fits 10% of the 833 ps period. A metal-only change takes a spare by moving its
pins from the tie to the logic, and a flop's clock to the nearest leaf of its
register's clock. It adds, moves and removes no cell, so its own repair must
use the ``buf``, ``bufl`` and ``hold`` spares within reach.

Release 1.4 took three spares of group ``g43`` at the top for its change
(section Release 1.4 change). From release 2.0 the sources hold that function,
so every spare of release 2.1 is untaken at both levels. The partition holds
374 spares in 22 groups (1.69% of its base cells, 11.8% of them flops) and the
top 1,445 in 85 groups (10.26%, 11.8% flops). Run ``release21-clean-checks``
measured the reach of each kind, the largest distance from a standard cell to
the nearest spare of that kind, and found no cell beyond 24 um at either
level.

.. list-table::
   :header-rows: 1

   * - kind
     - partition reach (um)
     - top reach (um)
   * - ``flop``
     - 19.82
     - 20.14
   * - ``inv``
     - 19.06
     - 19.49
   * - ``nand2``
     - 20.47
     - 20.22
   * - ``nor2``
     - 20.06
     - 20.06
   * - ``aoi21``
     - 19.90
     - 20.49
   * - ``oai21``
     - 20.55
     - 20.22
   * - ``ao21``
     - 19.71
     - 20.03
   * - ``oa21``
     - 19.84
     - 20.36
   * - ``ao22``
     - 20.63
     - 20.03
   * - ``xor2``
     - 20.22
     - 20.22
   * - ``buf``
     - 18.79
     - 19.71
   * - ``bufl``
     - 20.28
     - 20.11
   * - ``hold``
     - 19.76
     - 20.01

The tables below are written from the final layouts by ``make check-spares``.
The partition's groups are placed in the partition's own frame, and each copy
holds them all. The top's groups are placed in the block's frame.

.. include:: spare_groups_nile_chan.rst

.. include:: spare_groups_nile_idm.rst

Release 1.4 change
------------------

This section records the change as release 1.4 made it on the routed 1.3 top.
From release 2.0 the sources hold the function, so the cells and nets named
here exist only in the 1.4 layout.

The change moves three pins of the 1.3 logic and takes three spares of group
``g43`` in the horizontal channel at (194.3, 95.0) um (implementation plan,
section Release 1.4). No cell was added, removed, moved or resized, fill and
taps included, so the base layers of the 1.3 top are unchanged. Eleven nets
changed their wiring, on M2 to M4 and vias V1 to V3, with M1 only under the
vias to the pins. Every other net kept its wires, the clock nets included.

.. list-table::
   :header-rows: 1

   * - cell and pin
     - 1.3 net
     - 1.4 net
   * - ``_09556_`` (OR5) C
     - ``net901`` (the synchronized ``~enable``)
     - ``_01865_``, the net of its own pin B
   * - ``_09647_`` (AO21) B
     - ``_04255_``
     - ``eco_idle_enabled``, from ``spare_g43_oa21_0``
   * - ``_09558_`` (OR3) B
     - ``_04166_``
     - ``eco_busy_or_disabled``, from ``spare_g43_nand2_0``
   * - ``spare_g43_inv_0``
     - ties
     - A on ``net901``, Y on ``eco_enable``
   * - ``spare_g43_oa21_0``
     - ties
     - A1 and A2 on ``_04255_``, B on ``eco_enable``
   * - ``spare_g43_nand2_0``
     - ties
     - A on ``state[0]``'s QN (``_01846_``), B on ``eco_enable``

Two gate inputs now share a net with another input of the same gate
(``_09556_`` B and C, and the ``oa21`` spare's A1 and A2). A stuck-at fault on
one of such a pair cannot be detected by any test, so the four stuck-at-0
faults of those inputs are untestable. The gates' outputs stay testable through
the chains, and no chain changed.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is a faster speed grade of the same block for a 1.2 GS/s ADC. It
keeps the outline, the pins, the partition footprint and its four placements,
the register map and every pixel value of release 1.4 (plan, section Release
2.0: the 1.2 GHz grade). It is delivered from commit b85fac8, and release 1.4
stays available from commit 0af8949 at 1.1 GHz. The figures below are those of
the release build (runs ``release20-clean-chan``, ``release20-clean-top``,
``release20-clean-checks`` and ``release20-clean-release``, run record Release
2.0: closing passes at 833 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
   * - ``clk_smp`` period in ``func``
     - 909 ps (1.1 GHz)
     - 833 ps (1.2 GHz)
   * - line rate, one line per channel every 256 cycles
     - 4.3 million lines/s
     - 4.69 million lines/s
   * - line latency, last sample to first beat at ``out_valid``
     - 283 cycles
     - 284 cycles
   * - partition latency ``LAT_CHAN``
     - 278 cycles
     - 279 cycles
   * - frame end after the last line's strobe
     - 534 cycles
     - 535 cycles
   * - power at TT on the workload
     - 121.95 mW
     - 131.71 mW
   * - static IR drop, top / sum, VDD
     - 1.273 / 1.587%
     - 1.367 / 1.705%
   * - clock insertion / spread at SS over every ``clk_smp`` sink
     - 423.2 / 40.1 ps
     - 433.1 / 52.5 ps

The port budgets in ps are unchanged, so every port keeps 76 ps less of its
cycle. If you integrate release 1.4 today, you change:

- the ADC interface clock to 833 ps and the classifier's ready and stream
  timing to the same period, with the same 320, 400 and 450 ps budgets;
- the sort decision's wait by one cycle of latency, and by the shorter cycle;
- the bump currents for the macro power of 3.27 mW per two-port and 2.18 mW
  per single-port macro, which the IR runs assume.

Inside the block, the partition registers the coefficient SRAM's read before
the window multiply (one more cycle), the FFT's butterflies and twiddle sums
round inside their adders, and the top takes the line-accept pulse that frees
a slot from a flop beside ``out_ready``, one cycle later. Nothing of this is
visible at the ports other than the cycle of latency.

Release 2.1: area and hold recovery
-----------------------------------

Release 2.1 keeps the 1.2 GHz grade with the function, ports, outline, pin
regions and period of release 2.0 (plan, section Release 2.1: area and hold
recovery). The partition's twiddle datapath was restructured to give the same
pixel values in fewer cells, which brings the partition's utilization at global
placement from 58.0% to 55.9% in the same outline (placement log of the release
build). The top's own registers are aimed 30 ps at SS ahead of the partitions'
registers, and a timing ECO pads the top's last hold ends on sign-off's
parasitics. The register map, the pixel values, the latency, the pins and the
port budgets are those of release 2.0.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0
     - release 2.1
     - 2.1 run
   * - mean ``clk_smp`` arrival at the top's own registers, SS / FF
     - 369.6 / 229.8 ps
     - 346.3 / 216.1 ps
     - ``release21c-clean-top``
   * - ``clk_smp`` at the partition clock pins, SS, midway between early
       and late
     - 164.5 to 165.1 ps
     - 165.6 to 166.2 ps
     - ``release21c-clean-top``
   * - clock insertion / spread over every ``clk_smp`` sink, SS
     - 433.1 / 52.5 ps
     - 435.1 / 76.9 ps
     - ``release21c-clean-checks``
   * - clock insertion / spread over every ``clk_smp`` sink, FF
     - 265.0 / 38.7 ps
     - 265.1 / 46.5 ps
     - ``release21c-clean-checks``
   * - power at TT on the workload, partition / top
     - 18.129 / 131.71 mW
     - 18.111 / 131.59 mW
     - ``release21c-clean-chan``, ``release21c-clean-top``
   * - own cells' power at TT, partition / top
     - 1.334 / 4.602 mW
     - 1.316 / 4.562 mW
     - as above
   * - idle power of the top's own cells and banks
     - 6.311 mW
     - 6.254 mW
     - ``release21c-clean-checks``
   * - static IR drop, partition / top / sum, VDD
     - 0.338 / 1.367 / 1.705%
     - 0.338 / 1.366 / 1.704%
     - sign-off runs, ``release21c-clean-checks``
   * - static IR drop, partition / top / sum, VSS
     - 0.370 / 1.341 / 1.712%
     - 0.370 / 1.340 / 1.710%
     - as above
   * - hold at FF, top sign-off / flat
     - +6.8 / +6.9 ps
     - +12.7 / +12.3 ps
     - ``release21c-clean-top``, ``release21c-clean-checks``
   * - line latency, last sample to first beat at ``out_valid``
     - 284 cycles
     - 284 cycles
     - bench ``workload`` of ``release21c-clean-top``

The 2.0 arrivals come from the 2.0 release build, timed again one corner at a
time on its sign-off parasitics (``make port-timing``). The spread at SS grows
by 24.4 ps, within its limit of 100 ps, because the top's own registers now
arrive ahead of the partitions' registers. ``LAT_CHAN`` (279 cycles) and the frame end after
the last line's strobe (535 cycles) were not measured in 2.1, and the figures
are release 2.0's.

If you move an integration of release 2.0 to 2.1, you change:

- the port timing, with the 2.1 hand-off views and SDC, and the clock arrival
  of each neighbour that exchanges data with the block, to the arrivals of
  section Clock, because the port budgets count from the top's own registers,
  whose tree now leads the partitions (section Release 2.1: pins of 2.0 and
  port timing);
- the bump currents, for the power and IR figures of section Power.

The routing to the block stays: every pin and supply strap of the top equals
release 2.0's.

Release 2.1: pins of 2.0 and port timing
----------------------------------------

The top's floorplan places every pin from a table of release 2.0's pins, and
``make check-pins`` found all 567 signal pins and the 100 supply straps of the
final DEF and LEF equal to 2.0's in run ``release21c-clean-checks``. The first
2.1 build, whose pins the pin placer had set again, had 218 pins up to 3.6 um
away.

The port budgets count from the mean clock arrival of the top's own
registers, and the 2.1 clock stage aims those registers 30 ps ahead of the
partitions', so every ``clk_smp`` port is timed from an earlier edge than in
2.0. The arrivals below come from ``make port-timing``, one corner a session on
each build's sign-off parasitics, midway between early and late arrival.

.. list-table::
   :header-rows: 1

   * - ``clk_smp`` arrival, SS / FF
     - release 2.0
     - first 2.1 build
     - release 2.1
   * - mean of the top's own registers (the budgets' reference)
     - 369.6 / 229.8 ps
     - 350.7 / 217.0 ps
     - 346.3 / 216.1 ps
   * - input port registers, mean (59 registers)
     - 372.5 / 230.5 ps
     - 354.8 / 222.4 ps
     - 344.5 / 212.1 ps
   * - output port registers, mean (274 registers)
     - 368.9 / 231.6 ps
     - 350.1 / 217.5 ps
     - 351.0 / 221.2 ps
   * - partition clock pins
     - 164.5 to 165.1 / 103.3 to 103.8 ps
     - 165.2 to 166.0 / 103.7 to 104.1 ps
     - 165.6 to 166.2 / 104.2 to 104.8 ps

``apb_pclk`` moves less: its registers' mean is 77.4 / 44.3 ps in 2.0 and
70.8 / 41.4 ps in 2.1 at SS / FF. The runs are ``release20-clean-top`` timed
again, ``release21-clean-top`` and ``release21b-clean-top``.

``make port-arcs`` compares the top's hand-off views of the 2.0 release build
with those of run ``release21b-clean-handoff``, at SS and FF in both modes,
each table read at index 0 of every transition axis and at 10 fF of load. Of
8,960 arcs, 7,326 moved by more than 5 ps. The full list is
``runs/release21b_port_arcs.tsv``, written by ``scripts/port_arcs.py``. The
moves are not the lead alone, since the top was placed and routed again
around the fixed pins and each port's own path changed as well. A negative
move of a constraint arc gives the outside more room, and a negative move of
a delay arc means the output leaves earlier.

.. list-table::
   :header-rows: 1

   * - ports
     - arcs moved over 5 ps
     - least / median / most move
   * - ``apb_paddr``
     - 186 of 224
     - -132.3 / -52.1 / +14.4 ps
   * - ``apb_pclk``
     - 10 of 32
     - -114.8 / -60.6 / -7.7 ps
   * - ``apb_prdata``
     - 306 of 512
     - -29.4 / +6.7 / +28.3 ps
   * - ``apb_pready``
     - 16 of 16
     - -22.0 / -14.8 / -9.6 ps
   * - ``apb_presetn``
     - 4 of 8
     - -9.1 / -8.2 / -7.4 ps
   * - ``apb_psel``
     - 8 of 16
     - -138.9 / -94.1 / -61.1 ps
   * - ``apb_pslverr``
     - 8 of 16
     - -6.7 / -6.1 / -5.5 ps
   * - ``apb_pstrb``
     - 32 of 64
     - -142.0 / -95.9 / -61.8 ps
   * - ``apb_pwdata``
     - 376 of 512
     - -158.1 / -6.3 / +34.2 ps
   * - ``apb_pwrite``
     - 8 of 16
     - -140.1 / -94.5 / -61.9 ps
   * - ``clk_smp``
     - 12 of 32
     - -13.7 / -11.2 / -6.4 ps
   * - ``out_data``
     - 3810 of 4096
     - -69.6 / -11.0 / +29.4 ps
   * - ``out_last``
     - 12 of 16
     - -11.8 / -6.9 / -5.8 ps
   * - ``out_ready``
     - 10 of 16
     - -6.0 / +23.0 / +30.0 ps
   * - ``out_tag``
     - 256 of 256
     - -37.3 / -14.4 / -6.6 ps
   * - ``out_valid``
     - 16 of 16
     - -61.4 / -41.0 / -26.1 ps
   * - ``rst_smp_n``
     - 8 of 8
     - -106.6 / -69.6 / -34.5 ps
   * - ``scan_in``
     - 680 of 1152
     - -40.0 / +5.8 / +42.4 ps
   * - ``scan_out``
     - 854 of 1152
     - -73.9 / -6.6 / +77.5 ps
   * - ``smp_data``
     - 690 of 768
     - -125.1 / -7.2 / +134.8 ps
   * - ``smp_period``
     - 16 of 16
     - -16.8 / +13.4 / +65.7 ps
   * - ``trig_event``
     - 8 of 16
     - -21.6 / -7.4 / +13.8 ps

If your chip closed its timing to the block on 2.0, take the 2.1 views and
time the ports again. Balance the clocks of the ADC interface block, the
cell-event detector, the image classifier and the scan controller to the 2.1
arrivals of section Clock where the new margins ask for it.

Column derivative
-----------------

The column derivative, ``nile_idm_column``, is the same block for a tall slot
beside the ADC interface block: the ``nile_idm`` module with its ports,
register map, function and timing budgets, in a die of 153.792 by 379.08 um
(58,299 um2), wide side vertical. The four partitions stand in one column at
the west, ``u_chan0`` at the south to ``u_chan3`` at the north (R0, MX, R0,
MX), and the 16 banks stand east of them in two columns of eight, each output
lane's four banks in a 2 by 2 cluster. A chip that takes the 1.6:1 block needs
nothing of this section.

The derivative's pins lie on these edges. Positions are in um from the
derivative's lower left corner, with the block unrotated.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - span
   * - ``clk_smp``
     - south
     - x 0.5 to 6.0, the southwest corner
   * - ``rst_smp_n``
     - west
     - y 1.4 to 3.4, the southwest corner
   * - ``smp_dataN``
     - west
     - in front of partition N's sample pins, 2.3 um for 12 bits
   * - ``smp_period``, ``scan_in`` and ``scan_out`` bits 16 to 47
     - west
     - about 24 um around the second channel
   * - ``scan_in`` and ``scan_out`` bits 0 to 15
     - south
     - x 16.5 to 91.5
   * - ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out`` bits 64 to 71
     - south
     - x 109.3 to 152.5
   * - ``scan_in`` and ``scan_out`` bits 48 to 63
     - north
     - x 16.5 to 91.5
   * - ``trig_event``, ``apb_*``
     - north
     - x 109.3 to 152.5
   * - ``out_data`` of lane i, bits 64i to 64i+63
     - east
     - beside lane i's cluster, lane 0 at the south
   * - ``out_valid``, ``out_last``, ``out_ready``, ``out_tag``
     - east
     - the middle band between lanes 1 and 2

The supplies come from M9 bumps on the lattices of the 1.6:1 block, moved
9.5 um north so that every partition's middle lies near a bump of each rail.
VDD bumps sit at (15 + 30i, 24.5 + 30j) um for i = 0 to 4 and j = 0 to 11 (60
sites), and VSS bumps at (30 + 30i, 9.5 + 30j) um for i = 0 to 4 and j = 0 to
12 (65 sites). The M8 and M9 straps are those of the 1.6:1 block, with the M8
straps moved north with the lattice.

.. list-table::
   :header-rows: 1

   * - figure
     - derivative
     - 1.6:1 block
     - run
   * - static drop at the top, VDD / VSS
     - 1.340% / 1.233% (limit 1.5%)
     - 1.366% / 1.340%
     - ``release30-clean-column``
   * - sum with the partition's drop, VDD / VSS
     - 1.678% / 1.603% (limit 2%)
     - 1.704% / 1.710%
     - ``release30-clean-checks``
   * - mean clock arrival at the top's registers, SS / TT / FF
     - 401.1 / 301.6 / 245.5 ps
     - 346.3 / 262.7 / 216.1 ps
     - ``release30-clean-column``
   * - power at TT on the workload, total / own cells
     - 131.47 / 4.435 mW
     - 131.59 / 4.562 mW
     - ``release30-clean-column``

The port budgets of the interface specification count from the mean clock
arrival at the top's registers. The derivative's clock tree is about 110 um
of trunk longer, so that arrival lies 54.8 ps later at SS and 29.4 ps later at
FF than in the 1.6:1 block. Balance the clocks of the ADC interface block,
the cell-event detector and the image classifier to the derivative's
arrivals at its port registers, each midway between early and late and
counted from the ``clk_smp`` pin (``make port-timing
PORT_TOP=nile_idm_column``, run ``release30-clean-port-timing``):

.. list-table::
   :header-rows: 1

   * - registers
     - SS mean (min to max)
     - FF mean (min to max)
   * - every register of the top
     - 401.0 (388.8 to 418.1) ps
     - 245.5 (239.6 to 257.5) ps
   * - ``smp_data`` inputs
     - 402.6 (396.8 to 406.6) ps
     - 251.0 (247.8 to 257.2) ps
   * - ``trig_event``, ``out_ready`` inputs
     - 400.8, 403.7 ps
     - 245.0, 246.7 ps
   * - ``out_data`` outputs
     - 397.7 (388.8 to 408.9) ps
     - 245.7 (239.6 to 251.2) ps
   * - partition clock pins
     - 225.1 to 226.3 ps
     - 141.4 to 142.3 ps

The derivative's pins and supply straps are listed in
``flow/nile_idm_column/pins.tsv`` and ``supply_pins.tsv``, written by
``make pin-table-column`` from its build, and ``make check-pins-column`` holds
the final DEF and the hand-off abstract to them. Its hand-off set is written
by ``make handoff-column`` into ``build/handoff_column``, with the same files
as the 1.6:1 block's under the name ``nile_idm_column``. Its views match flat
timing within 0.9 ps on the data arcs and 0.5 ps on the clock paths (13,404
arcs, run ``release30-clean-handoff-column``).

Estimates from the SRAM views
-----------------------------

The five SRAM macros (``fakeram7_256x32``, ``fakeram7_128x64``,
``fakeregfile_128x64``, ``fakeregfile_64x64`` and ``fakeregfile_32x46``) have only
a typical Liberty view. The SDC of both levels uses it at every corner and
derates the macros' cell delays by 10% (0.90 early, 1.10 late) where other
cells take the 5% OCV derate. The partition's Liberty views for the top are
written the same way. The following figures rest on these views and are
estimates until views at the SS and FF corners exist.

- Setup and hold at SS and FF on every path that starts or ends at an SRAM, at
  both levels and in flat timing.
- The power of 131.60 mW at the top and 18.111 mW in the partition (runs
  ``release21-clean-top`` and ``release21-clean-chan``). Apart from the own
  cells' 4.569 mW at the top and 1.316 mW in each partition copy, it is the
  SRAMs' power, at the assumed 2.18 mW for each single-port and 3.27 mW for
  each two-port macro together with what their Liberty views give.
- The static IR drop, which spreads that power over the grid.

Hand-off files
--------------

``make handoff`` builds the hand-off set into ``build/handoff``, from the final
layouts and sign-off runs of both levels. Each level has a folder of its own,
and ``manifest.tsv`` names the release and its clock (``clk_smp`` at 833 ps)
and lists each file with its SHA-256, its source, its sign-off run and the
commit. Stand-alone SDC is written for SS, TT and FF in both modes. The rule
set-up, the rule checkers and the rule report of the signed-off layouts are in
``rules/``. The set of run ``release21-clean-handoff`` holds 43 files, and
its manifest names release 2.1. It was built in the release build's clone at
commit 429c724, whose changes since 4c7df28 touch only documents, ``runs/``
and the release name of the set. Releases 1.0 to 2.0
build their own sets from their own commits. Release 1.4's set also compared
its top's GDS with the release 1.3 top layer by layer, which sets built from
the sources do not.

.. list-table::
   :header-rows: 1

   * - file, in ``nile_chan/`` and ``nile_idm/``
     - contents
   * - ``LEVEL.gds``
     - layout, for the top with the four partitions merged
   * - ``LEVEL.lef``
     - abstract
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing view of one corner in ``func`` mode, written without input
       driving cells, each corner in a session of its own; the top's from the
       flat layout with the partitions' netlists and sign-off's parasitics
   * - ``nile_idm_shift_ss.lib``, ``nile_idm_shift_tt.lib``,
       ``nile_idm_shift_ff.lib``
     - the top's timing views in ``shift`` mode, written the same way
   * - ``LEVEL.v``
     - final netlist with the scan chains
   * - ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
     - parasitics of the sign-off run at SS, TT and FF
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of ``func`` or ``shift`` at ``ss``, ``tt`` or ``ff``

To place ``nile_idm`` as a hard block, read ``nile_idm.lef`` and the
``nile_idm_CORNER.lib`` of each corner. To time a level from its netlist, read
for one corner the ASAP7 NLDM libraries (the first release of each group), the
macros' Liberty files and, for ``nile_idm``, the partition's
``nile_chan_CORNER.lib``. Then link ``LEVEL.v``, read
``LEVEL.MODE.CORNER.sdc`` and read ``LEVEL_CORNER.spef`` last, because a load
that is set after the parasitics is timed wrongly until they are read again.

The port delays of each SDC include the clock arrival at the reference register
at that corner, which the file's header lists, so an SDC holds only with the
SPEF and libraries of its own corner. Sign-off extracts once, so the SS, TT and
FF parasitics of a level are the same. Note that OpenSTA leaves the registers
behind the ICG clock gates untimed in ``shift`` mode unless the ``when``
condition of the ``GCLK`` arc is removed from each ICG cell of the kit's
sequential libraries, which the hand-off build does in copies of them.

In run ``release21-clean-handoff`` each SDC read without warnings in a fresh
OpenSTA session with the hand-off netlist and SPEF, and gave the worst slacks
of the sign-off runs ``release21-clean-chan`` and ``release21-clean-top``
(within 0.001 ps).

=========  =====  ======  ==============  ==============  =============  =============
level      mode   corner  setup sign-off  setup hand-off  hold sign-off  hold hand-off
=========  =====  ======  ==============  ==============  =============  =============
nile_chan  func   SS      25.486          25.486          35.670         35.670
nile_chan  func   TT      184.264         184.264         18.873         18.873
nile_chan  func   FF      218.225         218.225         8.637          8.637
nile_chan  shift  SS      2733.522        2733.522        35.670         35.670
nile_chan  shift  TT      2807.115        2807.115        18.873         18.873
nile_chan  shift  FF      2848.025        2848.025        8.637          8.637
nile_idm   func   SS      57.844          57.844          38.162         38.162
nile_idm   func   TT      145.938         145.938         23.604         23.604
nile_idm   func   FF      195.178         195.178         10.794         10.794
nile_idm   shift  SS      573.521         573.521         38.162         38.162
nile_idm   shift  TT      661.876         661.876         23.604         23.604
nile_idm   shift  FF      710.179         710.179         10.794         10.794
=========  =====  ======  ==============  ==============  =============  =============

The slacks are in ps.

Timing views against the layout
-------------------------------

The top's views are compared arc by arc with flat timing of the routed top,
with every partition copy taken from its own netlist and parasitics (``make
handoff``, table ``liberty_comparison.rst`` of the set). Setup and hold
requirements count from the clock port's edge to the port's data, and
clock-to-output from the clock port's edge to the output, at the constraints'
slews and loads. The clock tree path arcs are compared with the clock arrivals
at the registers, and the minimum period with the shortest period that the
paths between registers allow. An arc must not be optimistic by more than 5 ps.
In run ``release21-clean-handoff`` none of the 13,404 arcs at SS, TT and FF in
both modes was, with 0.9 ps on a data arc and 0.5 ps on a clock path arc at
most. The table gives the largest optimism of each kind of arc over both modes.
The ``min_pulse_width`` arcs are not compared, since the flat timer reports no
pulse-width check on the layout.

.. list-table::
   :header-rows: 1

   * - arc
     - largest optimism, SS
     - largest optimism, TT
     - largest optimism, FF
   * - input setup
     - 0.7 ps (``smp_data3[2]``)
     - 0.4 ps (``smp_data3[2]``)
     - 0.2 ps (``smp_data3[11]``)
   * - input hold
     - 0.8 ps (``scan_in[70]``)
     - 0.4 ps (``scan_in[1]``)
     - 0.3 ps (``apb_pwdata[5]``)
   * - clock-to-output, max
     - 0.9 ps (``scan_out[71]``)
     - 0.4 ps (``apb_prdata[29]``)
     - 0.4 ps (``scan_out[70]``)
   * - clock-to-output, min
     - none (views 0.1 ps pessimistic at worst)
     - none (views 0.2 ps pessimistic at worst)
     - none (views 0.1 ps pessimistic at worst)
   * - clock tree path, max
     - 0.5 ps (``clk_smp``)
     - 0.2 ps (``clk_smp``)
     - 0.2 ps (``apb_pclk``)
   * - clock tree path, min
     - 0.1 ps (``clk_smp``)
     - 0.1 ps (``clk_smp``)
     - none (views within 0.1 ps)

The views of releases 1.0 and 1.1 left the on-chip variation derates out of
their clock-to-output arcs and took the tool's own extraction, so they were up
to 42 ps optimistic. How that was found and mended is recorded in the run
record Top timing views against the layout.
