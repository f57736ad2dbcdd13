Nile-IDM verification
=====================

The design is checked by one self-checking testbench at the top, written from
the interface specification, with its own bit-accurate model of both levels.
The partition is tested where it stands, as the four instances under the top.
A Python model of the same arithmetic writes golden vectors, so the bench's
model, the Python model and the RTL are compared with each other in the
``golden`` run.

Bench runs
----------

Every line that leaves the block is compared with the model for its tag, in
order, and no extra line may appear. Every APB access is compared with a model
of the registers and error rules.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - a sustained 32-line frame (``line_cycles``, ``line_latency_cycles``),
       triggers during the frame and during the last line's drain, a frame with
       ``FRAME_DELAY`` = 2
   * - ``backpressure``
     - ring filled until a whole line is dropped, random ``out_ready``, held
       outputs, lines out plus ``LINES_DROPPED`` equal to lines expected
   * - ``tables``
     - reset values, every PSLVERR rule, the held lower half, complementary
       rewrites of every word of every table, accesses swept over the cycles
       after a disable
   * - ``smp_reset``
     - sample reset at line 3 of a frame and during readout of a full ring,
       triggers and a table access in the first cycles after it
   * - ``apb_reset``
     - APB reset in mid-frame and mid-handshake, disable at line 4 with
       refused writes until busy clears, an access in the first cycle after reset
   * - ``resets_both``
     - both resets at their minimum length at random moments and in each cycle
       of a table write
   * - ``reset_sweep``
     - each reset swept from four cycles before a table request to twelve after
       its acknowledge, over seven access kinds
   * - ``trigger_phase``
     - every trigger phase around the eight-cycle rule for line 0, with
       ``FRAME_DELAY`` 0 and 1; from release 1.4 the run ``trigger_count``
       takes its place and runs these cases first (section Trigger count run)
   * - ``clear_walk``
     - the zero walk after a reset during readout, unmapped pixels read zero
   * - ``table_idle``
     - every word of one channel rewritten and read back while disabled, then a
       frame with no mismatch
   * - ``unmap``
     - a frame that unmaps pixels mapped by the frame before
   * - ``golden``
     - the Python model's vectors

Separate checks are the FFT unit bench (``make unit-fft``, 5,416 outputs at 16,
18 and 20 bits against the specified arithmetic), the four-state reset check
(``make four-state``), the macro model pin check and, after layout, the scan
shift through every chain.

From release 2.0 every run is made at the sample period of 833 ps
(``+period_ns=0.833``). Sign-off and the project's own targets take the period
from the design file, and the bench's own default of 909 ps is used by neither.
The ``apb_pclk`` period stays 10 ns, so an APB access takes 13 sample cycles in
place of 11. Release 2.0 adds one cycle to the partition, in the coefficient
read, and the figures move as follows:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 2.0
     - bench limit
     - run
   * - ``line_latency_cycles``
     - 283
     - 284
     - 300
     - sign-off bench, ``nile_chan.rtl20`` and ``nile_idm.rtl20``
   * - ``LAT_CHAN``, strobe to position 0 on ``pix_*``
     - 278
     - 279
     - 279, the bound of the interface specification
     - not measured by the bench, derived in the implementation plan
       (section Latency and frame end)
   * - frame end, cycles after the last line's strobe
     - 534
     - 535
     - a trigger is refused up to 510 and accepted from 540
     - ``workload`` with a probe on the frame state, both frames of the run
   * - ``line_cycles``
     - 256
     - 256
     - 256
     - sign-off bench

The frame end leaves five cycles before the bench accepts a trigger, so any
further cycle ahead of the steering flops must be weighed against that window.

Clock gate run
--------------

The gating rules of the interface specification (section Clock gating) are
checked by the clock gate run, ``make bench-gates``, which is part of
``make ci``. It repeats the twelve bench runs with probes on all 40 gated
clocks: the datapath and table clocks of each partition at their gates, and
the write and read clocks of the 16 line buffer banks at the banks' RAM pins.
In every cycle a gated clock that has an edge where the rules say it is
stopped fails the run. At the end of each run ``test_mode`` and then
``scan_en`` are held high for eight cycles each, and every gated clock must
have an edge in each of those cycles.

The sign-off bench must not reach inside the design, so the probes are only
compiled when a file that defines ``GATE_PROBES`` is read ahead of the bench,
and the run fails when a log has no gate report. The twelve runs take about
25 s with the probes, against about 8 s without them.

Bank branch gate
----------------

