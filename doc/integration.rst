Nile-IDM integration notes
==========================

Nile-IDM is delivered as a hard block of 303.696 by 189.81 um for the cell
sorter ASIC. Four copies of the channel partition fill a 2 by 2 block at its
west end, and the 16 line-buffer banks fill the region east of them. The
samples arrive from the ADC interface block on the west edge, and image lines
leave for the image classifier from the east edge. The behaviour at the ports
is specified in Nile-IDM interface and behaviour.

The block is delivered as release 2.0, the 1.2 GHz grade, with the pins,
outline and function of release 1.4 (section Release 2.0: the 1.2 GHz grade
gives its clock, latency, power and IR figures). The other sections still give
release 1.4's figures, such as the spare groups' places and the timing views'
table, and were not measured again on the 2.0 layouts. Release 1.4 changes one rule of
``TRIG_IGNORED``, which now counts every trigger after the hold-off that is
not accepted, so that ``FRAME_COUNT`` plus ``TRIG_IGNORED`` equals the trigger
pulses seen (interface specification, section Frames, Trigger count). The
change was made in metal alone on the routed release 1.3 top, with three of
its spare cells. Every cell, pin, port, the outline, the clock tree, the power
grid and every layer from V4 up are those of release 1.3, and the partition is
release 1.3's. Release 1.3 added the spare cells to the base layers of both
levels, release 1.2 rebuilt the top's clock tree, bank clock gating, scan
chains and hold repair, and release 1.1 added the ``CHAN_MASK`` register. The
figures below come from one clean run of commit 0af8949: the sign-off
runs ``release14-chan-signoff-record``, ``release14-top-signoff-record`` and
``release14-eco-signoff-record``, the own checks ``release14-checks`` on the
1.4 top and the hand-off set ``release14-handoff``. Positions are in um from
the block's lower left corner, with the block unrotated (R0).

Placement and pins
------------------

The block is a 1.6:1 rectangle with the wide side horizontal. Pins on the west
and east edges are on M4, and pins on the north and south edges are on M5.
Each port sits on the edge that faces its neighbour, and the positions below
are pin centres in the final layout.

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
     - ``apb_*``, with ``apb_presetn`` at x = 231.7 and ``apb_pclk`` at x = 232.2
     - x = 225.5 to 300.2
     - APB interconnect
     - input and output 4.0 ns, ``apb_presetn`` asynchronous
   * - east
     - ``out_data``, lane i (bits 64i+63 to 64i) beside bank row i
     - lane 0 at y = 2.4 to 15.6, lane 1 at 38.5 to 50.5, lane 2 at 74.6 to
       86.4, lane 3 at 110.7 to 122.0
     - image classifier, across the die
     - output 450 ps
   * - east
     - ``out_valid``, ``out_ready``, ``out_last``, ``out_tag``
     - y = 146.8 to 148.6
     - image classifier
     - output 450 ps, ``out_ready`` input 450 ps

A budget is the part of the period that the outside of the block may use,
counted from the mean clock arrival at the block's registers (see Clock). The
minimum delay is 0 on every port. Scan bits 71:70 belong to ``apb_pclk`` chains,
so their budget in ``func`` mode is 4.0 ns, and every other scan port gets
364 ps. In ``shift`` mode every port gets 40% of the 5.0 ns shift period, which
is 2.0 ns. Every port but the two clocks is registered or buffered just inside
its pin.

Flat timing across the hierarchy meets these budgets with the partitions'
registers included. In run ``release13-checks`` the least hold slack at FF is
+5.1 ps, on the input path from ``smp_data2[10]`` into
``u_ingress.data2[10]``.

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

Run ``release13-checks`` measured the ``clk_smp`` tree over all of its 13,312
sinks (flops and SRAM clock pins, write clocks included), as late arrivals
with the OCV derate. The 348 spare flops are not counted, since their clocks
are tied.

.. list-table::
   :header-rows: 1

   * - ``clk_smp`` from the clock pin
     - SS
     - FF
   * - to the four partition clock pins
     - 175.8 to 176.5 ps
     - 110.2 to 110.6 ps
   * - inside a partition, largest of each copy
     - 246.5 to 246.8 ps
     - 146.5 to 146.7 ps
   * - to every sink
     - 383.1 to 423.2 ps
     - 229.1 to 257.2 ps
   * - spread over every sink
     - 40.1 ps
     - 28.1 ps

The limits are 600 ps of insertion and 100 ps of spread at SS. The latest sink
is the coefficient SRAM clock of ``u_chan2``. The top's own registers and bank
clock pins arrive at 383.1 to 403.3 ps at SS. The port budgets count from the
mean arrival at the top's own registers, midway between early and late, which
the hand-off constraints of run ``release13-handoff`` give as follows.

.. list-table::
   :header-rows: 1

   * - clock
     - SS
     - FF
   * - ``clk_smp``
     - 368.3 ps
     - 228.4 ps
   * - ``apb_pclk``
     - 75.9 ps
     - 44.1 ps

