Nile-IDM implementation plan
============================

Nile-IDM is the RF-tagged fluorescence image demodulator of the image-enabled
cell sorter. Four photodetector channels arrive as signed 12-bit samples at
1.1 GS/s. Excitation tones tag positions across the flow channel, so one
256-point FFT of a 256-sample pixel period gives one image line: the power in
each tagged bin, scaled by a per-bin gain and background, is the value of one
pixel. The four channel values of a pixel are stored together in a line buffer
and read out in raster order to the image classifier. The behaviour at the
ports is specified in the Nile-IDM interface and behaviour document; this plan
covers how the block is built.

The block is implemented in ASAP7 at 1.1 GHz in two levels.

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - placed cells, estimate
     - placed cells, measured
     - SRAM macros
   * - channel partition
     - ``nile_chan``
     - ``u_chan0`` to ``u_chan3``
     - 27,000 each
     - 22,096 each
     - 5 each
   * - top
     - ``nile_idm``
     - one
     - 16,000
     - 15,416
     - 16

The estimate was about 124,000 placed cells and 36 macros, of which 43,000
cells are unique. The layouts of release 1.0, built from commit 108bda4 and
signed off in the runs ``release1-chan-signoff-record`` and
``release1-top-signoff-record``, hold 103,800 placed standard cells, of which
37,512 are unique, with tie, tap and
fill cells counted apart (see Cell counts). The partition is hardened once and
placed four times.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - ``func``
     - ``shift``
   * - ``clk_smp``
     - ADC interface, southwest corner pin
     - 909 ps
     - 5.0 ns
   * - ``apb_pclk``
     - APB, north edge
     - 10.0 ns
     - 5.0 ns

The clocks are asynchronous to each other. Uncertainty is 30 ps for setup and
10 ps for hold in both modes, and every timing figure includes 5% OCV on cells
and nets (10% on the SRAM macros, whose only timing view is typical). Setup and
hold are met at SS (0.63 V, 100 C) and hold also at FF. In ``func`` mode
``scan_en`` and ``test_mode`` are 0, in ``shift`` mode both are 1. Scan chains never
mix the two clocks.

Channel partition
-----------------

The partition is a straight pipeline, west to east.

.. list-table::
   :header-rows: 1

   * - unit
     - function
     - macro
   * - ``chan_capture``
     - registers the samples and the strobe, counts the sample index, reads the
       window coefficient one cycle ahead and multiplies
     - ``fakeram7_256x32`` (single port)
   * - ``chan_fft``
     - 256-point radix-2² single-path delay feedback FFT, eight butterflies
       and three twiddle multipliers, bit-reversed output
     - ``fakeregfile_128x64``, ``fakeregfile_64x64``, ``fakeregfile_32x46`` for the
       delays 128, 64 and 32
   * - ``chan_power``
     - re² + im²
     -
   * - ``chan_bins``
     - bin table lookup, pixel value, ``pix_*`` output flops
     - ``fakeram7_128x64`` (single port)
   * - ``chan_table``
     - table port to both single-port SRAMs while the channel is stopped
     -
   * - ``chan_clock``
     - root clock gate (``ctl_run`` or reset) and table clock gate (``ctl_run``,
       request, acknowledge or reset)
     -

The FFT word width ``FFT_WIDTH`` is 20 bits. The requirement plans 18 bits and
accepts 16 to 20, with no change to throughput, and the width moves the
partition's size more than anything else. A complex word is 2W bits, which
fits every delay SRAM. Each butterfly halves its result with rounding, so no
stage can overflow; only the twiddle products and the rare a - b = 2^(W-1)
case saturate.

The read address of a delay SRAM runs one word ahead of its write address, so
a word is never read and written in the same cycle, and the registers inside a
feedback loop count toward its delay.

Cell counts
-----------

The partition was counted at the first synthesis (909 ps, SS libraries) at each
allowed FFT width. Every width lies below the estimate of 27,000 cells, so
``FFT_WIDTH`` is set to 20, the width that comes nearest. No logic was added to
reach the estimate.

.. list-table::
   :header-rows: 1

   * - ``FFT_WIDTH``
     - partition cells
     - registers
     - SQNR, Gaussian input at a quarter of full scale
   * - 16
     - 16,310
     - 2,452
     - 54 dB
   * - 18
     - 18,129
     - 2,666
     - 66 dB
   * - 20
     - 19,817
     - 2,880
     - 78 dB

.. list-table::
   :header-rows: 1

   * - unit at 20 bits
     - cells
   * - ``chan_fft``
     - 16,366
   * - ``chan_bins``
     - 1,239
   * - ``chan_power``
     - 1,187
   * - ``chan_capture``
     - 608
   * - ``chan_table``
     - 385
   * - ``chan_clock``
     - 13
   * - ports, ties and macros
     - 19
   * - partition total
     - 19,817

The counts in these two tables are instances of the synthesized netlist, the
five SRAM macros included. The top synthesizes to 7,348 instances with the
partitions as black boxes, against an estimate of 16,000 cells. The line
buffer is in SRAM and the output skid register is the largest block of flops
(1,891 registers in all).

The estimates count placed standard cells, so the table below sets them
against the standard cells of the synthesized netlists and of the final
layouts. Tie cells are counted apart, because the layout gives each constant
SRAM input a tie cell of its own. Tap and fill cells carry no logic and are
counted apart too. The clock tree and the buffers added for timing, hold, slew
and wire length are standard cells and are counted as placed. The four
partitions are the partition row taken four times, and the whole design adds
the top to them.

The table is generated by ``scripts/count_cells.py`` from the synthesized
netlists and the final DEFs of the layouts of release 1.0, built from commit
108bda4 in one clean run and signed off in the runs
``release1-chan-signoff-record`` and ``release1-top-signoff-record``. It is to
be generated again after each new layout.

.. Generated by scripts/count_cells.py from these files (sha256 prefix)
   build/nile_chan/synth/nile_chan.v 513575276018
   build/nile_chan/final/nile_chan.def 64a609ac5fb3
   build/nile_idm/synth/nile_idm.v e9b89ed68346
   build/nile_idm/final/nile_idm.def 0b13b38208a4

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
     - tie, synthesized
     - tie, placed
     - tap
     - fill
     - SRAM macros
   * - partition ``nile_chan``, one
     - 27,000
     - 19,810
     - 22,096
     - 2
     - 256
     - 1,581
     - 101,011
     - 5
   * - four partitions
     - 108,000
     - 79,240
     - 88,384
     - 8
     - 1,024
     - 6,324
     - 404,044
     - 20
   * - top ``nile_idm``, own cells
     - 16,000
     - 7,326
     - 15,416
     - 2
     - 1,024
     - 8,744
     - 337,449
     - 16
   * - whole design
     - 124,000
     - 86,566
     - 103,800
     - 10
     - 2,048
     - 15,068
     - 741,493
     - 36

Placed, the whole design holds 103,800 standard cells against the 124,000
estimated, and 86,566 after synthesis. No logic was added to reach the
estimate. The layout adds most at the top, where the port, repair and hold
buffers and the clock tree more than double the synthesized count.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``idm_ingress``
     - edge-ring registers for the samples, the strobe and the trigger
   * - ``idm_steer``
     - bank-steering flops, mismatch status
   * - ``idm_linebuf``
     - 16 banks of ``fakeregfile_128x64`` with write and read clock gates, slot
       clearing and the zero walk after reset
   * - ``idm_readout``
     - raster read, 16-to-4 bank mux and output skid register
   * - ``idm_frame``
     - trigger, frame delay and length, the ring of 32 line slots, tags, run
       enables and counters
   * - ``idm_regs``
     - APB4 slave, register file, table window with wait states
   * - ``idm_handshake``, ``idm_sync``, ``idm_reset_sync``
     - table and counter handshake, two-flop synchronizers, reset synchronizers
       and reset stages to the partitions

Line latency
------------

The limit is 300 ``clk_smp`` cycles from the last sample of a pixel period at the
ports to the first beat of its line at ``out_valid``.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - FFT feedback delays, last sample to output position 254
     - 254
   * - capture and windowing
     - 3
   * - eight butterflies and three twiddle multipliers
     - 14
   * - power
     - 2
   * - bin lookup, gain and background, output flop
     - 4
   * - pixel hop to the steering flops
     - 1
   * - bank write
     - 2
   * - line complete to first beat at ``out_valid``
     - 3
   * - total budget
     - 283

The edge-ring register in front of the partitions adds one cycle to this
budget, so 284 cycles are planned against the limit of 300. The testbench
reports the worst line as ``line_latency_cycles``, and the sustained rate as
``line_cycles`` (256 planned).

Floorplan
---------

Partition
   The partition core is sized from the synthesized cell area A_cells and the
   macro area A_macro at 54% utilization: A_core = (A_cells + A_macro) / 0.54,
   with a height of about 0.8 times the width so that the 2 by 2 block keeps the
   die near 1.6:1. In the partition's own frame the samples enter on the west
   edge, pixels and the table port leave on the east edge, the clock pin is at
   the middle of the north edge and the scan ports are on the south edge. The
   coefficient SRAM sits at the west beside the capture logic, the three delay
   SRAMs follow in butterfly order, and the bin table sits at the east beside the
   pixel output flops. Every SRAM pin edge keeps about 5 um free for hold buffers.

Top
   The four partitions form a 2 by 2 block at the west with a horizontal and a
   vertical channel of at most 12 um. ``u_chan0`` (southwest) and ``u_chan1``
   (southeast) are placed R0, ``u_chan2`` (northwest) and ``u_chan3`` (northeast) MX,
   so every partition's clock edge faces the horizontal channel and its scan edge
   faces the die edge. A ring of about 5 um on the west, south and north sides of
   the block holds the top's port buffers and their taps. The region east of the
   partitions, about 77 um wide, holds the 16 banks as a 4 by 4 array, with the
   steering flops on its west side and the read mux and output flops on its east
   side against the ``out_`` pins. Frame control and the register file sit in the
   north part near the ``apb_`` and ``trig_`` pins. The first estimate of the die was
   306 by 191 um (1.6:1).

Outline from the counted cells
   At 20 bits the partition's synthesized cells (2,994.2 um², flops counted as
   their scan versions) and macros (1,329.4 um²) at 54% give a core of
   8,006.6 um². At a height of 0.8 times the width on the row and site grid this
   is a core of 100.224 by 79.920 um and a partition die of 102.816 by 82.620 um. The top's height is then two
   partitions, the 12 um channel, the two 5 um ring strips and the edge margins,
   189.81 um, and its width 1.6 times that, 303.696 um, which leaves a top
   region of about 77 um east of the partitions. The die area is 57,645 um².

Pins
   ``smp_*`` and ``rst_smp_n`` on the west edge, ``clk_smp`` at the southwest corner,
   ``trig_event`` and ``apb_*`` on the north edge, and ``out_*`` on the east edge. The
   scan ports of each partition's chains lie on the die edge that its scan edge
   faces, south for ``u_chan0`` and ``u_chan1`` and north for ``u_chan2`` and
   ``u_chan3``. The top's own scan ports, ``scan_en`` and ``test_mode`` are on the
   south edge.

Clocking
--------

The clock enters at the southwest corner pin on the south edge. The top trunk runs on M5 to M7 to
the crossing of the two channels. From there four equal branches of about 60 um
reach the partition clock pins, and a fifth, delay-matched branch feeds a
balanced tree over the top's registers. The fifth branch is delayed until the
top's registers meet the partitions' registers. Tapping the partitions one
after another along a channel would put the east pair about 65 ps behind the
west pair, so it is not done.

The line buffer's branch gate hangs on the root of the top's register tree,
after the fifth branch's matching delay. A tap buffer abuts the input of the
tree's root buffer and drives both, and the branch gate stands on the tap
buffer with its clock pin over the buffer's output. A net that reaches a
gate's clock pin is routed below the clock layers, so the net is kept within
a pin's stub. The branch gate drives four column buffers, one for each column
of four banks. Each column buffer reaches the eight bank gates of its column
through a buffer that abuts each gate on its clock pin side, and each bank
gate clocks one port of its bank. The bank branch is therefore built in the
order tap, branch gate, bank tree, bank gates, and any delay that matches the
bank clock pins to the registers goes in directly below the branch gate, so
it stops with the branch. The top's clock gates are LVT, which makes each
about 25 ps faster than RVT at SS. A tap below the register tree's first stage
would leave some 134 ps at SS below it, less than the branch gate, the bank
tree and the bank gates take (about 170 ps), so the banks would come late.