From release 1.2 the 32 bank gates are clocked by the branch gate
``u_linebuf.u_branch_gate``. The gate run binds a probe of its own into the
top beside the bench (``tests/probes/bank_branch_probe.sv``), and it also runs
``channel_mask``. In every cycle after the first eight, the probe fails the run
through the bench's own error count in each of these cases:

- a write or read clock pin of a bank has a rising edge while the branch gate
  has none,
- the branch gate has no edge in a cycle in which a bank is written or read,
  or in which ``test_mode`` or ``scan_en`` is high,
- the branch gate has an edge in a cycle with no bank access and both test
  inputs low.

The probe prints its report after the bench verdict, and a log whose last two
lines are not ``BENCH PASS`` and a report with no failures fails the run.
``make bench-gates-broken`` runs ``unmap`` on four broken copies of the line
buffer, and each must end with the probe's own error. Note that a bank gate
clocked straight from ``clk_smp`` does not show in simulation on its own,
because its edges still fall in cycles in which the branch runs.

That bypass is found in the netlist. ``make check-bank-branch-synth`` (in CI)
and ``make check-bank-branch`` (on the routed top, or on the netlist named by
``BRANCH_NETLIST``) trace the ``wclk`` and ``rclk`` pins of the 16 bank
macros back to ``clk_smp``. The trace passes buffers and inverters, as the
Liberty functions of the kit show them, and clock gates from their gated
output to their clock input. A pin whose path misses the branch gate fails, as
do a branch gate that drives nothing, an undriven net, a cell that the Liberty
does not describe and a loop. ``make check-bank-branch-bad`` runs the check on
five broken copies of the synthesized top, and each must fail.

.. list-table::
   :header-rows: 1

   * - target
     - runs
     - time
   * - ``bench-gates``
     - the twelve bench runs and ``channel_mask``, with every probe
     - 24 s
   * - ``bench-gates-broken``
     - ``unmap`` on four broken line buffers
     - 6 s
   * - ``check-bank-branch-synth``
     - the path check on the synthesized top
     - 7 s
   * - ``check-bank-branch-bad``
     - the path check on five broken netlists
     - 33 s

Long run
--------

The counters and the frame field of ``out_tag`` wrap only after 2,048 and
65,536 frames, which no bench run reaches. The ``counter_wrap`` run
(``make bench-long``) takes the block past every wrap in about two minutes,
which is too slow for CI, and it cannot join the sign-off bench, which has its
limit of twelve runs. Its settings and result are in the run record Long bench
run. On release 2.0 at 833 ps it passed in 128 s, over 51,900,887 cycles.

Channel mask run
----------------

``CHAN_MASK`` came with release 1.1, whose bench added the ``channel_mask`` run
to the twelve runs of release 1.0. The run takes about a second. A sign-off
bench may have twelve runs at most, so the top's configuration lists the new
run as a second bench of the same top. That bench counts for coverage and
mutants, but the bench check does not run it, so ``make bench-mask`` runs it
in CI, and the clock gate run includes it.

The run checks these rules of the interface specification in order:

#. ``CHAN_MASK`` reads 0 after reset, and writes of 0xFFFFFFFF, 0x5 and
   0xFFFFFFF0 read back as 0xF, 0x5 and 0.
#. Writes with strobes other than 4'b1111 end with PSLVERR and change nothing.
#. Frames of three lines run with masks 0x1, 0x2, 0x4, 0x8 and 0xF, each the
   first after its mask change, and every line is compared with the model,
   which clears the lanes of the frame's copy of the mask. Each masked frame
   must change at least one nonzero pixel, so that a frame whose masked lanes
   were zero anyway cannot pass.
#. Writes are refused while the block is enabled and, in mid-frame after
   ``CTRL.ENABLE`` is cleared, while it is busy. The frame runs on its mask and
   the next frame on the new one.
#. ``STATUS.MISMATCH`` is still set by a masked channel that disagrees with
   ``u_chan0``.
#. An APB reset while idle returns the register to 0, read in the first access
   after the reset.
#. An APB reset at line 1 of a four-line frame with mask 0x5 returns the
   register to 0 at once, the four lines keep mask 0x5, and the next frame is
   unmasked.

On release 1.0 the twelve runs gave the same logs with the 1.1 bench as with
the 1.0 bench. The model's ``--mask`` option defaults to 0, and the golden
vectors written with it are byte-identical to those in ``tests/cases``.

Checks seen to fail
-------------------

Each check of the two runs above was seen to fail once, on a copy of the RTL
with one change or, for the gate report, on a run without the probes. The
gate checks ran on ``workload``.