Balance the clock of each neighbour that exchanges data with the block to these
arrivals.

Routing over the block
----------------------

One M7 track in four is reserved for chip routing across the block. M7 tracks
lie at x = 0.016 + 0.064k um, and track k is reserved where k mod 4 = 3, which
gives 1,186 reserved tracks from x = 0.208 to 303.568 um. The block has no
shape or pin within 0.048 um of a reserved centreline (0.088 um for shapes
wider than 0.032 um), so a chip wire of 0.032 um on a reserved track keeps the
kit's spacing. Run ``release13-checks`` found none of the 34,255 M7 shapes in
the keep-out, and a chip wire drawn on every reserved track added no DRC
marker.
The kit's DRC deck checks only the 0.032 um spacing, so the wider spacing
beside a wide shape rests on the keep-out check alone. How the keep-out
follows from the M7 rules is derived in Nile-IDM implementation plan, section
Manufacturability rules.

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
     - 0.314%
     - 0.344%
     - 0.5%
     - ``release13-chan-signoff-record``
   * - static drop at the top, fed at the bump sites
     - 1.273% (8.91 mV)
     - 1.249% (8.74 mV)
     - 1.5%
     - ``release13-top-signoff-record``
   * - sum
     - 1.587%
     - 1.592%
     - 2%
     - ``release13-checks``

The drop is that of release 1.2 to the digits shown. It was analysed with
ideal supplies at the bump sites, so the drop in the bumps and the package
comes on top of these figures. The block draws 121.95 mW at TT on the bench
workload in ``func`` mode (run ``release13-top-signoff-record``), which is
about 174 mA at 0.7 V. Each partition counts in it with the 16.878 mW of its
own run (``release13-chan-signoff-record``). With the block enabled and no
trigger the whole block draws 6.714 mW at TT (run ``release13-checks``, idle
power). The spare cells and their ties draw 0.443 uW of it, all leakage,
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
     - 180
     - no
   * - 31:16
     - ``clk_smp``
     - ``u_chan1``
     - 180
     - no
   * - 47:32
     - ``clk_smp``
     - ``u_chan2``
     - 180
     - no
   * - 63:48
     - ``clk_smp``
     - ``u_chan3``
     - 180
     - no
   * - 64
     - ``clk_smp``
     - top
     - 285
     - yes
   * - 65
     - ``clk_smp``
     - top
     - 288
     - no
   * - 66
     - ``clk_smp``
     - top
     - 291
     - yes
   * - 67
     - ``clk_smp``
     - top
     - 293
     - yes
   * - 68
     - ``clk_smp``
     - top
     - 277
     - yes
   * - 69
     - ``clk_smp``
     - top
     - 294
     - no
   * - 70
     - ``apb_pclk``
     - top
     - 90
     - no
   * - 71
     - ``apb_pclk``
     - top
     - 90
     - no

The table is written from the scan shift check of run ``release13-checks`` on
the final netlists. Release 1.3 stitches the top's chains again on its new
clock tree, by clock leaf and placement, so their lengths and inversions
differ from release 1.2's. The chains hold 13,428 flops, as in release 1.2.
The spare flops are left off the chains, 44 in each partition copy and 348 in
the whole block. A random pattern was shifted through every chain in
simulation, and all 12,348 compares passed.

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
``spare_g<NN>_tie_<i>`` and their nets ``spare_g<NN>_lo_<i>``. Every spare input,
a flop's clock included, is on a tie of its own group, with at most 10 inputs
on a tie, and every spare output is open. Spares and ties are FIXED, and every
standard cell of a level lies within 25 um (Manhattan) of a spare flop and of
a spare of each gate kind. A metal-only change takes a spare by moving its
pins from the tie to the logic, and a flop's clock to the nearest leaf of its
register's clock. It adds, moves and removes no cell, so its own repair must
use the ``buf``, ``bufl`` and ``hold`` spares within reach.

Release 1.4 took ``spare_g43_inv_0``, ``spare_g43_nand2_0`` and
``spare_g43_oa21_0`` at the top, whose table marks them as taken. Without them
every standard cell still lies within 25 um of a spare of each kind: the
``nand2`` reach grows from 20.33 to 23.90 um and the ``oa21`` reach from 20.30
to 23.71 um, and a change near (205, 92) um should take those kinds from
``g42``. The partition's spares are all untaken.

The tables below are written from the final layouts by ``make check-spares``.
The partition's groups are placed in the partition's own frame, and each copy
holds them all. The top's groups are placed in the block's frame.

.. include:: spare_groups_nile_chan.rst

.. include:: spare_groups_nile_idm.rst

Release 1.4 change
------------------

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
- The power of 121.95 mW, of which 100 mW is the assumed SRAM power of 2 mW for
  each single-port and 3 mW for each two-port macro.
- The static IR drop, which spreads that power over the grid.

Hand-off files
--------------