Tree stages that the tree builder puts in a channel between bank columns, at
the height of a gap between two stacked banks, are moved to face a bank. The
router reached such a stage by an M4 jog through the gap.

.. list-table::
   :header-rows: 1

   * - share of the 600 ps insertion limit (SS)
     - ps
   * - top trunk and branch to a partition clock pin
     - 230
   * - inside a partition (root gate and tree)
     - 340
   * - kept in hand
     - 30

Skew over every ``clk_smp`` sink of both levels (flops and SRAM clock pins) is at
most 100 ps. The partition run reports its own insertion delay against its 340
ps share, and a script on flat timing measures both figures over the whole
hierarchy.

Power grid and IR drop
----------------------

Both levels have M1 and M2 rails and M5 and M6 straps. The partition's supply
pins are its M6 straps. The top adds an M8 and M9 mesh, reaching the partition
M6 straps through single-cut via stacks whose M7 pads are 0.032 um wide and sit
on free M7 tracks. The static IR limit of 2% per rail is shared as 0.5% inside a
partition and 1.5% at the top. For the analysis each two-port macro counts 3 mW
and each single-port macro 2 mW, 100 mW for the 36 macros, which is about
5 W/mm² over the bank array. The top's drop is analysed with the supply fed at
the bump sites given in the integration notes. A feed over every strap would
read under 1% and hide the bank array.

The bump pitch follows from a drop of about 1.3% at 1.6 W/mm² with each rail's
bumps 50 um apart. The drop grows with the power density and with the square of
the pitch, so 1.5% at 5.2 W/mm² needs a pitch of 50 x sqrt((1.5 / 1.3) x
(1.6 / 5.2)), about 30 um for each rail. The top therefore takes a 30 um bump
lattice for each rail, the VSS lattice offset from the VDD lattice by half a
pitch in both directions. This is a scaled estimate until the top's IR run.

Manufacturability rules
-----------------------

Each rule is built by script from the installed kit and checked on the final
layout.

.. list-table::
   :header-rows: 1

   * - rule
     - set-up
     - check
   * - clock layers
     - every clock net from the root to the input of the last buffer stage is
       routed on M5 to M7 at the top and M5 to M6 in a partition, and
       every tree stage with a clock pin within 0.45 um of an M5 strap is
       moved clear of it, since the router reaches such a pin along M4
     - no such wire below M5 except the via stack and stub at a pin
   * - padding
     - every cell master with five or more signal pins, counted in the kit's
       LEF, gets one site of padding on each side before every legalization
     - no other cell with a signal pin within one site of any such instance
   * - reserved tracks
     - M7 tracks lie at x = 0.016 + 0.064k um, and track k is reserved where
       k mod 4 = 3
     - no shape or pin of either level within 0.048 um of a reserved centreline
       if it is 0.032 um wide, or within 0.088 um if wider

The keep-out of the reserved tracks follows from the M7 spacing of 0.032 um
(0.072 um beside a wider shape) and the half-width of 0.016 um of a chip wire
on the track. The top's M7 therefore carries only 0.032 um wires.

Test
----

The design has full scan with chains of at most 400 flops, split by clock
domain, and no chain ends on a synchronizer's first stage. The partition has 16
chains and the top six ``clk_smp`` and two ``apb_pclk`` chains of its own. Scan
ports are declared in the RTL with the outputs tied low, so the partition's LEF
and RTL agree. The flow swaps the flops for the kit's SDFH scan flops after the
floorplan and stitches the chains by location after the first global placement.
SDFH has only QN, so chains invert. Clock gates take ``scan_en`` or ``test_mode`` on
their test enable.

Targets and where they are measured
-----------------------------------

.. list-table::
   :header-rows: 1

   * - target
     - measured by
   * - setup and hold at SS with OCV, hold at FF, both modes, both levels
     - sign-off run per level, and flat timing across the hierarchy
   * - clock insertion at most 600 ps, skew at most 100 ps, of which 50 ps
       inside a partition
     - own script on flat timing, at SS and at FF
   * - SLVT at most 25% of cells
     - own script
   * - static IR at most 2% per rail (0.5% partition, 1.5% top)
     - sign-off run per level, and the sum in the README
   * - line latency at most 300 cycles, one line per channel every 256 cycles
     - testbench figures ``line_latency_cycles`` and ``line_cycles``, held by goals
   * - clock layers, padding, reserved tracks
     - own scripts
   * - scan chains of at most 400 flops, shifted through
     - own scan simulation

Every slack, power and IR figure that involves an SRAM rests on the SRAMs'
typical-only views, with a 10% derate at every corner, and is an estimate
until slow and fast views exist.

RTL freeze
----------

The RTL is frozen from this point: the FFT width is 20 bits, both levels have
reached GDS, and line and branch coverage pass at both levels. From here an RTL
change needs a reason from a report, a review or a failing test, and is made
as an ECO with its own configuration when the layout is to be kept.

Release 1.1: channel mask
-------------------------

Release 1.1 adds the ``CHAN_MASK`` register (interface specification, section
Registers). While bit n of a frame's copy is set, channel n's 16-bit field is
written as 0 into the line buffers. Release 1.1 made the change as an ECO on
the routed 1.0 top and left the partitions untouched. From release 1.2 the
sources hold the function, and releases 1.0 and 1.1 build from their own
commits. The rest of this section describes the change as release 1.1 made
it.

The register sits in ``idm_regs`` beside ``FRAME_LINES`` and follows its write
rule, so it only changes while the block is disabled and not busy. Its four
bits cross to ``clk_smp`` in the settings synchronizer, which grows from 15 to
19 bits with the mask at the top, so the settings flops keep their indices and
names. The frame copies the mask when it accepts a trigger, as it copies
``FRAME_LINES``, because an APB reset clears the register while a frame runs.
The steering output clears each masked channel before the write-data register
of the line buffer. The partition-to-steering hop keeps its one cycle, and
latency and throughput do not change.

The change adds 16 flops: four for the register, eight for the synchronizer
and four for the frame copy. The write data cones of all 64 bits change, as do
the APB read data, ``pslverr`` and the new flops' own cones. The ECO brings in
only those cones, reusing every existing net of the same function, and removes
the gates that they replace. The new cells take free sites near their drivers
and loads with every existing cell held in place, the new flops hang on the
nearest clock leaf of their domain and join the nearest scan chain, and only
the new paths are repaired, at a hold margin of 12 ps. The ECO may add at most
400 cells with the hold buffers and may move no existing cell.

Release 1.2: clock and hold recovery
------------------------------------

Release 1.2 keeps the function of release 1.1 and the partitions as they are,
and takes back at the top what release 1.0 paid for in clock and hold
buffers. It changes three things: the bank branch is stopped at its root
while the line buffer idles, the banks share more of their clock path with
the registers that launch into them, and the hold repair takes its margin by
class of path.

Bank branch
~~~~~~~~~~~

The bank branch gate opens in every cycle in which any bank gate below it
opens (interface specification, section Clock gating). Its enable is a
register of its own, the OR of pixel write, zero walk and read request, on the
same edge and reset as the bank enables, so the branch can never be closed in
a cycle of a bank access. Scan shift and test mode open it like every other
gate.

In release 1.1 the bank branch left the top branch at the channel crossing, so
the banks and the registers shared only the trunk. On the placed 1.1 tree the
timer reads the following at the bank clock pins (``make clock-share`` on the
1.1 clock tree stage, run ``release11-clock-share``). The pessimism is what
on-chip variation costs hold at a bank input, the late capture against the
early launch less the credit of the common path.

.. list-table::
   :header-rows: 1

   * - figure, 1.1 tree
     - SS
     - FF
   * - common path ends at
     - last trunk buffer, 149 ps
     - last trunk buffer, 92 ps
   * - latency not shared, banks / registers
     - 243 / 241 ps
     - 146 / 144 ps
   * - hold pessimism at the banks, 1.1 structure
     - 33.7 ps
     - 19.7 ps
   * - hold pessimism if the common path ran on through the top branch and
       its matching delay (210 ps at SS, 125 ps at FF)
     - 25.7 ps
     - 15.6 ps
   * - hold slack that the longer common path should recover
     - 8.0 ps
     - 4.1 ps

The second structure is the one that release 1.2 builds: the branch gate hangs
on the register tree's root net. The recovery assumes that the bank branch
below the tap is no longer than in 1.1. The release record compares the
figures measured on the 1.2 tree with these.

Hold margin by class of path
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 repaired every hold path with 20 ps of margin after the tree and
after global routing. The margin now follows the class of path. The layout
timer after global routing was compared with sign-off's routed hold at FF on
every endpoint of release 1.0 (runs ``release10-hold-agreement`` and
``release10-flat-partition-hold``, record Hold margins). The figures below are
the worst optimism among endpoints within 40 ps of the margin.

.. list-table::
   :header-rows: 1

   * - class of path
     - worst optimism near the margin
     - margin
     - reason
   * - flop D and clock gate enable
     - 15.0 ps
     - 15 ps
     - measured
   * - scan input
     - 11.6 ps
     - 15 ps
     - measured, and one margin for every flop input
   * - data input and output ports
     - 15.0 ps
     - 20 ps
     - detailed routing took about 5 ps more at the ports
   * - bank SRAM inputs
     - 12.1 ps
     - 20 ps
     - the SRAM views are typical only
   * - partition pins
     - 9.3 ps, and flat timing 8.7 ps less into a partition
     - 20 ps
     - measured, flat timing added

The layout repairs with 15 ps, and flow-only lines of the top's constraints
add 5 ps at the ports (lower minimum delays) and at the SRAM and partition
clock pins (more hold uncertainty). From release 1.3 the top repairs hold once,
after global routing. Repaired on the placement's estimate after the tree as
well, it carried 22 more hold buffers for the same routed hold slack. Repaired
once, the sample inputs then read -0.8 ps in flat timing at FF, and the sample
clock's scan outputs, buffered on 51 paths, read +72 ps or more at sign-off.
The sample inputs therefore get 10 ps in the flow-only lines and those scan
outputs none (record Release 1.3: spare cells built at both levels). Sign-off and flat hold stay at or above 0
everywhere, and the run record lists the hold slack of each class as signed
off.

The scan chains are stitched again once the tree is built, by clock leaf and
placement, so that a chain's neighbours share a leaf wherever they can. Each
chain stays within 400 flops and keeps its ports, and the chain table of the
integration notes is written from the final netlist.


Spare cells
-----------

Release 1.3 puts spare cells into the base layers of both levels, so that a
late fix can be made in metal alone. The function, the RTL and the testbench
do not change. The layout flow adds the spares, because logic in the RTL that
nothing observes would leave mutants that no test can kill. The release after
1.3 is planned as a metal-only change on its routed layout, judged by
sign-off's ``frozen`` check with the base layers kept.

Mix
~~~

The mix follows from the fixes that this block can expect once it is taped
out. Each group holds the cells below, all RVT. The flop is the design's own
scan flop, and the hold cells are the buffer that the flow's hold repair
inserts, because the flow's dont-use list bars the kit's delay cells.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - per group
     - serves
   * - ``flop``
     - SDFHx1_ASAP7_75t_R
     - 2
     - a new register bit, a state bit, a synchronizer stage
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
     - a polarity, a constant 1 from the tie, a mux select
   * - ``nand2``, ``nor2``
     - NAND2x1_ASAP7_75t_R, NOR2x1_ASAP7_75t_R
     - 1 each
     - a gate on a datapath or enable bit
   * - ``aoi21``, ``oai21``
     - AOI21x1_ASAP7_75t_R, OAI21x1_ASAP7_75t_R
     - 1 each
     - a term of a next-state or decode equation
   * - ``ao21``, ``oa21``
     - AO21x1_ASAP7_75t_R, OA21x2_ASAP7_75t_R
     - 1 each
     - a reset value, a set or clear term, a read-data term
   * - ``ao22``
     - AO22x1_ASAP7_75t_R
     - 1
     - a 2:1 mux with one ``inv`` (a load enable)
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 1
     - a conditional inversion, a compare bit
   * - ``buf``
     - BUFx2_ASAP7_75t_R
     - 2
     - a fanout split, a short repeater
   * - ``bufl``
     - BUFx6f_ASAP7_75t_R
     - 1
     - a long net or a large fanout
   * - ``hold``
     - BUFx2_ASAP7_75t_R
     - 2
     - hold repair of the fix's own paths
   * - tie (not a spare)
     - TIELOx1_ASAP7_75t_R
     - 4
     - the spares' inputs and the flops' clocks