.. list-table::
   :header-rows: 1

   * - check
     - change in the copy
     - failure
   * - partition datapath clock stopped while idle
     - datapath gate enable register loads 1
     - ``u_chan0 datapath clock ran while its logic was idle``, cycle 56
   * - partition table clock stopped while idle
     - table gate enable register loads 1
     - ``u_chan0 table clock ran while its logic was idle``, cycle 56
   * - bank write clock stopped while idle
     - bank 5 write gate enable ORed with 1
     - ``bank 5 write clock ran while its logic was idle``, cycle 7
   * - bank read clock stopped while idle
     - bank 9 read gate enable ORed with 1
     - ``bank 9 read clock ran while its logic was idle``, cycle 7
   * - ``test_mode`` opens every gate
     - ``test_mode`` left out of the test enable, at the partition gates and
       then at the bank gates
     - ``u_chan0 datapath clock stopped with test_mode 1 and scan_en 0``, and
       the same for ``bank 0 write clock``, cycle 130,929
   * - ``scan_en`` opens every gate
     - ``scan_en`` left out of the test enable, at the partition gates and
       then at the bank gates
     - ``u_chan0 datapath clock stopped with test_mode 0 and scan_en 1``, and
       the same for ``bank 0 write clock``, cycle 130,945
   * - clocks stopped while idle with ``test_mode`` low
     - ``test_mode`` inverted at the partition gates, at the bank gates, and
       at ``u_chan1`` alone
     - ``u_chan0 datapath clock ran while its logic was idle``, ``bank 0 write
       clock ...`` and ``u_chan1 datapath clock ...``, cycles 56, 7 and 56
   * - the gate report is in every log
     - no change, with an empty file in place of the defines
     - ``bench-gates: workload FAILED`` after ``BENCH PASS``
   * - ``FRAME_COUNT`` past its wrap
     - the counter stops at 65,535
     - ``FRAME_COUNT 65535, expected 0`` in window 127
   * - ``TRIG_IGNORED`` past its wrap
     - the counter stops at 65,535
     - ``TRIG_IGNORED 65535, expected 0 to 0`` in window 63
   * - ``LINES_DROPPED`` past its wrap
     - the counter stops at 65,535
     - ``480 lines missing, LINES_DROPPED went from 65248 to 65535`` in window 137
   * - frame field of ``out_tag`` past its wrap
     - the field stops at 2,047
     - ``line ffe0 came out twice`` in window 4
   * - channel mask run, release 1.1
     - the release 1.0 RTL
     - ``read of 001e: PSLVERR, expected OKAY``
   * - channel mask run, frame copy of the mask
     - bit 2 dropped from the frame copy
     - ``line 0060 differs from the model`` (16 errors)
   * - channel mask run, write refusal
     - ``CHAN_MASK`` writes allowed while enabled or busy
     - ``write to 001e (00000009, strobes 1111): OKAY, expected PSLVERR``
   * - channel mask run, mask kept through an APB reset
     - the steering takes the live register in place of the frame copy
     - ``line 0160 differs from the model``, the frame of the APB reset

The release 1.1 ECO's own checks (patch comparison and frozen list) left the
sources with that release and are described in its commit.

The own checks of release 1.2 were each seen to fail on a bad input, by make
targets that expect the failure. The bank branch checks are described in the
section Bank branch gate.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - hold buffer count (``make check-hold-buffers-bad``)
     - a top with a cell that no Liberty file has, and the release 1.1 top
       held to limits of 100 and 10
     - ``FAIL unknown cell MYSTERYx1_ASAP7_75t_R`` and ``FAIL 1377 hold
       buffers, over the limit of 100``
   * - idle power (``make check-idle-power-bad``)
     - a VCD that holds none of the design's nets
     - ``FAIL clock toggles: the VCD holds no signal for 33 pins``
   * - hand-off views against flat timing (``make handoff-arcs-bad``)
     - a view with the setup arcs of ``trig_event`` lowered by 20 ps, and a
       view cut short
     - ``trig_event`` setup flagged 20.4 ps optimistic, and the cut view
       reported as one that cannot be compared