``make handoff`` builds the release 2.0 hand-off set into ``build/handoff``,
from the final layouts and sign-off runs of both levels. Each level has a
folder of its own, and ``manifest.tsv`` names the release and its clock
(``clk_smp`` at 833 ps) and lists each file with its SHA-256, its source, its
sign-off run and the commit. Stand-alone SDC is written for SS, TT and FF in
both modes. The rule set-up, the rule checkers and the rule report of the
signed-off layouts are in ``rules/``. Releases 1.0 to 1.4 build their own sets
from their own commits.

The top's GDS is compared with the release 1.3 top's layer by layer, with the
partition copies compared as cells, and the table is ``layer_comparison.tsv``
of the set. The manifest's header names the layers whose shapes differ. Only
M1 to M4 and V1 to V3 may differ. When another layer or the partition differs,
``make handoff`` fails and writes no manifest.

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
     - constraints of ``func`` or ``shift`` at ``ss`` or ``ff``

To place ``nile_idm`` as a hard block, read ``nile_idm.lef`` and the
``nile_idm_CORNER.lib`` of each corner. To time a level from its netlist, read
for one corner the ASAP7 NLDM libraries (the first release of each group), the
macros' Liberty files and, for ``nile_idm``, the partition's
``nile_chan_CORNER.lib``. Then link ``LEVEL.v``, read
``LEVEL.MODE.CORNER.sdc`` and read ``LEVEL_CORNER.spef`` last, because a load
that is set after the parasitics is timed wrongly until they are read again.

The port delays of each SDC include the clock arrival at the reference
register at that corner, which the file's header lists, so an SDC holds only
with the SPEF and libraries of its own corner. SPEF is handed off at TT for
power analysis, but no typical-corner SDC. Sign-off extracts once, so the SS,
TT and FF parasitics of a level are the same. Note that OpenSTA leaves the registers behind the ICG clock gates
untimed in ``shift`` mode unless the ``when`` condition of the ``GCLK`` arc is
removed from each ICG cell of the kit's sequential libraries, which the
hand-off build does in copies of them.

In run ``release13-handoff`` each SDC read without warnings in a fresh OpenSTA
session with the hand-off netlist and SPEF, and gave the worst slacks of the
sign-off runs ``release13-chan-signoff-record`` and
``release13-top-signoff-record`` (within 0.001 ps).

=========  =====  ======  ==============  ==============  =============  =============
level      mode   corner  setup sign-off  setup hand-off  hold sign-off  hold hand-off
=========  =====  ======  ==============  ==============  =============  =============
nile_chan  func   SS      23.090          23.090          40.021         40.021
nile_chan  func   FF      275.999         275.999         11.528         11.528
nile_chan  shift  SS      2755.145        2755.145        40.021         40.021
nile_chan  shift  FF      2865.641        2865.641        11.528         11.528
nile_idm   func   SS      70.999          70.999          37.816         37.816
nile_idm   func   FF      233.196         233.196         12.900         12.900
nile_idm   shift  SS      618.298         618.298         37.816         37.816
nile_idm   shift  FF      770.257         770.257         12.900         12.900
=========  =====  ======  ==============  ==============  =============  =============

The slacks are in ps.

Timing views against the layout
-------------------------------

The top's views are compared arc by arc with flat timing of the routed top,
with every partition copy taken from its own netlist and parasitics (``make
handoff``, table ``liberty_comparison.rst`` of the set). Setup and hold
requirements count from the clock port's edge to the port's data, and
clock-to-output from the clock port's edge to the output, at the constraints'
slews and loads. An arc must not be optimistic by more than 5 ps. In run
``release13-handoff`` none of the 8,896 arcs was, and the two modes gave the
same largest figures. From release 2.0 the comparison also covers TT and the
clock tree path and minimum period arcs, which carry the OCV derates. In run
``release20-clean-handoff`` none of the 13,404 arcs was over, with 1.0 ps on a
data arc and 0.4 ps on a clock path arc at most. The table below is release
1.3's.

.. list-table::
   :header-rows: 1

   * - arc
     - largest optimism, SS
     - largest optimism, FF
   * - input setup
     - 0.5 ps (``smp_data3[7]``)
     - 0.2 ps (``smp_data1[11]``)
   * - input hold
     - 0.9 ps (``apb_pwdata[12]``)
     - 0.4 ps (``scan_in[70]``)
   * - clock-to-output, max
     - 1.3 ps (``scan_out[70]``)
     - 0.6 ps (``scan_out[70]``)
   * - clock-to-output, min
     - none (views 0.2 ps pessimistic at worst)
     - none (views 0.1 ps pessimistic at worst)

The views of releases 1.0 and 1.1 left the on-chip variation derates out of
their clock-to-output arcs and took the tool's own extraction, so they were up
to 42 ps optimistic. How that was found and mended is recorded in the run
record Top timing views against the layout. The TT views and the views' clock
tree path arcs are not compared.