A group holds 17 spares, two of them flops (12%), and covers 2.16 um² with
another 0.17 um² of tie cells. A metal-only change can add no cell, so its own
timing and hold repair must also come from spares within reach. The table
below works the expected kinds of fix through one group.

.. list-table::
   :header-rows: 1

   * - fix
     - spares taken
     - repair
     - fits
   * - one new bit in an APB register word, read back
     - ``flop`` clocked from an ``apb_pclk`` leaf, ``ao22`` and ``inv`` as the load mux on the
       word's existing write strobe, ``ao21`` into the read-data bit
     - ``hold`` cells if the write path is short
     - one group
   * - the same bit used in the sample clock domain
     - two more flops as the synchronizer
     - as above
     - two groups within reach, which every point of the register area has
   * - a term of a state machine in frame control or in the FFT control
     - ``aoi21`` or ``oai21`` and ``inv`` on the next-state input, ``flop``
       for a new state bit
     - ``buf`` or ``bufl`` if the detour is long
     - one group
   * - a gate on one datapath bit
     - ``nand2`` or ``nor2`` with ``inv``, or ``xor2``
     - ``hold`` if the path is short
     - one group
   * - a reset value
     - ``ao21`` or ``oa21`` in place of the reset term of the flop's input
     - none expected
     - one group
   * - a polarity
     - ``inv`` or ``xor2``
     - none expected
     - one group

The largest change that one group serves has two flops, ten gates, three
buffers and two hold cells. A larger change takes the neighbouring groups
within reach of its logic. Every row assumes that the path has slack for the
spare gate and its detour, which is up to about 121 ps at SS for a gate at the
full reach (see Placement). At release 1.2, 871 of the partition's 6,011 setup
endpoints had less, 766 of them in the FFT's twiddle products and delay taps,
against 74 of 5,686 at the top (``scripts/spare_slack.py`` on runs
``release12-chan-signoff-record`` and ``release12-top-signoff-record``). A fix on
such a path needs a spare close by, and one on the 18 partition endpoints under
30 ps is a base-layer change. The channel mask of release 1.1 (338 cells with
its repair, 158 of them buffers, and 16 flops) needs more than any region has
within reach, so a change of that size is a base-layer change.

Count
~~~~~

Each level holds at least 1.5% of its own placed standard cells as spares. The
base leaves out the spares, every tie cell, taps, fill and decap. Release 1.2
placed 15,031 such cells at the top and 22,096 in the partition, so 1.5% is
226 and 332. Hold buffers move by a few hundred cells from one layout to the
next, so the floors are 255 spares at the top and 345 in each partition, that
is 15 and 21 groups. At least one spare in ten is a flop, and the group's two
in 17 meet that everywhere. Tie cells are never counted as spares.

The reach, not the count, sets the number of groups. On the release 1.3
floorplan the insertion places 22 groups (374 spares) in the partition and
86 groups (1,462 spares) at the top, where the rings, the channels and the
gaps between bank columns are narrow strips that each need a group every
40 um or so. The top's spares and ties cover 200.67 um² (2.3334 um² a group).

Placement
~~~~~~~~~

A spare is useful only if its logic can reach it within the clock. A fix puts
the spare into a path, so the wire runs from the path's driver out to the
spare and back to the old load. ``scripts/spare_reach.py`` times that detour at
SS on the flow's wire model (32 ohm/um, 0.173 fF/um), driven by an x1
inverter, for each kind of spare gate and with one ``bufl`` on the way back.
The detour is what the wires and the buffer add to the spare gate's own
delay, and it may take 10% of the period, 91 ps. The x1 inverter is the worst
spare up to 40 um.

.. list-table:: Detour at SS against distance, run ``release13-spare-reach``
   :header-rows: 1

   * - distance each way
     - detour, worst spare gate
     - with one ``bufl``
   * - 5 um
     - 17.7 ps
     - 40.1 ps
   * - 10 um
     - 34.3 ps
     - 52.5 ps
   * - 15 um
     - 50.7 ps
     - 64.0 ps
   * - 20 um
     - 67.0 ps
     - 75.8 ps
   * - 25 um
     - 84.2 ps
     - 87.9 ps
   * - 30 um
     - 100.9 ps
     - 99.0 ps
   * - 40 um
     - 133.7 ps
     - 120.7 ps

A spare may therefore stand 25 um (Manhattan) from the logic that it joins.
The groups sit on a staggered grid over each level's standard-cell area. A
grid point is kept only where the group fits wholly in free standard-cell
area, and the pitch is made small enough that every point of the core outside
the macros, the SRAM pin bands included, lies within 20 um of a group. That
leaves 5 um for the spread of a group's cells. Where the lattice leaves a point out of
reach, a group is added within reach of the farthest such point, at the free
place that reaches the most points still uncovered. The pitch shrinks further
where the count needs more groups, and the stage stops if a point is left out
of reach. A group is laid out in rows at most 1.89 um (35 sites) wide, so
that one fits in the top's steering strip and between the bank columns. The
pin bands leave 4.6 and 3.9 um there, but the rows stop 2 um short of every
macro, which leaves 2.56 and 1.91 um of row. The 21 cells of a group then take
eight rows, 2.16 um. At the top the grid covers the steering, readout, frame
control and register areas, the ring strips and both channels between the
partitions. In the partition it covers the capture, FFT, power and bin areas.

A grid point keeps clear of the following:

- every SRAM's pin band, the 5 um of hold buffer space along its pin edge;
- at the top, the register tree's root, with the tap buffer and the branch
  gate that abut it, by a box from 30 um west to 12 um east of the centre of
  the top's ``clk_smp`` registers and 4 um up and down (in release 1.2 the root
  stood 14 um west of that centre);
- at the top, the channel crossing where the clock branch buffers stand, by
  8 um, and every bank clock gate with the buffer that abuts it, by 4 um;
- in the partition, the two clock gates under the clock pin, by 5 um.

The box is an estimate, since the tree builder places the root. The tree
stage therefore also moves the root, with its tap buffer and branch gate, to
the nearest place where all three fit clear of fixed cells, since a tap cell
can stand there too. In release 1.3 the root stands about 35 um west of the
centre, clear of every group.

The groups are inserted in the global placement stage, after the timing-driven
global placement, and legalized with the design's padding rule. Every spare
and tie is then set FIXED, because the later stages legalize, improve and
mirror every PLACED cell, and ``dont_touch`` binds only the resizer. The gates,
buffers, ties and tie nets are also ``dont_touch``. The flops are not, because a
``dont_touch`` flop stops the tree builder, so they are held by their FIXED
status and by the spare check on the final layout.

Spare flops
~~~~~~~~~~~

Each spare flop has its clock tied low with its other inputs, and is left off
the scan chains. QN is open.

A flop on the 1.1 GHz tree costs about 1.25 uW at TT (2.385 mW for the top's
1,908 flops in the idle figure of run ``release12-checks``), and the top's idle
target leaves 55 uW for every spare. The partition's workload target leaves
83 uW. Clocked from the nearest leaf, the 42 flops of a partition and the 94
of the top would take most of both. On the slower ``apb_pclk`` tree, the top's
spare flops grew that tree in a trial from 9 to 102 buffers across the die, and
its joint build with the register tree moved the root 23 um and cost 33 ps of
setup (run ``release13-trial-apb-spares``). A tied flop costs only its
leakage, is no sink of any tree, and leaves insertion, spread and clock power
as they are. The timer's ``check_setup`` lists such a flop as an unclocked
register, and sign-off's ``constrained`` and ``structure`` checks passed a
partition with one (run ``release13-tied-flop``).

Left off the chains, the spares change no chain length and no scan port. They
are not tested by scan until a change takes them. Every script that collects
flops by cell type recognises the ``spare_`` prefix, leaves the spares off the
chains, prints how many it left off, and fails if it finds one on a chain or
on a clock net. In the partition the chains are stitched before the spares
exist, and the top restitches its chains by clock leaf with the spares present.
The chain table of the integration notes is unchanged.

A metal-only change takes a spare flop into use as follows:

- D is moved from the tie to the new logic;
- CLK is moved from the tie to the nearest leaf net of the register's domain,
  which adds one sink to that leaf;
- the nearest chain is cut between two neighbouring flops, and the spare's SI
  and QN close it again, with SE on the nearest scan enable buffer;
- the chain grows by one flop and its inversion count by one, and the scan
  shift check and the chain table are run again.

Ties
~~~~

Every spare input, the flops' clocks included, goes to a tie cell of its own
group, never to a rail and never left floating, and no spare output is
connected. A group has 37 tied inputs on four tie cells, with at most 10 on
each, so each tie net stays within its group. The tie nets are ``dont_touch``,
so the repair steps, which would give each load a tie of its own, leave them
as they are and warn.

Names
~~~~~

Every spare is named ``spare_g<NN>_<kind>_<i>``, for example
``spare_g07_nand2_0``, and its group's tie cells and nets are
``spare_g<NN>_tie_<i>`` and ``spare_g<NN>_lo_<i>``. The groups are numbered
from the southwest. The integration notes list every group with its region,
place and contents, written from the final layout by
``scripts/spare_groups.py``.

Use
~~~

A metal-only change starts from the routed and filled layout of the release
and adds, removes and moves no cell. The flow's timing ECO stage removes fill,
repairs timing and legalizes, so a metal-only change needs a stage of its own,
which release 1.4 added (section Release 1.4). It takes the following steps:

- reconnect the chosen spares' pins in the database, from their ties to the
  logic, and the logic's pins to the spares;
- take the wires off every touched net;
- route the touched nets incrementally, with no placement and no repair
  command;
- repair any timing or hold miss by hand with the ``buf``, ``bufl`` and
  ``hold`` spares of the groups within reach, in the same way.

The router also moves wires of nets that the change does not touch, the clock
trunks among them, and neither a FIXED wire type nor ``dont_touch`` stops it.
Hold slack is 8.9 ps in the partition and 12.9 ps at the top at release 1.2,
so the stage holds every clock net and every net that it does not change as a
special net while it routes, and splices the new wiring into the layout.

Its configuration will keep ``base_layers``, ``clock_tree``, ``ports``, ``pins``,
``pin_order`` and ``outline`` in its ``[frozen]`` table, with the release's final
layout as the start, so that every cell and its place, fill included, must be
unchanged. A spare flop taken into use becomes a new sink of a leaf, and each
one is listed under ``except`` with the reason.

Cost
~~~~

A group adds 2.33 um² of cell area with its ties. With every input tied and
no clock, it draws only leakage, about 2.5 nW at TT by the per-instance power
of the release 1.2 sign-off runs, so even 60 groups stay under 0.2 uW. The
spares move other cells aside when they are legalized, which can cost a few
hold buffers and some wire. Release 1.3 is held to the targets below, which
replace the 1.2 goals.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 target
     - measured by
   * - workload power at TT, partition / top
     - 16.877 / 121.93 mW
     - at most 16.96 / 122.54 mW
     - sign-off goals, with the spares' share from the per-instance power
   * - top cell area
     - 1,997.71 um²
     - at most 2,053.16 um² plus the top's spare and tie area
     - sign-off goal
   * - idle power, top cells and banks
     - 5.895 mW
     - at most 5.95 mW
     - own idle power check, with the spares' share
   * - hold buffers at the top
     - 646
     - at most 688
     - own hold buffer count
   * - spares, partition / top
     - 0 / 0
     - at least 345 / 255, 1.5% of the base, 10% flops
     - own spare check on the final layout
   * - reach to the nearest spare flop and each gate kind
     - -
     - at most 25 um at each level
     - own spare check

Release 1.4: every refused trigger counted
------------------------------------------

Release 1.4 changes what ``TRIG_IGNORED`` counts (interface specification,
section Frames, Trigger count). A trigger that the sample domain sees after its
hold-off and does not accept is counted, whether it was refused because a frame
was in progress, as before, or because ``CTRL.ENABLE`` was seen clear. The
change is made in metal alone on the routed release 1.3 top, with the spare
cells of release 1.3. The partitions, the release 1.3 sources and the layout
flow up to the routed top do not change, so ``make`` still rebuilds the 1.3
databases, and the 1.3 configurations keep their figures.