The spare cell checks of release 1.3 were each seen to fail on a bad copy of
the built layout, by make targets that expect the failure. The scan shift
check's spare rule was seen to fail on a hand-made copy of the release 1.2
netlists with one spare group added and its flop's SI put on a chain.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - spare check (``make check-spares-bad``)
     - the top with group ``g00`` deleted, and the partition with
       ``spare_g00_nand2_0`` moved by one site
     - ``21 of 21 cells missing`` and ``spare_g00_nand2_0 moved: at (73.332,
       2.970) N, recorded at (73.278, 2.970) N``
   * - spare flops tied, in the clock stage, the floorplan check, the clock
       layer rule and the clock tree check (``make check-spare-clock-bad``)
     - the partition with ``spare_g00_flop_0`` clocked from a leaf
     - ``spare flop not tied before the tree``, ``FAIL spare flops tied``,
       ``FAIL spare flop spare_g00_flop_0 CLK is on clock net`` and ``FAIL
       spare flop spare_g00_flop_0/CLK is a sink of clk_smp``
   * - scan shift check, spare flops off the chains
     - a spare flop's SI put on a chain net
     - ``spare flop spare_g01_dff_0 is on a chain: its SI comes from
       hold2969/Y``

From release 1.3 the scan shift and idle power checks run the final netlists
in the simulator with the kit's cell models (tools guide). On the release 1.2
netlists both gave the figures of the earlier runs.

Release 1.4 runs every own check on the ECO'd top (``make checks-eco``) and
adds a comparison of its GDS with the 1.3 top's, layer by layer, in which only
M1 to M4 and V1 to V3 may differ. The comparison was seen to fail on bad
copies of the 1.3 GDS, and the 1.3 GDS against itself gave no layer.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - layer comparison (``make check-layers-bad``)
     - the 1.3 GDS with a 1 by 0.5 um rectangle added on M5, and a GDS that
       does not exist
     - ``FAIL M5 (50/0) differs and is not among the allowed layers`` and
       ``FAIL build/checks_eco/layers_bad/none.gds does not exist``
   * - proof of the changed top against the 1.3 RTL (``make
       equiv-eco-old``), which must find a difference
     - the 1.3 top's own netlist in its place (``ECO_FINAL=build/nile_idm/final``)
     - ``equiv-eco-old: FAIL, the proof against the release 1.3 RTL found no
       difference or did not finish``

The same rectangle on M2 is listed with one shape and 0.5 um² added, and
passes.

The unit-gain case of the locked ``unmap`` run was seen to fail on a copy of
the RTL with partition mutant 24 of release 2.0, which the partition's
sign-off configuration holds as the fault ``butterfly_2_carry`` (section Read
data outside reads).

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - failure
   * - the unit-gain case of ``unmap``
     - butterfly 2 of every partition with its carry of 2 also when it does
       not rotate
     - ``line 0060 differs from the model``, ``pixel 0: got 7645000500050005,
       model 7644000400040004``, and the same at pixel 0 of the other three
       lines

Spares taken by a metal-only change
-----------------------------------

A layout changed in metal alone is checked against the list of spares that the
change took, which its ECO stage writes as ``spares_taken.tsv`` with the
columns ``instance``, ``group``, ``kind``, ``master`` and ``use``. You pass it to
``make check-spares`` in ``SPARES_TAKEN_nile_idm``, with the changed layout in
``SPARES_DEF_nile_idm``. Every listed spare must match its record and keep its
master, place, orientation and FIXED status. None of its inputs may still be on
a tie net, and its output must drive at least one load. Every spare that the
list does not hold must be intact as before, so a taken spare missing from the
list fails. The ties of a group may lose loads, but must drive only their own
group's untaken spares.

The taken spares are counted with the base, and the count, share and flop
share are held to their limits over the spares left. The reach of every kind
is measured over the spares left and held to 25 um. The report gives the reach
of each taken kind with and without the taken spares, and a table of the taken
spares with their connections and use. Where no suitable group reaches the
changed logic, a kind named in ``SPARES_FIGURE_ONLY_nile_idm`` has its reach
reported as a figure only, and the implementation plan must say why in its
section on the change.

``make check-spares-taken-bad`` first checks the given layout with its list,
which must pass. It then checks two broken copies of the list, which must fail.
On the release 1.4 top, whose change takes ``spare_g43_inv_0``,
``spare_g43_nand2_0`` and ``spare_g43_oa21_0``, it gave:

.. list-table::
   :header-rows: 1

   * - bad input
     - failure
   * - the list without ``spare_g43_inv_0``
     - ``FAIL intact: spare_g43_inv_0 pin A is on net901, which no tie of g43
       drives``
   * - the list with ``spare_g43_flop_0`` added, which is still on its ties
     - ``FAIL taken: spare_g43_flop_0 pin CLK is still on the tie net
       spare_g43_lo_0``

Trigger count run
-----------------

Release 1.4 counts every refused trigger in ``TRIG_IGNORED``. Its bench was
the release 1.3 bench with a patch, applied to a copy beside the patched RTL.
Release 2.0 folded both into the sources, so the run is part of the bench
itself. The bench expects every trigger after the hold-off in exactly one of
``FRAME_COUNT`` and ``TRIG_IGNORED``, checks ``TRIG_IGNORED`` exactly, and checks the sum of
both counters against the pulses sent after the hold-off, modulo 2^16, at
every counter read. Only a trigger sampled at edge E + 1 of a ``CTRL.ENABLE``
change may land in either counter. Trigger pulses are never scheduled in
adjacent cycles, so that each is a pulse of one cycle.

A bench holds twelve runs at most, so the release 1.4 design file lists
``trigger_count`` in the place of ``trigger_phase``. The run takes the
``trigger_phase`` cases first and then these:

- triggers while disabled before any frame;
- triggers in cycles 0 to 9 after a sample reset, enabled and disabled, on
  even and odd cycles;
- triggers after ``CTRL.ENABLE`` is cleared while a frame finishes, and a clear
  and set inside a frame;
- one trigger on each edge from E - 2 to E + 3 of a set and of a clear;
- an APB reset and a sample reset in mid-traffic;
- 65,540 triggers while disabled, past the wrap of ``TRIG_IGNORED``, and a
  frame after them.

It runs 358,335 cycles against the 201,732 of ``trigger_phase``, about 2.5 s
on the RTL (release 1.4 at 909 ps). Sign-off runs it, like the other eleven,
on the RTL and on the netlists.

Three runs expect other counts than in release 1.3, and fail on the 1.3 RTL:

.. list-table::
   :header-rows: 1

   * - run
     - release 1.3
     - release 1.4
   * - ``tables``
     - ``TRIG_IGNORED`` 0 after the enable clear sweep
     - 23
   * - ``apb_reset``
     - 0 after an APB reset in mid-frame, at both checks
     - 2
   * - ``trigger_count``
     - (new)
     - 40 while disabled before any frame, and the rest of its cases

``smp_reset`` moves its hold-off trigger from cycle 7 to cycle 6, because
cycles 7 and 8 next to each other are no pulse of one cycle. Cycle 7 is
tested in ``trigger_count``. The reference model gets the counting rule and a
self-check, which prints ``FAIL: trigger count`` on copies with the 1.3 rule
and without the hold-off.

From release 2.0 the two faults of the trigger count are patches of the RTL
(``tests/faults``), which the top's sign-off configuration plants in a copy of
the sources. Sign-off's ``faults`` check requires each to fail the bench, and
in run ``nile_idm.rtl20`` both did. Made on every bench run at 833 ps, each
fault fails these runs:

.. list-table::
   :header-rows: 1

   * - fault
     - fails
   * - ``trigger_ignore_line_1_3``, the 1.3 form of the ignore line
     - ``tables`` (enable clear sweep: ``TRIG_IGNORED`` 0, expected 23),
       ``apb_reset`` (0, expected 2) and ``trigger_count`` (0, expected 40)
   * - ``trigger_ignore_no_holdoff``, the line without ``armed``
     - ``trigger_count`` (hold-off disabled, triggers from cycle 0:
       ``TRIG_IGNORED`` 3, expected 1)

Coverage
--------

Sign-off measures line and branch coverage of the RTL over the twelve runs and
the channel mask run. The release 2.0 figures are from the runs
``nile_chan.rtl20`` and ``nile_idm.rtl20`` (``signoff run ... --only
lock,design,bench,coverage,mutants``), and the limit is 90% at both levels.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
   * - ``nile_chan``
     - 100%, 573 of 573
     - 100%, 425 of 425
   * - ``nile_idm``
     - 99.6%, 963 of 967 (99.4% by the twelve runs alone, which bind at a
       release)
     - 99.4%, 619 of 623 (99.2% by the twelve runs alone)

The points that the top leaves uncovered are these:

.. list-table::
   :header-rows: 1

   * - point
     - what it needs
   * - ``idm_regs``, a sample reset in ``WAIT_FREE`` (four lines and a
       branch)
     - a sample reset in the cycles in which a finished counter or table
       access waits for the acknowledge to fall
   * - ``idm_regs``, the ``else`` of the acknowledge test in ``WAIT_FREE``
     - the acknowledge of the previous access still high in a second cycle of
       ``WAIT_FREE``
   * - ``idm_frame``, the period phase held at all ones
     - 511 cycles without a strobe, which a periodic strobe never gives
   * - ``idm_handshake``, the request still seen high in ``WAIT_LOW``
     - unreachable, because the request synchronizer is reset with the sample
       domain, so ``WAIT_LOW`` moves to ``IDLE`` at the first edge after the
       reset whatever the APB side holds. A request pending at a sample reset
       is kept from being served after it by the minimum reset of 48 cycles.
       The APB side drops the request within three ``apb_pclk`` cycles of the
       sample domain entering reset, about 8 ns before the sample side samples
       it again (at 833 ps and 100 MHz)