RTL
~~~

The patch in ``eco/`` changes one line of ``idm_frame``, the condition of a
refused trigger:

.. code-block:: systemverilog

   assign ignore = armed & enable & trigger & (state != IDLE);    // 1.3
   assign ignore = armed & trigger & ~(enable & (state == IDLE)); // 1.4

``accept`` does not change. ``make eco-source`` applies the patch to a copy
of the sources, and ``make synth-eco`` synthesizes it. That netlist is the
reference of the equivalence checks.

Netlist of the 1.3 top
~~~~~~~~~~~~~~~~~~~~~~

Synthesis folded the counter's enable into the D logic of the 16
``u_frame.trigger_ignored`` flops (there is no clock gate): each flop's AO32
holds its value while one net, the output of ``_09647_`` (AO21), is high.
With ``rstn`` the synchronized sample reset, ``idle`` the state decode and
``na`` the complement of ``armed & enable & trigger``:

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - inputs
   * - ``_09556_`` (OR5)
     - ``na``
     - ``holdoff[2:0]`` (three pins), ``u_ingress.trigger`` and, on pin C,
       ``~enable`` (net ``net901``)
   * - ``_09646_`` (AND3)
     - ``idle & rstn`` (net ``_04255_``)
     - both state flops and ``rstn``
   * - ``_09647_`` (AO21)
     - hold = ``rstn & na | idle & rstn``
     - A1 ``rstn``, A2 ``na`` (net ``net7618``), B ``_04255_``
   * - ``_09558_`` (OR3)
     - ``~accept`` = ``na | state[0] | state[1]``
     - A ``net7618``, B and C the state flops

The 1.4 hold condition is ``rstn & (~(armed & trigger) | enable & idle)``.
Three spares and three moved pins of the 1.3 logic make it:

1. ``_09556_`` pin C moves from ``net901`` to the net of its own pin B
   (``holdoff[0]``), so the OR5 gives ``~(armed & trigger)`` on ``net7618``.
2. The ``inv`` spare turns ``net901`` into ``enable``.
3. The ``oa21`` spare takes ``_04255_`` on A1 and A2 and ``enable`` on B, and
   drives ``_09647_`` pin B in place of ``_04255_``.
4. The ``nand2`` spare takes the ``state[0]`` flop's QN on A and ``enable`` on
   B, and drives ``_09558_`` pin B in place of ``state[0]``, so the OR3 gives
   ``~(armed & trigger) | ~enable | state[0] | state[1]``, which is
   ``~accept`` as before.

No gate is left without a load, so the change frees no cell. ``net7618``
keeps its pins and wiring. The accept path, the frame counter, the state
machine and every other register keep their logic.

A first mapping put the enable back into the accept logic with the group's
``ao21`` on ``_09558_`` pin A. Its pins A2 and B lie 54 nm apart under three
M2 wires of other nets that cross the group, so only one M2 track reaches
both, and two different nets on them break the end-of-line spacing rule
whatever the router does (run ``release14-route-ao21``). The ``nand2`` on the
OR3's other input needs no such pair.

Spares taken
~~~~~~~~~~~~

All three come from group ``g43`` in the horizontal channel at (194.3,
95.0) um, which lies 3 um below the logic. Taking a kind from a group opens a
hole in that kind's reach, so each was checked against the reach of release
1.3 with the group's spare left out:

.. list-table::
   :header-rows: 1

   * - spare
     - connects to
     - farthest pin
     - reach of the kind, 1.3 / without it
   * - ``spare_g43_inv_0``
     - ``net901``, the ``oa21`` and ``nand2`` spares
     - ``rebuffer902``, 15 um, where ``net901`` is joined
     - 19.79 / 19.79 um, since the group keeps a second inverter
   * - ``spare_g43_oa21_0``
     - ``_04255_`` at ``_09646_``, ``_09647_``
     - 3.5 um
     - 20.30 / 23.71 um
   * - ``spare_g43_nand2_0``
     - ``state[0]`` QN, ``_09558_``
     - 3 um
     - 20.33 / 23.89 um

Every kind therefore stays within 25 um of every base cell. The ECO stage
writes the taken spares to a list, and the spare check holds the rest to the
1.3 rules and measures the reach without the taken ones.

Timing
~~~~~~

On the sign-off parasitics of the routed 1.3 top, timed in the layout tool
(run ``release14-timing-before``), the worst setup path through ``_09558_``
pin A has 143.1 ps of slack at SS, through its pin B 253.5 ps, through
``_09647_`` pin A2 305.2 ps and through its pin B 206.9 ps. Hold through those
pins at FF is 122.8, 88.2, 123.4 and 88.5 ps. The ``nand2`` spare sits on the
paths from the state flop and the enable to the accept logic, and the ``oa21``
on those from the state flops and the sample reset through ``_09646_`` to the
16 counter flops. Each adds a gate and a few um of wire, about 40 ps, so every
path keeps over 100 ps of setup slack. No new path is shorter than the one it
replaces, so hold is not at risk. The hold cells of the group are kept for a
hold miss on the new paths, and none is expected.

Routing
~~~~~~~

Eleven nets change their pins: ``net901``, ``holdoff[0]``'s net ``_01865_``,
``state[0]``'s QN net ``_01846_``, ``_04166_`` and ``_04255_``, the tie nets
``spare_g43_lo_0``, ``spare_g43_lo_1`` and ``spare_g43_lo_2``, which lose the
taken spares' inputs, and the three new nets of the spares' outputs. Only they
change their wiring. The router moves wires of untouched nets and clock trunks
when it is given a routed database, so the ECO routes in a scratch session
from the DEF in which every other net is held as special wiring, and then
splices the new wiring into the layout. The routing layers of that session
are M2 to M4, with M1 only under the vias to the pins.

Ten of the eleven nets lie on M1 to M4 alone and are routed again whole.
``net901`` runs on M5 to M7 from its driver to ``rebuffer902``, so only its
branch to the old OR5 pin is taken off, and its new pins are joined to its
M3 wire at ``rebuffer902`` by a route of their own. Every layer from V4 up
therefore keeps its shapes, with the clock trunks on M5 and above, the
reserved M7 tracks and the power grid. If the router cannot route a net
within M4, the run record shows where and why, and this section then names
the layers that the change needs.

Sign-off
~~~~~~~~

The ECO has its own configuration, ``signoff/nile_idm_eco.toml``, on a design
file that points at the patched copy. It includes the locked limits of the top,
so its limits are the same, and times both modes. Its ``[frozen]`` table
starts from the routed 1.3 top and keeps ``base_layers``, ``ports``, ``pins``,
``pin_order``, ``outline`` and ``clock_tree``, and the layers V4 to M9. Its
goals are the ECO's targets:

.. list-table::
   :header-rows: 1

   * - figure
     - target
   * - ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``
     - 0 each
   * - ``nets_rerouted``
     - at most 11
   * - power at TT, workload
     - at most 122.54 mW
   * - top cell area
     - at most 2,253.83 um²

The bench follows the 1.4 rule in every run, and its run ``trigger_count``
takes the place of ``trigger_phase`` and runs its cases first, so the bench
keeps twelve runs. Two faults of the configuration plant the 1.3 line and the
line without its hold-off term in a copy, and each must fail the bench. The
equivalence tool proves the ECO netlist equal to the patched RTL, and the same
proof against the 1.3 RTL must fail at the ``trigger_ignored`` registers and
nowhere else. Every own check runs on the 1.4 layout, and the hand-off set of
the top is written from it, with the layers whose shapes differ from the 1.3
GDS in its manifest.

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 is a faster speed grade of the release 1.4 block, for a
1.2 GS/s ADC. ``clk_smp`` runs at 833 ps in ``func``. The function, the
register map, every pixel value, the line rate of one line per channel every
256 cycles (4.69 million lines/s), ``FFT_WIDTH`` of 20, the outline of both
levels, the partition footprint and its four placements, the clock gating of
the partitions and banks and the spare rules of release 1.3 stay as they are.
So do every port budget in ps, the uncertainty, the 5% OCV, the scan shift at
200 MHz, the APB at 100 MHz, the clock and IR limits and the three layout
rules. The macro power for IR analysis scales with the clock, to 3.27 mW per
two-port and 2.18 mW per single-port macro. Release 1.4 was folded into the
sources first and proved equal to the routed 1.4 top's netlist (run record
Release 2.0: release 1.4 folded into the sources). The ECO stages of 1.4 stay
at commit 0af8949, from which 1.4 is rebuilt.

Stage budget
~~~~~~~~~~~~

At SS with OCV a stage from one flop to the next has this much for its logic
and wires. The clock-to-output and setup are those of the SDFHx1 LVT scan
flop at a typical load, and the unshared clock path is about 100 ps on each
side in the partition, which the 5% OCV turns into about 10 ps.

.. list-table::
   :header-rows: 1

   * - term
     - flop to flop (ps)
     - SRAM read to flop (ps)
     - flop to SRAM write (ps)
   * - period
     - 833
     - 833
     - 833
   * - setup uncertainty
     - -30
     - -30
     - -30
   * - launch: clock to output, late derate included
     - -75
     - -240
     - -75
   * - setup at the capture pin
     - -30
     - -30
     - -55
   * - OCV on the unshared clock path, and the SRAM's clock arrival
     - -10
     - -64
     - -5
   * - logic and wires, late derate included
     - 688
     - 469
     - 668

An SRAM read starts from the macro's 218 ps clock-to-output under its 10%
derate (239.8 ps). In the 1.4 partition the coefficient SRAM is clocked 31 ps
after the flop that captures its product, so that path loses 63.5 ps to skew
and OCV (run record Release 2.0 baseline: the 1.4 layouts at 833 ps). A
stage that starts at an SRAM read therefore has about 470 ps of logic, two
thirds of a flop stage, and reads are registered before any arithmetic. The
write side of a delay SRAM gains from the late macro clock and has a flop
stage's budget less its 55 ps setup.

Baseline and fixes
~~~~~~~~~~~~~~~~~~

The routed 1.4 layouts, timed at 833 ps on their sign-off parasitics (runs
``release20-baseline-chan``, ``-top`` and ``-flat``), fail setup in these
classes. The 1.4 RTL synthesized and placed again at 833 ps (runs
``release20-placed14-chan`` and ``-top``, ideal clocks) already closes most of
them, because synthesis then builds faster adders where 909 ps left it room.
Synthesis also timed its estimate without the 5% OCV of the constraints, and so
stopped each FFT class 13 to 43 ps short of the derated clock. With the derate
in its estimate the placed 1.4 partition meets 833 ps with +19.7 ps (run
``release20-placed14-derate-chan``). The last column gives the fix and the
stages that it adds.

.. list-table::
   :header-rows: 1

   * - class
     - routed 1.4 at 833 ps: endpoints, worst
     - 1.4 RTL placed at 833 ps
     - fix, stages added
   * - coefficient SRAM read into the window multiply
     - 16, -53.4 ps
     - -4.0 ps with ideal clocks
     - register the coefficient and the sample, so that the multiply starts
       from flops: 1 stage
   * - twiddle multiply
     - 226, -51.7 ps
     - 33 endpoints, -15.7 ps
     - synthesis at the derated clock, mostly SLVT: 0
   * - twiddle combine (add, round, saturate)
     - 30, -17.1 ps
     - passes
     - rounding half inside the leading products: 0
   * - butterfly loops through the delay SRAMs (128, 64, 32)
     - 52, -46.9 ps
     - passes
     - rounding folded into the adder's carry, one clamp: 0
   * - butterfly loops through delay flops (16, 8, 2)
     - 51, -23.4 ps
     - passes
     - as above: 0
   * - butterfly outputs, stages 1 to 8
     - 28, -11.7 to -41.9 ps
     - passes
     - as above: 0
   * - power, squares and sum
     - 28, -44.3 and -30.4 ps
     - passes
     - synthesis at 833 ps: 0
   * - bin gain and background
     - 22, -35.1 ps
     - passes
     - synthesis at 833 ps: 0
   * - ``out_ready`` into ``u_frame.read_pointer``
     - 1, -4.7 ps
     - -27.7 ps
     - accept flop beside the pin: 0
   * - table handshake response and write data (``clk_smp`` side)
     - 2, -5.3 ps
     - passes
     - placement: 0
   * - pixel hop, bank write, read mux, input and output ports, APB
     - none
     - none
     - none