Mutants that survive
--------------------

The column derivative of release 3.0 has the top's RTL and bench, so its
sign-off draws the same mutants and catches the same ones: 26 of 30 and 18 of
20 in control logic, with survivors 3, 8, 16 and 29, and 90 and 106
(``release30-clean-column``), and its faults are the top's three. CI does
not run them again for it.

The release 2.1 figures are those of the release build's sign-off runs
(``release21c-clean-chan``, ``release21c-clean-top``), whose bench is the
locked one with the read data case. The partition passes with one mutant
above each bar. The top meets its bar of 26 of 30 exactly, and catches 18 of
20 in control logic against 14 (17 by the locked bench alone). The release bars, which count the locked
bench alone, pass at both levels (``release21c-clean-release``). Top mutant 5 is caught by the read data case
of ``tables``. The top's one new survivor of 2.1, mutant 29 in twiddle 1 of
``u_chan0``, cannot be caught by any stimulus at the ports (see its row
below), and sign-off's own proof of it ended without a result. A proof would
need the FFT ahead of the twiddle, because the twiddle on its own does reach
the clamp.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - all modules
     - control logic
   * - ``nile_chan``
     - ``release21c-clean-chan``
     - 27 of 30 caught, 1 proved equivalent
     - 15 of 20 caught, 2 proved equivalent, 2 set aside
   * - ``nile_idm``
     - ``release21c-clean-top``
     - 26 of 30 caught, 1 set aside
     - 18 of 20 caught, 1 set aside; 17 by the locked bench alone, without
       the channel mask run

At the release bars, which count the locked bench alone, top control mutant
94 (``is_mask`` stuck at 0 in the register error logic of ``idm_regs``) also
survives. The channel mask run, an extra bench of the top's sign-off, catches
it.

The mutants below survive the sign-off bench, and the reason is given for
each. Mutant numbers are those of the 2.1 runs. Partition mutants 1, 2, 14,
90, 95, 98, 105 and 113 and top mutants 3, 8 and 16 survived in releases
1.4 and 2.0 too (top 2, 7 and 15 in 2.0), and top mutant 106 is the
``mem_sel`` case that release 1.2 numbered 105. Top mutant 90 is new with
release 2.0 and top mutant 29 with release 2.1. Partition mutant 24 of
release 2.0, butterfly 2's carry, is caught by the locked bench's ``unmap``
run from release 2.1. In release 1.0 each survivor then known was run on all
twelve runs from zero, all-ones and random start states without a failure;
that was not repeated for releases 1.2 to 2.1.

.. list-table::
   :header-rows: 1

   * - mutant
     - why the sign-off bench cannot catch it
   * - datapath or table clock gate enable stuck open (``chan_clock``,
       ``clock_gate``; ``nile_chan`` 1, 14 and 98)
     - the clock gate run fails on copies of the RTL with each of these
       changes, but it reaches inside the design and so cannot be part of the
       sign-off bench. At the ports an open gate only clocks stopped
       logic whose outputs are qualified by ``ctl_run`` and flushed at the start
       pulse, and the table port answers one cycle earlier, a latency that the
       specification leaves free
   * - ``armed_q`` loads ``mem_req`` instead of its inverse in reset
       (``chan_table``; ``nile_chan`` 2)
     - the top holds ``mem_req`` low during the partition's reset and for two
       cycles after it, so both forms arm the port
   * - ``fft_valid_q`` stuck at 1, or ``active_q`` stuck at 1 in its logic
       (``chan_capture``; ``nile_chan`` 90, ``nile_idm`` 3)
     - with a periodic strobe the valid is continuous from the first strobe of
       a run, and the FFT ignores it before that strobe
   * - sample index reset to 1 in place of 0 (``chan_capture``; ``nile_idm``
       90, in ``u_chan3``)
     - the first delayed strobe of a run reloads the index, in the same edge
       at which the active bit first rises, so no valid or first flag sees the
       reset value. Before that strobe the index only sets the address of
       coefficient reads, whose words multiply samples that leave the capture
       with ``fft_valid`` low, and the table port never uses the SRAM while
       ``ctl_run`` is high. A copy of the RTL with the change in all four
       partitions read other coefficient addresses in 928 cycles of
       ``smp_reset`` and 472 of ``resets_both``, each time before the first
       strobe after a reset. In all twelve runs and ``channel_mask`` it gave
       the same FFT input words, bin 0 outputs and ``pix_*`` as the RTL in
       every cycle
   * - ``last_out`` not qualified by ``ctl_run`` (``chan_bins``; ``nile_chan``
       95)
     - ``ctl_run`` falls only after ``pix_last``, and the next last flag is 256
       cycles later
   * - FFT sample counter reset to 32 (``chan_fft``; ``nile_chan`` 105)
     - the counter is loaded at the first strobe before any output depends on it
   * - ``pix_last_q`` without reset (``chan_bins``; ``nile_chan`` 113)
     - the datapath clock runs in reset with ``ctl_run`` low, which clears it
   * - bank read select bit inverted for one bank of 8 to 15 (``idm_linebuf``;
       ``nile_idm`` 8)
     - the bank is read two beats early at the same word, which cannot change
       before the slot's 16 beats are accepted
   * - handshake fields captured outside IDLE (``idm_handshake``; ``nile_idm``
       16 and 106)
     - the held fields change only with a new request, which waits for the
       acknowledge to fall; the ``mem_sel`` case is an unqualified crossing in
       silicon, which simulation cannot show
   * - twiddle 1 clamps a real sum below -2^19 to 0 in place of -2^19
       (``chan_fft_twiddle``; ``nile_idm`` 29, in ``u_chan0``)
     - no period of samples drives that sum below -2^19. Where the
       coefficient is 1 or -j (positions 0 to 16, 24, 32 and 48 of each
       64-point block) the sum is an output word of butterfly 4 itself.
       Everywhere else it is a weighted sum of the 16 FFT inputs of its
       position, and the weights add up in magnitude to at most 0.9808. That
       maximum is 16069/16384 at positions 17 and 31 of the first block, where
       the input is real and the coefficient lies 1/32 turn off an axis. In
       the other three blocks the weights add up to 0.654 at most. On the
       extreme input of each of these positions the bit-exact model gives
       -514,080 at the lowest for windowed samples and -514,207 for any
       20-bit input, more than 10,000 above the clamp. A scratch bench drove
       the extreme periods of all 256 positions for both input ranges into the
       RTL FFT, and in 131,072 cycles twiddle 1 saw -524,288 at the lowest (at
       a coefficient of 1) and never clamped

These are listed as weaknesses of the bench: a survivor may still hide a fault
that the arguments above do not foresee.

Read data outside reads
-----------------------

From release 2.1 the locked bench checks ``apb_prdata`` outside reads, a case
that was kept as the bench patch ``prdata_outside_reads`` until the lock took
it. Its home is the ``tables`` run, which has the widest mix of APB traffic:
register, counter and table reads and writes, every PSLVERR rule, refusals
during a sample reset, an APB reset followed by an access in its first cycle,
and every coefficient word read back to back. The check starts in every run
that begins with both resets, so it also sees the resets of ``apb_reset``,
``resets_both`` and ``reset_sweep`` in each cycle of a transfer.

From the third ``apb_pclk`` edge of the first APB reset, the check samples
``apb_prdata`` at every falling edge of ``apb_pclk``. It fails with
``apb_prdata ... outside a read's completion`` where the value is not 0, or
holds an unknown bit, in a cycle other than a read's completion. It prints its
progress every 10,000 cycles and a count of the cycles checked at the end.

Two cases that bench patches brought are held as faults of the sign-off
configurations, so that a later change of the bench cannot lose them unseen.
Each is planted in a copy of the RTL, and the named run of the bench must fail
on it. Both mutants survived the bench before their cases were added (top
mutant 5 in ``release21b-clean-top``, partition mutant 24 in release 2.0).
CI runs both levels' faults, and ``make bench``, which makes every run on the
RTL from an unknown start. There all 12 runs check ``apb_prdata``, 233,120
``apb_pclk`` cycles with 6,555 read completions and no failure.

.. list-table::
   :header-rows: 1

   * - fault
     - level
     - failure (run ``release21c-faults``)
   * - ``read_remote`` loaded with 1 in place of ``~pwrite``, so that it is
       set on writes too, top mutant 5 of release 2.1
       (``tests/faults/read_remote_on_writes.patch``)
     - ``nile_idm``
     - ``tables``: ``apb_prdata 11112222 outside a read's completion``
   * - butterfly 2 adds its carry of 2 also when it does not rotate,
       partition mutant 24 of release 2.0
       (``tests/faults/butterfly_2_carry.patch``)
     - ``nile_chan``
     - ``unmap``: ``line 0060 differs from the model``