The delay-1 loop of the last butterfly and the delay-2 loop of the seventh
cannot take a register, and release 2.0 adds none inside a feedback loop. A
register added there later shortens its delay line by one word and keeps the
read-one-ahead addressing, so the loop keeps its delay and the output its
latency. ``chan_fft_delay_sram`` picks its macro from ``DELAY`` alone, so such a
change gives the module the count of loop registers as a parameter of its own
and checks that the words fit the macro, rather than passing a smaller
``DELAY``.

The coefficient is registered as it leaves the SRAM, and the sample waits one
more cycle beside it. The registered strobe is delayed by one more flop
without reset, and the sample index, the active bit and the first bit run from
that delayed strobe, so the window product is registered a cycle later than in
1.4 and no new valid or first register is added. The coefficient address
leads its sample by two cycles: 0 on the registered strobe, 1 on the delayed
strobe, else the index plus two, with the SRAM selected whenever the flush is
low. A valid or first register of its own would be invisible to the locked
runs, because the FFT ignores its valid input before the first bit and the
start clears its period state, so its stuck-at mutants would survive. A stuck
delayed strobe fails the ``workload``, ``golden`` and ``backpressure`` runs.

The FFT's twiddle multiplies were the partition's worst paths after synthesis
at 833 ps without the derate, from the coefficient register through a 20 by 16
product to the product register. They are closed without a stage, by synthesis
at the derated clock, mostly in SLVT. A register across each of the twelve
products would take about 670 flops, which the utilization window cannot hold.
The rounding half of each twiddle sum moves into the product that leads it,
which leaves the combine stage a two-operand sum and saturation and saves about
100 cells a multiplier. Each butterfly folds its rounding one into the carry of
its single adder and clamps from the sum's top two bits, one carry chain
instead of two and about 35 cells fewer. The butterfly was proved
equal to the 1.4 arithmetic at 16, 18 and 20 bits, and both pass the FFT unit
bench at every width.

With the coefficient read two cycles ahead, the SRAM is selected whenever the
flush is low. A strobe that reaches the partition in the cycle after
``ctl_run`` rises there is now taken as the start of a period, with a stale
coefficient for its first sample, where release 1.4 ignored it. This lies
outside the rule that ``ctl_run`` rises at least four cycles before the first
strobe, and that period's pixels never leave the partition, because the frame
controller raises ``ctl_run`` early only to drop it again.

``out_ready`` keeps its direct paths to ``out_valid``, which falls in the
cycle after an accepted beat as the interface requires, and to the
outstanding-beat count of ``u_readout``, which sits beside the pin and kept
+18.8 ps in the baseline. Its far load, the line-accept pulse that advances
``u_frame.read_pointer`` across the top, is taken from a flop beside the pin
that holds the accept of a line's last beat for one cycle. The read pointer
then releases a line's slot one cycle later. With a full ring whose oldest
line's last beat is accepted in cycle A, the slot is cleared in A + 2 to A + 5
and free in A + 6, one cycle later than in 1.4, so a line whose first pixel
write lands in A + 5 would be dropped and counted in ``LINES_DROPPED``. The
coefficient stage delays every line's first write by one cycle too, so the drop
point at the ports does not move. The two changes therefore go together. If
the pixel path loses its added stage, ``u_frame`` must start the clear from the
read pointer plus the held accept, so that clearing starts in A + 1 again.

Latency and frame end
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - step
     - cycles, 1.4
     - cycles, 2.0
   * - FFT feedback delays, last sample to output position 254
     - 254
     - 254
   * - capture and windowing
     - 3
     - 4
   * - eight butterflies and three twiddle multipliers
     - 14
     - 14
   * - power
     - 2
     - 2
   * - bin lookup, gain and background, output flop
     - 4
     - 4
   * - pixel hop to the steering flops
     - 1
     - 1
   * - bank write, line complete to first beat at ``out_valid``
     - 5
     - 5
   * - line latency as the bench measures it
     - 283
     - 284
   * - partition latency ``LAT_CHAN``, strobe to position 0 on ``pix_*``
     - 278
     - 279

The limit is 300 cycles, so 16 cycles stay in hand. The frame ends when the
last line's ``pix_last`` reaches the steering flops and the frame state returns
to idle. In release 1.4 that is 534 cycles after the last line's strobe
(measured in the bench's ``workload`` run). The locked bench refuses a trigger
up to 510 cycles after that strobe and accepts one from 540 cycles, so at most
six cycles may be added ahead of the steering flops. Release 2.0 adds one, and
ends its frame at 535 cycles. The interface specification bounds ``LAT_CHAN``,
which release 1.4 met exactly at 278 cycles, so its bound moves to 279.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The CI floorplan check holds the partition to 54 +/- 4% at global placement,
inside the released outline of 102.816 by 82.620 um (core 8,009.9 um², so one
point is about 80 um²). The 1.4 RTL read 56.5% at 909 ps. Synthesized at the
derated 833 ps clock it reads 57.6% (run ``release20-placed14-derate-chan``),
since faster adders take 60 um² more. That leaves 0.4 points, about 32 um², or
some 85 SDFHx1 flops with their padding. The coefficient stage adds 31 flops
(18 coefficient bits, 12 sample bits and the delayed strobe), about 12 um² with
padding, and the top's accept flop one. The butterfly and twiddle changes
saved less than their unit runs promised, since synthesis had already folded
most of the constants into the carry chains, so the 2.0 partition synthesizes
to 20,935 cells and 4,178.5 um², 3 um² over the 1.4 RTL at the same settings.
It reads 58.0% at global placement (run ``release20-placed20-chan``), at the
edge of the window, and the outline stays. No further register fits.

Ports, pixel hop and clock
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets stay in ps, so each port path loses the 76 ps that the period
loses. Inputs are registered at the pins and keep 833 - 320 = 513 ps (samples
and strobe), 433 ps (trigger) and 383 ps (``out_ready``) before uncertainty,
and the outputs leave from flops with 383 ps. The pixel hop of about 210 um
from each partition's output flop to the steering flops is one cycle with
repeaters, about 120 ps of wire, and passes in every baseline view. The clock
trees are built as in 1.4: insertion (423.2 ps at SS) and spread (40.1 ps)
do not depend on the period, and stay within 600 ps and 100 ps.

Power and IR drop
~~~~~~~~~~~~~~~~~

Dynamic power scales with the clock. The 1.4 workload power of 16.878 mW per
partition and 121.95 mW for the block becomes about 18.42 and 133.08 mW at
833 ps, and the release 2.0 goals allow 5% more: 19.34 and 139.72 mW. The idle
power of the top's own cells and banks scales from its 5.95 mW bound to
6.49 mW. The static drop scales with the same power:

.. list-table::
   :header-rows: 1

   * - rail
     - partition, 1.4 / 2.0 estimate
     - top, 1.4 / 2.0 estimate
     - sum, 2.0 estimate
     - limits
   * - VDD
     - 0.314 / 0.343%
     - 1.273 / 1.389%
     - 1.732%
     - 0.5%, 1.5%, 2%
   * - VSS
     - 0.344 / 0.375%
     - 1.249 / 1.363%
     - 1.738%
     - 0.5%, 1.5%, 2%

These are scaled estimates, before any added cell, until the IR runs of the
2.0 layouts.

Spare reach
~~~~~~~~~~~

A spare's detour may take 10% of the period, 83.3 ps at 833 ps.
``scripts/spare_reach.py --period-ps 833`` gives 80.8 ps at 24 um and 84.2 ps
at 25 um for the worst spare gate (85.5 and 87.9 ps with one ``bufl``), so the
reach becomes 24 um. The grid keeps its 20 um and leaves 4 um for the spread
of a group's cells. The legalizer can still push a spare of a crowded group
further, as it did at the bottom of the 2.0 top's bank columns (9.2 um), so the
placement stage measures the reach of every kind from the legalized spares to
every sample of the core and stops above 24 um. The register tree's root box
reaches 2.5 um north and south of the registers' centre instead of 4 um, since
the taller box closed both strips of the horizontal channel's east end to the
groups that serve it.

RTL freeze
~~~~~~~~~~

The release 2.0 RTL is frozen at commit 3cd6369. Placed at 833 ps, the
partition reads +4.8 ps, the top -20.5 ps and the flat view -20.5 ps (runs
``release20-placed20-chan``, ``-top`` and ``-flat``), within 42 ps of the
period at every level. From here an RTL change needs a reason from a report,
a review or a failing test, named in its commit and its run record.

Closure
~~~~~~~

The first full pass at 833 ps signed off the partition, and the top failed
one crossing check, where a scan chain ended on the settings synchronizer's
first stage behind its synchronous reset gate. The chain-end rule now follows
a flop's D through any small cone of gates to another clock's flop, and
through one-input cells to a port. Flat hold at FF read -1.5 ps into the
ingress registers, which the top's own repair does not see, so the flow gives
the sample inputs 15 ps of hold margin instead of 10. The hand-off views'
clock tree path arcs now carry the OCV derates, and their comparison with
flat timing covers SS, TT and FF.

The clock layer rule failed in the second pass: the router joined leaf-buffer
pins of trunk nets on M2 to M4 beyond the rule's 0.5 um stub, 2 shapes in the
partition and 28 at the top, mostly in the horizontal channel, where the 2.0
tree puts 39 of its 158 top leaf buffers (release 1.4: 28 of 116). The clock
stage now moves each last-stage buffer of a trunk net within 6 um of an
earlier one up against it, so that the join stays within the stub. That alone
let the top's tree put a level-3 BUFx16f into the channel between bank
columns 2 and 3, whose rows the grid feeds at few points, and the top's drop
on VSS reached 1.73%. The top's clock stage therefore also moves every stage
that drives other buffers out of the bank array to its nearer side. With both,
the rule passes at both levels and the top's drop is 1.367% (run record
Release 2.0: closing passes at 833 ps). The moved stages lengthen the top's
clock paths to the banks, which the hold repair pays for: the top holds 817
hold buffers, which release 2.0 reports without the bound of releases 1.2 to
1.4.


Release 2.1: area and hold recovery
-----------------------------------

Release 2.1 keeps the 1.2 GHz grade with the function, ports, outline, pins
and period of release 2.0, and wins back the margin that the grade cost. The
partition returns to the density of release 1.4, and the top's hold is fixed
at the clock. Every target of release 2.0 stands. These are added or
tightened:

.. list-table::
   :header-rows: 1

   * - target
     - bound
     - release 2.0
     - checked by
   * - partition utilization at global placement, released outline
     - at most 56.5%
     - 58.0%
     - CI floorplan check
   * - hold at FF, top, both modes
     - at least +10 ps
     - +6.8 ps
     - sign-off goals ``hold_slack_func_FF_ns`` and ``hold_slack_shift_FF_ns``
   * - flat hold at FF across the hierarchy, both modes
     - at least +9 ps
     - +6.9 ps
     - flat timing check
   * - hold buffers at the top, each counted once
     - at most 675
     - 817
     - hold buffer check
   * - own cells' power at TT on the workload (``power_mw -
       macro_power_mw``), partition / top
     - at most 1.36 / 4.69 mW
     - 1.334 / 4.602 mW
     - sign-off goals
   * - setup at SS, partition / top / flat
     - at least 0, reported against 2.0
     - +12.3 / +37.1 / +6.2 ps
     - sign-off, flat timing check

The 56.5% is release 1.4's figure and the 675 hold buffers its count. The flat
bound is a step below the top's because flat hold also reads the partition's
own paths, which the partition's flow repairs with 10 ps of margin and which
read +9.9 to +11.5 ps across the 1.4 and 2.0 builds. The macros carry 92.6% of
the partition's power and 96.5% of the top's, at fixed figures, so the own
cells get goals of their own, 2% over release 2.0.

Partition area
~~~~~~~~~~~~~~

The table gives the partition's synthesized area by unit for the 1.4 RTL at
909 ps as release 1.4 built it, the 1.4 RTL at the derated 833 ps of the 2.0
synthesis script, and the 2.0 RTL at 833 ps. The FFT's sub-units come from a
synthesis run that keeps them apart, which costs some optimization across
their edges, so its totals lie up to 20 um² from the normal run's (run record
Release 2.1: partition area).

.. list-table:: Synthesized area in um²
   :header-rows: 1

   * - unit
     - 1.4 RTL, 909 ps
     - 1.4 RTL, 833 ps
     - 2.0 RTL, 833 ps
   * - twiddle multipliers (3, with their flops)
     - 1,273.3
     - 1,341.4
     - 1,336.2
   * - twiddle tables (3)
     - 77.9
     - 78.2
     - 77.7
   * - butterflies (8)
     - 516.9
     - 530.4
     - 537.8
   * - delay lines, standard cells
     - 414.9
     - 414.9
     - 414.9
   * - FFT counter and control
     - 21.7
     - 21.5
     - 22.1
   * - ``chan_bins``
     - 175.8
     - 184.1
     - 189.8
   * - ``chan_power``
     - 158.3
     - 162.9
     - 164.2
   * - ``chan_capture``
     - 80.2
     - 81.9
     - 90.8
   * - ``chan_table`` and ``chan_clock``
     - 62.3
     - 63.5
     - 63.5
   * - SRAM macros and ties
     - 1,276.2
     - 1,276.2
     - 1,276.2
   * - total, normal synthesis run
     - 4,059.1
     - 4,175.5
     - 4,178.5
   * - utilization at global placement
     - 56.5%
     - 57.6%
     - 58.0%

.. list-table:: Synthesized area by kind of operator in um², before mapping
   :header-rows: 1

   * - kind
     - 1.4 RTL, 909 ps
     - 1.4 RTL, 833 ps
     - 2.0 RTL, 833 ps
   * - multipliers (12 twiddle 20x16, 2 power squares 20x20, window 18x12,
       bin gain 20x16)
     - 1,256.4
     - 1,307.4
     - 1,313.1
   * - adders (butterflies, twiddle combines, power sum)
     - 327.2
     - 336.4
     - 310.9
   * - twiddle tables
     - 77.9
     - 78.2
     - 77.7
   * - multiplexers (the bin shifter)
     - 29.8
     - 29.8
     - 29.8
   * - flops
     - 839.9
     - 839.9
     - 849.0
   * - other (selects, clamps, saturation, control, small adders, mapping)
     - 836.9
     - 874.0
     - 903.5

The 2.0 partition places 118 um² more than release 1.4 (4,643.6 against
4,525.4 um², 1.47 points). Of that, 1.1 points come from the derated 833 ps
clock on the unchanged RTL, nearly all in datapath built for speed: the
twiddle multipliers grow by 68 um², the butterflies by 14, the bin gain
multiply by 8 and the power squares by 5. The other 0.35 points come from the
2.0 RTL: the coefficient stage's 31 flops (11 um²) and 17 um² more placement
buffers on the twiddle and power paths, which are the partition's tightest at
+4.8 and +5.5 ps where the 1.4 RTL had +19.7 ps. The twelve 20x16 twiddle
products take a third of the partition's standard-cell area, so the recovery
works there first: logic that gives the same pixel values in fewer cells,
such as the twiddle tables, which repeat by symmetry, and adders sized for
slack they don't use. A folded table with its sign logic sits ahead of the
``cosine`` and ``sine`` registers, because the placed partition's worst path
starts at those registers. No unit or macro shrinks, ``FFT_WIDTH`` stays 20,
the coefficient stage stays and no stage is added or removed. Every change is
proved equal to the 2.0 unit by the equivalence checker, or passes the FFT
unit bench at every width and the locked bench, and is placed and judged with
utilization and setup at SS read together.

.. list-table:: Measures for the partition's area, each placed and timed
   :header-rows: 1

   * - measure
     - synthesized area
     - utilization at global placement
     - placed setup at SS
   * - twiddle tables folded into one first-octant table, swap and sign
       ahead of the coefficient registers
     - 4,165.5 um² (tables 77.7 to 50.9)
     - 57.4%
     - +21.9 ps
   * - twiddle products sized to the coefficients' range (+sin in the sine
       register, WIDTH + 14 bits with the rounding half)
     - 4,093.9 um²
     - 56.8%
     - +21.3 ps
   * - only the carry of the products' low 14 bits registered beside the
       high words
     - 4,047.1 um²
     - 55.9%
     - +20.0 ps

Top hold at the clock
~~~~~~~~~~~~~~~~~~~~~

The top's hold buffers were counted by the kind of endpoint that each reaches
first, and flop D pins by the unit of that endpoint, in the first 2.0 pass
rebuilt from its commit (``release21-pass1-rebuild``), in the clean build that
gathered the trunk loads but kept the level-3 stage in the bank array
(``release20-clean-a``), and in the release 2.0 build.

.. list-table:: Hold buffers at the top by class of path
   :header-rows: 1

   * - class
     - first 2.0 pass
     - ``release20-clean-a``
     - release 2.0
   * - bank write ports (data, address, enable)
     - 11
     - 120
     - 120
   * - bank read ports (address, enable)
     - 17
     - 48
     - 53
   * - steering flops (pixel hop from the partitions)
     - 271
     - 286
     - 296
   * - sample inputs (``u_ingress``)
     - 107
     - 106
     - 105
   * - crossings (``u_handshake``, ``u_regs``)
     - 62
     - 67
     - 72
   * - other flop D pins
     - 3
     - 6
     - 9
   * - scan inputs
     - 112
     - 120
     - 116
   * - output ports
     - 36
     - 42
     - 46
   * - total
     - 619
     - 795
     - 817

The clock arrivals after the tree, at FF before hold repair, show the cause.
In the first pass the bank clock pins stood 14.4 ps ahead of the registers
that drive the banks (221.1 against 235.5 ps). The bank branch is
matched to the mean of all the top's registers, but a match can only add
delay, and that build's register tree came out slow, so the banks kept a lead
that nobody chose. In the later builds the register tree came out 16 ps faster
before its match, the match added its delay above the tap that the banks
share, and the banks stood only 0.7 and 3.5 ps ahead of their drivers. Every
bank input needs 50 ps of hold in the SRAM's view, so the repair buffered 120
write and about 50 read inputs. The steering flops at the same time moved 4
to 5 ps later against the partitions (235.3 to 239.6 ps, with the partition
pins unchanged at 117.6 ps), and the pixel hop's median hold before repair
fell from +23.9 to +15.7 ps, which the steering flops' D pins paid for. The
five stages moved out of the array in release 2.0 are not the cause: the
build that kept them in the array had 795 buffers.

The fix sets the top's relation to the partitions on purpose, at the clock,
and repairs the last hold paths on sign-off's parasitics:

- The top's registers are matched a lead of 30 ps at SS ahead of the
  partitions' registers. The pixel hop had +105 ps of setup at SS and a
  median of +16 ps of hold at FF before repair, and the top's paths into the
  partitions kept at least +57 ps of hold at FF, so the lead moves margin
  from the hop's setup to its hold and takes some of the inputs' spare hold.
  The port budgets count from the mean arrival of the top's own registers,
  which moves with them.
- The bank tap at the register tree's root, the hand-built bank tree, the
  bank match and the five stages out of the bank array stay as in release
  2.0, and the top's IR share is not touched.
- The clock layer rule failed on the first release build, at one place in the
  partition and eight at the top, where the new partition's placement had
  moved the tree: the partition's table gate, fixed below the clock pin,
  stood 2.7 um from its driver, and top stage pins 0.46 um from an M5 strap
  centre were reached along M4 for up to 3.8 um. The clock stage therefore
  gathers clock gates like tree stages, brings the drivers of the
  partition's fixed gates and their other stages up against the gates after
  the strap step, and keeps the top's stage pins 0.65 um from the strap
  centres, which stand 2.7 um apart over the bank array.
- The hold margins of the flow stay as release 2.0 set them. The top's
  sign-off hold is judged at FF on the sign-off parasitics, where scan
  inputs read up to 11.6 ps worse than the layout timer after global routing
  (section Hold margin by class of path). The routed top is therefore
  extracted by sign-off, and the timing ECO pads each end that misses 12 ps
  there, by sign-off's own constraints, with a buffer ahead of its pin,
  before the whole sign-off run. The ECO's margin rises from 5 ps.

Two other fixes were tried on the 2.0 partition views and dropped (run record
Release 2.1: top hold at the clock). A bank branch fed from its own buffer at
the channel crossing reached the banks no earlier (347.5 against 346.6 ps at
SS), since its longer wire to the bank columns ate the saved stage. Sibling
leaves that delay the registers driving the banks by 30 ps took the bank
buffers from about 100 to 27, but the short nets between their two stages
broke the clock layer rule at three places.

The insertion delay does not change, and the spread over every ``clk_smp``
sink grows by at most the top's lead, within 100 ps.

Mutants and closure
~~~~~~~~~~~~~~~~~~~

The release 2.1 lock adds the unit-gain power case to the bench's ``unmap``
run, so the bench patch of release 2.0 leaves ``tests/bench``. Any RTL change
redraws the mutants of both levels, so coverage and mutants run on both levels
at every RTL step. A survivor that a port can show gets a bench case from the
interface specification as a patch under ``tests/bench``, whose first
paragraph gives its case. If the release bar then fails on a survivor that
only such a case catches, ``nile_idm:mutants`` or ``nile_chan:mutants`` is
listed in ``signoff/pending`` with the survivor and the patch, for the lock to
take. A survivor that no port can show, such as the top's 2.0 survivors 3, 7
and 15, is listed in the verification guide with its reason.

Both levels then go through scan, clock trees, routing, GDS and ``signoff run
--record``, followed by every own check, the hand-off set with a manifest that
names release 2.1, and the release bars, in one ``make signoff`` and ``make
release`` from a fresh clone with an empty HOME. The integration notes are
brought to 2.1 throughout, the run records hold a table of 2.0 against 2.1,
and CI stays within about 20 minutes. A target that three different,
well-founded attempts have missed stays in ``signoff/pending`` with its best
figure and what limits it, and 2.1 is then not released: the README keeps 2.0
as the current release.

Release 2.1: pins of release 2.0, ECO timing and the read data
---------------------------------------------------------------

A chip that integrates release 2.0 must be able to take release 2.1 without
routing to the block again. Release 2.1 therefore keeps every pin of the top
where release 2.0 put it, keeps the 30 ps clock lead that fixed the top's
hold, and gives the integrator the clock arrivals and port arcs that the lead
moved. The timing ECO is brought to time hold as sign-off does, and the
interface specification fixes ``apb_prdata`` outside reads, which the RTL
already holds at 0. Every target of releases 2.0 and 2.1 stands.

Pin table
~~~~~~~~~

The top's pin placer sets every pin again on each build, so 218 of the 567
signal, clock and scan pins of the first 2.1 build lie up to 3.6 um from their
2.0 places, on the same edge, layer and region. The die, the partition
outline, the partitions' places and the bank array are those of release 2.0,
so the 2.0 pins keep their relation to everything that they feed.

The pins are placed from a table, ``flow/nile_idm/pins.tsv``, with one row a
port:

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``port``
     - port name, one bit a row
   * - ``edge``
     - ``west``, ``north``, ``east`` or ``south``
   * - ``layer``
     - pin layer (M4 on the west and east edges, M5 on the north and south)
   * - ``x_low y_low x_high y_high``
     - pin rectangle in um, from the die origin

``scripts/pin_table.py`` writes the table from the top's final DEF of the
release 2.0 build at its own commit, b85fac8, and its first lines say so, with
the commit and the stage. It refuses a checkout at another commit or with
changes beyond the pictures and run tables that the build rewrites, and a
final DEF whose pins differ from that build's hand-off LEF, whose hash the 2.0
manifest gives. It also writes ``flow/nile_idm/supply_pins.tsv``, the VDD and
VSS straps of the same LEF, which the chip's power connects to. Nobody edits
either table by hand, and ``make pin-table PIN_TABLE_BUILD=DIR`` writes them
again.

The top's floorplan no longer runs the pin placer. After the partitions and
banks are placed, each row is placed with ``place_pin`` at its rectangle, and
the stage stops on a port without a row, a row without a port, or a placed
pin whose layer or rectangle differs from its row. The partition's pins stay
as its floorplan places them, inside the block. A scan port of the top, which
feeds a partition pin directly, can therefore lie a little off that pin, and
the top's edge ring takes the jog. A sample port feeds the top's ingress
registers, whose placement follows the fixed pin. ``make checks`` compares
every signal pin of the final top LEF and DEF (layer and rectangle) with the
table and every supply shape with the supply table, fails on any difference,
and is seen to fail on copies with one pin or one strap moved. The floorplan's
stop is seen to fail on a table without a row, with an extra row and with a
row off the die edge. CI places only the partition,
so there the table is held against the port list of the synthesized top, which
needs no layout.