The edge count rests on the APB reset synchronizer's two flops, which have no
asynchronous reset, ahead of the read data register's synchronous clear. ``make
bench-reset-stage`` makes every bench run once from an unknown start on a copy
of the top with a third stage, and the check failed in all 12 runs, once each,
with ``apb_prdata`` unknown in its first checked cycle (for example ``ERROR
[41] apb_prdata xxxxxxxx outside a read's completion`` in ``tables``, run
``release21c-reset-stage``). From an unknown start, a synchronizer one stage
longer therefore fails the bench. From a start state whose read data register
happens to hold 0 it could pass, and that was not run.

Before the lock took the case, the patch was run as follows on the release 2.1
candidate. These targets left the project with the patch.

.. list-table::
   :header-rows: 1

   * - run
     - result
   * - the patch on the RTL, from X and from random starts 1 to 3
     - ``tables`` 36,047 ``apb_pclk`` cycles checked and 2,359 read
       completions, ``apb_reset`` 12,786 and 24, ``reset_sweep`` 22,536 and
       3,033
   * - the patch on a copy of the RTL with top mutant 5
     - ``tables`` fails with 20 errors, first ``apb_prdata 11112222 outside
       a read's completion``
   * - the patch on the final netlists of the first 2.1 build and of the
       candidate build (``release21-clean-*``, ``release21b-clean-*``)
     - ``tables`` passes from random start 1 on both, 36,047 cycles checked
       and 2,359 read completions
   * - the patched ``tables`` run as an extra bench of the top's sign-off
       (``release21b-prdata-mutants``, ``release21b-clean-top``)
     - mutant 5 caught, 26 of 30 and 18 of 20

From release 2.1 the case runs in sign-off's gate-level runs (``gatesim``) on
the synthesized and final netlists of both levels, with the rest of the bench.

A probe bound into the top over the twelve runs and ``channel_mask`` found
``apb_prdata`` at 0 outside read completions in all 245,527 cycles after the
first APB reset, from X and from random start 1. From X it first reads 0
after the third edge that samples ``apb_presetn`` low. A counter read cut by
an APB reset in ``apb_reset`` completed at the second edge of the reset with
its data, after the bench had dropped ``apb_psel``, which the interface
specification lists.

The other survivors of both levels were read again for an output that the RTL
holds in a defined way while the specification leaves it free. Two such
places were found, both on the table port between the top and the
partitions, which the block's ports do not show. No RTL, layout or draw was
changed for them.

.. list-table::
   :header-rows: 1

   * - survivors
     - signals
     - what the RTL holds
     - what the specification asks
   * - top 16 and 106 (``idm_handshake``)
     - ``mem_sel``, ``mem_addr``, ``mem_write``, ``mem_wdata`` into the
       partitions
     - changed only in the cycle after the sample side sees a request, then
       held until the next one
     - stable only while ``mem_req`` is high
   * - partition 1, 14 and 98 (``chan_clock``, ``chan_table``, clock gate)
     - ``mem_ack`` of the partition
     - a fixed number of cycles after ``mem_req``; the mutants answer one
       cycle earlier
     - the latency is not fixed

The top's survivors 3, 8, 29 and 90 and the partition's 2, 90, 95, 105 and
113 change nothing at any port.

Release 2.0 runs
----------------

Release 2.0 was checked on the RTL at 833 ps by these runs:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - sign-off bench, coverage and mutants (``nile_chan.rtl20``,
       ``nile_idm.rtl20``)
     - pass, with the figures of the sections above
   * - sign-off faults (``nile_idm.rtl20``)
     - both trigger count faults fail the bench
   * - ``make bench-gates`` and ``make bench-gates-broken``
     - 13 runs with 0 probe failures, and the four broken line buffers caught
   * - ``make bench-mask`` and the four-state reset check
     - pass
   * - ``make unit-fft``
     - 5,416 outputs at each of 16, 18 and 20 bits, pass
   * - ``make bench-long``
     - pass, 128 s
   * - ``make bench-patches`` and ``make bench-patches-bad``
     - pass, and partition mutant 24 caught

The clean 2.0 build (runs ``release20-clean-chan``, ``release20-clean-top``
and ``release20-clean-checks``) then ran the sign-off bench on the
synthesized and final netlists of both levels (``gatesim``, 24 items each),
the scan shift through every chain (1,025 compares in the partition, 12,367
at the top), the idle power window on the final netlists, the bank branch
path check on the final top and the channel mask run, and all passed.

These were not run for release 2.0, and their results from earlier releases
do not carry over:

- the survivors from zero, all-ones and random start states;
- the bench patch on any netlist, and in sign-off, whose bench stays the
  locked one, so the coverage and mutant figures above do not include its case.