Port timing after the clock lead
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of the interface specification count from the mean clock
arrival of the top's own registers, which the 2.1 lead moved: the top's
registers are matched 30 ps ahead of the partitions at SS, against the 2.0
match at the mean. The lead stays, since it carries the 2.1 hold fix. The
integration notes give, for release 2.0 (from a rebuild at its commit) and
for 2.1, the mean clock arrival of the top's registers and of its port
registers at SS and FF, each timed in a session of one corner on sign-off's
parasitics, and every port arc of the hand-off timing views that moved by more
than 5 ps, so that an integrator can balance the neighbours' clocks again.
After the change, the port budgets, the port skew and the input hold buffers
are read at SS and FF against release 2.0 and the first 2.1 build.

Release 2.1 is therefore a drop-in for the chip's routing, not for its
timing. Every ``clk_smp`` port arc moves by about the lead, which reads about
20 ps at SS in the first 2.1 build and less at FF, so a chip closed on 2.0
must time its ports to the block again, with the 2.1 views, and may balance
its clocks to the new arrivals. The list of moved arcs compares the 2.1
views with the hand-off views of the 2.0 release build, from which the pin
table also comes.

ECO hold timing
~~~~~~~~~~~~~~~

The first 2.1 build's final hold at FF, +10.8 ps on ``smp_data0[4]``, lies
under the ECO's 12 ps margin at an end that the ECO timed above 12 ps. The ECO
loads SS and FF in one session and times only the functional mode, while
sign-off times one corner and one mode a session. The trace splits the
difference among the parasitics after the ECO's own routing, the derates and
OCV, the clock arrival, the input delay and its reference register, the
driver, the corner's libraries and the mode, and the ECO is fixed at the
cause. It repairs setup in a session of SS alone, finds its hold ends in
sessions of FF alone, for each mode with that mode's constraints, and times
again after its own routing, extracted as sign-off extracts. It writes
its final hold slack of each end at FF in each mode. A report after sign-off
compares those figures with sign-off's of the same run, for every end that
the ECO padded or timed under 15 ps and the worst 20 of each mode; the two
must agree within 1 ps, and the report fails otherwise, and on an end that
either side lacks. It is seen to fail on a copy of the ECO's figures with one
slack raised by 2 ps. No hold margin is lowered.

APB read data outside reads
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Once the APB reset has acted, ``idm_regs`` drives ``apb_prdata`` to 0 in every
cycle but the one that completes a read. The interface specification left the
value free, so top mutant 5 (``read_remote`` set on a write) survives. The RTL
is read and probed over every case (local and table reads and writes, error
completions, either reset, back-to-back transfers and a table access that
waits on the sample clock), and the specification then states the value, with
the number of ``apb_pclk`` edges after ``apb_presetn`` falls before it holds,
so that a fabric which ORs its completers' read data can rely on it. A case
that does not hold 0 is specified as it is, and the RTL does not change.

A bench case checks ``apb_prdata`` in every ``apb_pclk`` cycle from the end of
the first APB reset and allows a value other than 0 only in a cycle with
``apb_pready`` high that completes a read. Its rule is written from the
specification's final text, once the RTL has been probed, and an unknown or
high-impedance bit counts as a failure. It is a patch under ``tests/bench``
inside one of the twelve runs. ``make bench-patches`` runs it from unknown and
random start states, ``make bench-patches-bad`` sees it fail on a copy of the
RTL with mutant 5, and it also runs on the final netlists from random start
states. Until the lock takes it, the patched bench counts in sign-off as an
extra bench of the top, which the release bars do not count, so ``make
release`` still fails on the top's mutant bar. The top's other survivors and
the partition's are read again for outputs that the RTL holds in a defined way
while the specification leaves them free.

Lead and pin strips
~~~~~~~~~~~~~~~~~~~

The first build with the 2.0 pins showed two hazards that the placement
alone decides. Its register tree came out 19 ps slower than the first 2.1
build's, and the clock match, which can only add delay, left the top's
registers 22.6 ps behind their aim, so the lead was lost and the hold buffers
rose to 730. When the top's tree comes out more than 10 ps late, the clock
stage therefore delays each partition's branch at the crossing until the
partition's registers stand the lead after the top's. The partitions' clock
arrival then grows by up to the top's lateness, within the 600 ps insertion
and the 100 ps spread.

The nets to the bank pins run north and south on M5 beside each bank column's
pin edge and filled every M5 track there, so a clock stage placed in that
strip reached M5 only along M4, for up to 1.4 um, which the clock layer rule
forbids. The global router takes half the M5 capacity off an 8 um strip
beside each bank's pin edge, and those nets rise to M7, which carries about
1% of its capacity (run record Release 2.1: the top's pins at their 2.0
places).

Closure
~~~~~~~

Both levels go through scan, clock trees, routing, GDS and ``signoff run
--record``, then every own check, in one ``make signoff`` from a fresh clone
with an empty HOME, followed by ``make release``. Sign-off passes at both
levels with the new case counted by its extra bench, every own check passes
with the top's pins equal to the table, and the release bars pass on the
partition and fail on the top only for the case that the lock has yet to take.
Until the lock takes it, release 2.1 is a release candidate: the README keeps
2.0 as the current release, says that the top's release bar waits on the
lock, and names the patch. The hand-off manifest names release 2.1. The run
records hold the pins moved against the first 2.1 build, the port timing
before and after, the ECO trace, and the release build against the first 2.1
build. A target missed after three different, well-founded attempts
stays listed with its best figure and what limits it.

Release 2.1: the release
------------------------

The lock now holds the bench with the read data case of the section above, so
release 2.1 is built and released from it. Nothing in the design, the
constraints or the layout changes, and every target of releases 2.0 and 2.1
stands.

The bench with the read data case
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The project takes the lock's bench as it stands. The patch
``prdata_outside_reads``, its extra bench in the top's configuration and the
targets that applied it leave the project, because no other bench patch is
open. The two cases that the patches brought are held as faults of the
sign-off configurations, so that a later change of the bench cannot lose them
unseen:

.. list-table::
   :header-rows: 1

   * - fault
     - level
     - run that must fail
   * - ``read_remote`` loaded with 1 in place of ``~pwrite``, so that it is
       set on writes as well as reads (top mutant 5 of release 2.1)
     - ``nile_idm``
     - ``tables``, where a table write then ends with the last response on
       ``apb_prdata``
   * - butterfly 2 adds its carry of 2 also when it does not rotate (partition
       mutant 24 of release 2.0)
     - ``nile_chan``
     - ``unmap``, whose unit-gain case sees the first line differ from the
       model

Each fault names the run that must fail, not only the bench. Both mutants
survived the bench before their cases were added (top mutant 5 in the
candidate's locked bench, partition mutant 24 in release 2.0), so only the
new cases catch them. CI runs the faults of both levels through sign-off's
``faults`` check, and every bench run on the RTL from an unknown start (``make
bench``), which the bench patch's own target did before. Sign-off's gate-level
runs make every run on both netlists from random starts. The pending row of the
top's mutant bar is removed, and top survivor 29 stays listed in the
verification guide as unreachable at the ports, with its bound.

Open checks of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~

The port timing script's cross-check of its register mean against the
helper's is seen to fail on a run that leaves the readout's registers out of
the script's own set. The read data check begins at the third ``apb_pclk``
edge of the APB reset, which rests on the APB reset synchronizer's two
flops, without an asynchronous reset, ahead of the read data register's
synchronous clear. Every bench run is made once, from an unknown start, on a
copy of the top with a third flop in that synchronizer, and the verification
guide records whether the check fails there, or else what the count rests on.

The strip beside each bank's pin edge is computed twice, once for the
placement keep-out of the floorplan and once for the M5 capacity cut of the
global router. One procedure now lists the strips for both. Its change must
leave the layouts as they were, so a script compares the final DEFs of both
levels, section by section, with those of the candidate build of b4c4489, and
the change is dropped if any section differs. The script is seen to fail on a
copy of the top's DEF with one cell moved by a site.

Release
~~~~~~~

One ``make signoff`` from a fresh clone with an empty HOME, beside the lock,
is followed by ``make release``. Both levels must give SIGNOFF PASS, every own
check must pass, and the release bars must pass at both levels with the locked
bench alone, with the targets of release 2.1 itemized in the README. A
failure is fixed at its cause and the run is repeated, and later commits touch
only documents and ``runs/``. The README then makes 2.1 the current release
with its commit and runs, keeps the row and rebuild command of 2.0, and says
that an older release's lock check passes only beside the lock of its own
time, since the lock now holds the 2.1 bench. The integration notes and the
hand-off manifest name 2.1, the run record of the release gives the release
bars' figures, and CI passes on a clean clone with an empty HOME.

Release 3.0: the column derivative
----------------------------------

A second sorter chip gives the demodulator a tall slot along its ADC
interface block: at most 175 um wide and 380 um tall, wide side vertical,
with the ADC interface block along the west edge and the classifier to the
east. Release 3.0 adds that derivative as a third sign-off configuration,
``nile_idm_column``, beside the two levels of release 2.1, built from the same
commit. The slot and its pin edges are the derivative's own requirement; they
replace the specification's 1.6:1 outline and pin edges for it alone. Every
clock, mode, uncertainty, port budget, the other physical rules and the
targets of the specification hold, and so do the 2.1 figures of the top's
hold.

.. list-table::
   :header-rows: 1

   * - configuration
     - top module
     - layout
     - limits
   * - ``nile_chan``
     - ``nile_chan``
     - ``flow/nile_chan/``, built once
     - the partition's
   * - ``nile_idm``
     - ``nile_idm``
     - ``flow/nile_idm/``, the 1.6:1 block
     - the top's
   * - ``nile_idm_column``
     - ``nile_idm``
     - ``flow/nile_idm_column/``, built under ``build/nile_idm_column/``
     - the top's, with the slot's 66,500 um2 as the die area goal

The derivative's RTL, ports, register map, bench, model and function are
those of release 2.1. It reads the top's synthesized netlist and the top's
constraints: the constraint files of ``nile_idm_column`` source the top's,
so that a port budget cannot differ between the two tops. It places the 2.1
partition ``nile_chan``, hardened once, four times without change. The 1.6:1
block stays as it is: at the end of each part of the work, the final DEFs of
``nile_chan`` and ``nile_idm`` must equal those of release 2.1, section by
section (``make def-compare`` against a build of 2e6558d). Procedures that
the two tops share move to ``flow/common/`` only on that condition.

Outline
~~~~~~~

The partitions stand in one column against the west edge, ``u_chan0`` at the
south to ``u_chan3`` at the north. The height and width follow from the 2.1
partition die, 102.816 by 82.620 um, and the margins of the 1.6:1 top:

.. list-table::
   :header-rows: 1

   * - part
     - height, um
     - width, um
   * - core margins (rows and sites of the kit)
     - 2 x 1.350
     - 2 x 1.296
   * - edge ring, west, south and north
     - 2 x 5.0
     - 5.0
   * - partitions
     - 4 x 82.620
     - 102.816
   * - channels between partitions
     - 3 x 12.0
     - \-
   * - partition halo
     - \-
     - 0.5
   * - top region east of the partitions
     - \-
     - 42.7 (below)
   * - sum
     - 379.18, on the 0.27 um row grid 379.08
     - 153.6, on the 0.432 um grid 153.792

The top region is the smallest that holds the line buffer in two columns of
eight banks and the logic beside it, with the proportions of the 1.6:1 top:
each bank is 8.36 um wide with its 5 um pin keep-out, 26.72 um for two
columns, and the free width is cut into shares of about 4 um (the 2.1 share
west of the bank array is 3.93 um), one west of the first column, one between
the columns and two at the east edge for the read mux, the output flops and
the ``out_`` port buffers: 26.72 + 4 x 4.0 = 42.72 um. The die is then
153.792 by 379.08 um, 58,300 um2, within the slot of 175 by 380 um
(66,500 um2) with 21 um of width to spare for a later change. The first full
pass fixes the outline, and the README and the integration notes then give
it as the derivative's frozen outline.

Floorplan
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - object
     - place
   * - ``u_chan0`` to ``u_chan3``
     - one column at the west, south to north, on the 1.6:1 top's grid rule
       (mirrored copies shifted back onto the M4 tracks), orientations R0,
       MX, R0, MX; channels of at most 12 um between them
   * - banks 0 to 15
     - two columns of eight east of the partitions, every bank R0 with its
       pins facing west. Output lane i reads banks i, 4+i, 8+i and 12+i,
       which form a 2 by 2 cluster: banks i and 4+i in the west column,
       8+i and 12+i in the east column. The clusters are stacked from lane 0
       at the south to lane 3 at the north, lanes 0 and 1 below the second
       channel and lanes 2 and 3 above it, with a gap of 48 um at the middle
   * - steering flops, ``idm_frame``, the bank port registers, the read
       control and the sample side of the table handshake
     - the middle band, which is the bank columns' gap and the second
       channel (design review R30-1)
   * - the trigger's input flop and the APB register file with the APB side
       of the handshake
     - the north end, above lane 3
   * - read mux and output flops of each lane
     - free, pulled by their banks and pins to the east share beside their
       cluster
   * - port buffers
     - in the edge ring and the east share, at their pins, as in the 1.6:1
       top

With ``u_chan0`` and ``u_chan2`` at R0 and ``u_chan1`` and ``u_chan3`` at
MX, the clock edges of ``u_chan0`` and ``u_chan1`` face the first channel and
those of ``u_chan2`` and ``u_chan3`` the third, and the scan edges of
``u_chan1`` and ``u_chan2`` face the second channel. Each partition's sample
pins face the west edge and its pixel and table pins face the bank columns.
The pixel pins stand at 38.2 um of the partition's own height, so they lie
about 44, 145, 234 and 335 um from the die's south edge, and the middle band
at about 190 um: the pixel hop of ``u_chan0`` and ``u_chan3`` is about
145 um of height and 10 to 15 um of width. The bank write from the middle
band reaches the farthest bank row over about 160 um. The trigger crosses
from the north end to frame control in one registered hop of about 170 um.

The floorplan script finds every object by query: the partitions by their
master and the banks by ``u_linebuf.bank[N].u_bank.u_macro``. The placer
does not bind a group to a region that other cells may enter, so the
registers of the middle band and the north end are found by their
hierarchical names and clocks after a first global placement, squeezed into
their boxes in the order that placement gave them, and held there while the
rest is placed a second time. They are then freed for legalization and
repair. The keep-out at each bank pin edge, the reserved M7 tracks, the
padding, the routing layers and the M5 corridors are those of the 1.6:1
top.

Pins
~~~~

The pin placer of the flow places the pins from the sides of the plan, by
script, within the spans that the partitions and clusters give:

.. list-table::
   :header-rows: 1

   * - ports
     - edge and span
   * - ``clk_smp``
     - south, at the southwest corner
   * - ``rst_smp_n``
     - west, at the southwest corner
   * - ``smp_data0`` to ``smp_data3``
     - west, each within its own partition's height, centred on its sample
       pins
   * - ``smp_period``
     - west, at the second channel
   * - ``trig_event``, ``apb_*``
     - north
   * - ``out_data`` of lane i (bits 64i to 64i+63)
     - east, within lane i's cluster
   * - ``out_valid``, ``out_last``, ``out_tag``, ``out_ready``
     - east, at the middle band
   * - ``scan_in`` and ``scan_out`` bits 0 to 15 (``u_chan0``) and 64 to 71
       (the top's chains), ``scan_en``, ``test_mode``
     - south
   * - bits 16 to 31 (``u_chan1``) and 32 to 47 (``u_chan2``)
     - west, at the second channel
   * - bits 48 to 63 (``u_chan3``)
     - north

That is 114 pins on the west edge, 127 on the north, 51 on the south and 275
on the east, each on a track of its layer. The pins of ``u_chan1`` and
``u_chan2``'s chains stand on the west edge, where the ADC interface block
abuts, as the derivative's pin plan puts them, so the chip routes them past
that block (design review R12-7). The derivative's pin table
is written from its release build for later releases, as the 1.6:1 top's is.

Clock
~~~~~

The clock enters at the southwest corner pin on the south edge. The trunk
runs north on M5 to M7 in the west ring to the west end of the second channel, about 190 um, and
splits there into two equal branches, north along the ring to the third
channel and south to the first, about 95 um each, and then east along each
channel to the partitions' clock pins, which stand at 51.4 um of the
partition's width, about 52 um. Every partition clock pin is then about
340 um of route from the corner. A fifth branch leaves the same split east
along the second channel, about 110 um, to the root of the top's register
tree in the middle band, which feeds the registers and, through the line
buffer's branch gate, the bank clusters, as in the 1.6:1 top (design review
R30-2).

At each branch's end one buffer feeds each partition pin, so that the match
can delay a partition alone. The router reaches a clock pin a few um away on
M2 to M4, which the clock layer rule forbids, so these buffers stand one row
off the channel's middle with their outputs over the pins' M5 track, about
5.7 um from the pins, and each branch ends 6 um west of them. The fifth
branch ends 6 um short of the top region, and its last buffer drives the
register tree's root in the middle band. Each bank column of eight, 290 um
tall, is fed by two buffers, one for each half, where the 1.6:1 top has one
for a column of four.

Tapping the first channel on the way to the third is not done: it would put
the south pair about 190 um of trunk, more than 100 ps, ahead of the north
pair. In the 2.1 block the partition pins are reached at 178.9 ps at SS and
the partitions' own trees take at most 256.2 ps. The longer trunk is
budgeted at 280 ps to the partition pins, 290 ps inside a partition and
30 ps in hand, against the 600 ps limit. The spread over every ``clk_smp``
sink of both levels stays at most 100 ps, of which 2.1 used 76.9 ps. It is
budgeted as at most 5 ps between the four partition pins, the top's own
range at most 2.1's plus 10 ps, and the 30 ps lead (design review R12-4). The
sample input flops beside each partition are leaves of the top's tree, about
260 um of route from its root in the middle band. If the top's range passes
its budget, they move onto taps of the north and south branches. The top's registers keep their
30 ps lead over the partitions' at SS, set by the same match as in the 1.6:1
top, so that the pixel hop keeps its hold margin.

Power
~~~~~

The grid is that of release 2.1: M1 and M2 rails, M5 and M6 straps, an M8 and
M9 mesh at the top, the single-cut stacks from the top's M7 straps to the
partitions' M6 supply pins and the M7 straps on free tracks. The bump
lattices keep their 30 um pitch and move 9.5 um north, so that no
partition's middle lies farther from a bump of each rail than in the 1.6:1
top (design review R12-3): VDD has 5 by 12 sites at (15 + 30i, 24.5 + 30j) um
and VSS 5 by 13 at (30 + 30i, 9.5 + 30j) um, at most 14.6 um and 12.9 um from
a partition's middle. The M8 straps move with them. The integration notes list
the sites, and the top's analysis is fed there. The 16 banks draw 52 mW in
two columns about 40 by 290 um, about 4.5 W/mm2 at 3.27 mW a bank, under the
5.2 W/mm2 at which the 1.6:1 top's bank array read 1.03% at the top, so the
banks are not where the drop binds. In 2.1 the worst top drop, 1.37%, lay at
the middle of ``u_chan2``, which is why the lattice follows the partitions.

Targets
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - sign-off of ``nile_idm_column``
     - SIGNOFF PASS with the locked limits and bench
     - ``make signoff``
   * - outline
     - within 175 by 380 um, wide side vertical; then the frozen outline
     - the derivative's floorplan check
   * - placed setup at SS, at the top and flat across the hierarchy
     - within 5% of the period, at least -42 ps (part 1)
     - the placed timing and placed flat timing
   * - setup at SS with OCV, hold at SS and FF, both modes
     - met; top hold at FF at least +10 ps, flat hold at FF at least +9 ps
     - sign-off, flat timing
   * - hold buffers at the top
     - at most 675
     - own script
   * - insertion and spread over every ``clk_smp`` sink at SS
     - at most 600 and 100 ps; budget 280 ps to the partition pins
     - own script on flat timing
   * - SLVT, IR (0.5% in the partition plus 1.5% at the top), the three rules,
       scan chains of at most 400 flops shifted through, spares
     - as the specification and release 1.3
     - own scripts
   * - power at TT on the workload, total and own cells
     - at most 132.05 mW and 5.02 mW
     - goals of the derivative's configuration
   * - latency and throughput
     - at most 300 and 256 cycles
     - the bench's goals
   * - the 1.6:1 block
     - final DEFs of both levels equal to release 2.1's
     - ``make def-compare``

The total power's bound is the partitions' and banks' 127.03 mW, unchanged,
plus the own cells' 5.02 mW, which is 2.1's 4.562 mW plus 10% for the longer
buses and trunk (design review R30-4). The locked limits hold the slot only as
a die area of 66,500 um2, which a die 432 um tall would meet, so the
derivative's configuration adds goals on the die's width and height, and its
floorplan check holds the outline too (design review R12-1). The frozen
outline then goes to the specification's limits.

The port budgets count from the mean clock arrival at the top's registers,
which the longer trunk moves by some 45 ps at SS against 2.1. The
integration notes give the derivative's own arrivals, so that the
neighbours can balance to them (design review R12-5).

Work
~~~~

Part 1 floorplans the derivative, places it within 5% of the period and
takes it through a first full pass (scan chains, clock tree, routing, the hold
ECO stage, GDS, sign-off, flat timing and every own check), with each miss
listed in ``signoff/pending`` with its figure. CI adds the derivative's lock
and design checks, its ``--early`` run on the top's synthesized netlist, and
its floorplan check on a placement built in CI, seen to fail on a copy 0.96 um
taller than the slot. The bench, faults, coverage and mutants are not run
again for it in CI, because its RTL, bench and faults are the top's, which the
top's own CI run checks (design review R12-2). Part 2 closes it, writes its
hand-off set and pin table and releases 3.0. If a class of placed paths
cannot be closed by floorplan, placement or repeaters, the work stops there
with its paths; no RTL changes for the derivative.

First full passes
~~~~~~~~~~~~~~~~~

Three full passes of the derivative were made in the development build (run
record Release 3.0: the column derivative's first passes). Each signed off.
The first missed flat setup by 7.7 ps on ``out_ready`` and the clock layer
rule by a 0.63 um M4 jog at a partition's branch buffer. The second missed
flat setup by 10.7 ps on ``scan_in[69]`` and the hold buffer bound with 683.
The fixes, each at its cause:

- The port budgets count from the mean register arrival, which across the
  hierarchy lies about 50 ps after the top's own, because the partitions'
  registers outnumber the top's and the top leads them. The derivative's
  flow constraints therefore time the sample-clock and scan inputs 25 ps
  against that mean, and give ``out_ready`` the 5 ps of input hold margin of
  every other port, so that the flow's hold repair no longer buys hold with
  the setup that flat timing needs.
- One buffer fed a bank column of eight, 290 um tall, 24.5 ps after the
  registers that write the banks, so the top took 253 hold buffers at bank
  pins. Each column now has two buffers, one for each half, and the banks'
  clock comes within 3.5 ps of its aim.
- The router reaches a clock pin a few um away on M2 to M4. The branch
  buffers, the branch ends and the fifth branch's last buffer are placed as
  in section Clock, with each hop at least about 5 um long, and the middle
  band grows from 40 to 48 um, where a tree net of the register tree found
  no M5 access.

The third pass meets every target of the derivative: setup at SS +46.3 ps
and flat +18.9 ps, hold at FF +13.5 ps at the top and +12.3 ps flat, 654 hold
buffers, insertion 493.7 ps and spread 76.4 ps, the clock layer rule with a
longest stub of 0.310 um, and power 131.47 mW (runs ``release30a-signoff`` and
``release30a-checks``).


Hand-off and release
~~~~~~~~~~~~~~~~~~~~

The derivative gets the hand-off set of the 1.6:1 top from the same rules,
named ``nile_idm_column`` (``make handoff-column``), and pin and supply tables
written from its build, against which its final DEF and abstract are checked
in every sign-off (``make check-pins-column``), so that a later release can
keep its pins. Its layout stages run at four threads, the count at which it
was closed, since a layout repeats exactly only at a fixed count. Release 3.0
is one ``make signoff`` of its commit in a fresh clone with an empty home
folder, beside the lock, and ``make release`` on all three configurations.
The 1.6:1 block's final DEFs must equal release 2.1's there too.
