Nile-IDM design review
======================

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Each row gives the failing case, its severity, the
fix that was taken into the plan and the specification, and the test or run
that covers it. Rows R2-1 to R2-5 come from a second pass over the plan and the
specification, and rows R3-1 to R3-4 from a review of the changed top clock
plan (six branches, 20 ps hold margin) against the requirements and the plan.
Rows R4-1 to R4-5 come from a review of the release 1.1 change (the
``CHAN_MASK`` register, built as an ECO on the routed release 1.0 top) before
its patch was written. Rows R5-1 to R5-6 come from a review of the release 1.2
clock change (bank branch gate, bank tap, scan restitch and hold margins by
class of path) against the requirements and the plan, with its first layout
at hand. Rows R6-1 to R6-5 come from a first reading of the release 1.3 work
item (spare cells in the base layers), before it was settled, and rows R6-6
to R6-13 from a review of the plan's section Spare cells, with the first
trial layouts at hand. Rows R14-1 to R14-4 come from a first reading of the
release 1.4 work item (every refused trigger counted, as a metal-only change
on the routed 1.3 top), and rows R7-1 to R7-4 from a review of the plan's
section on release 1.4 with the requirements and the routed 1.3 top's
netlist at hand. That review also worked through the counting rule at a
sample reset, an APB reset, both together, the frame's last cycle and the
wrap, the synchronizer window, the mapping onto the netlist over every state
of its 24 inputs, the other loads of every moved net, scan, the antenna rules
and the reach, and found no other fault. Rows R20-1 to R20-7 come from
a reading of the release 2.0 work items (a 1.2 GHz speed grade), first
written for 1.25 GHz, with the release 1.4 RTL, records and worst partition
paths at hand, before they were settled. Rows R8-1 onward come from a review
of the plan's section Release 2.0: the 1.2 GHz grade, with the requirements
and the release 2.0 baseline at hand, before the RTL was changed. Rows
R21-1 to R21-5 come from a reading of the release 2.1 work item (area and hold
recovery of the 1.2 GHz grade) before it was settled, and rows R9-1 onward
from a review of the plan's section Release 2.1: area and hold recovery, with
the requirements and the work item at hand, before the RTL or the flow
changed. Rows R21b-1 to R21b-5 come from a reading of the second release 2.1
work item (the top's pins at their 2.0 places, the ECO's hold timing and a
case for the APB read data) before it was settled, and rows R10-1 onward from
a review of the plan's section Release 2.1: pins of release 2.0, ECO timing
and the read data, with only the requirements and the plan at hand. Rows
R11-1 onward come from a review of the plan's section Release 2.1: the
release, with the requirements and the work item at hand, before the release
build. Rows R30-1 to R30-4 come from a review of the release 3.0 plan (the
column derivative) before the work was filed, and rows R12-1 onward from a
review of the plan's section Release 3.0: the column derivative, with the
requirements and the plan at hand, before the floorplan was written. Bench
runs are named by their ``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - Both resets at power-up with the block disabled: the partition root gate
       stays closed, so no partition flop sees the synchronous reset and
       ``pix_*`` keep their power-up values.
     - high
     - The root gate is also enabled by the partition's synchronized reset. A
       start pulse on the rise of ``ctl_run`` clears valid and position state.
       The steering logic ignores stopped partitions.
     - four-state simulation from all-X with the block disabled; bench
       ``smp_reset`` (reset at line 3 of a 32-line frame, new trigger)
   * - DR-02
     - Clearing the enable at line 4 lets the frame run on, while a coefficient
       write steals a datapath read, and a changed ``FRAME_LINES`` reaches
       ``clk_smp`` bit by bit.
     - high
     - The frame registers are copied at the accepted trigger. A busy status
       (reset value busy) crosses back. Table accesses and frame-register writes
       end with PSLVERR while enabled or busy. A disable lets the frame finish.
     - bench ``apb_reset`` (disable at line 4, then coefficient and
       ``FRAME_LINES`` writes; APB reset in mid-frame)
   * - DR-03
     - ``rst_smp_n`` falls just before the sample side performs a write, so the
       word changes while the access ends in PSLVERR.
     - medium
     - The request is raised only while the synchronized reset status shows the
       sample domain running. A reset seen before the acknowledge ends the
       access with PSLVERR, and the specification states that the word may or
       may not have been written.
     - bench ``reset_sweep``
   * - DR-04
     - A trigger in the last cycle of a period with ``FRAME_DELAY`` = 0 gives the
       partition its first clock edge after the strobe, so line 0 is transformed
       from a stale sample count.
     - medium
     - Line 0 is the first period whose strobe is at least eight cycles after
       the trigger (see R2-3), ``ctl_run`` rises at least four cycles before that
       strobe, and counters load from the registered strobe.
     - bench ``trigger_phase``
   * - DR-05
     - A reset at minimum length cannot clear 128 bank words, so unmapped
       pixels return old or unknown data.
     - medium
     - A 128-cycle zero walk follows every sample reset, and no slot is given
       out before it ends.
     - bench ``clear_walk``; four-state simulation
   * - DR-06
     - A root gate enabled by the table request closes on the edge at which the
       acknowledge should fall, so the second access hangs or is lost, and the
       channel's datapath steps out of line with the others.
     - medium
     - The root gate takes ``ctl_run`` and reset only. ``chan_table`` and the
       single-port SRAM clocks sit behind a second gate enabled by ``ctl_run``,
       request, acknowledge or reset. Mismatch is compared only on frame lines.
     - bench ``table_idle``
   * - DR-07
     - The kit's simulation models of the five macro types are single-port,
       missing or OR their writes.
     - medium
     - Own behavioural models with the LEF's pins, masked overwrite, one-cycle
       read latency and X on a same-word read and write; a CI script compares
       their pins with the LEF.
     - bench ``workload``, ``tables`` (complementary rewrites), ``unmap``; the
       macro model pin check in CI
   * - DR-08
     - Partitions tapped in series along a channel use most of the 100 ps skew,
       and a partition tree needs about 300 ps against a 220 ps share.
     - high
     - Four equal branches from the channel crossing and a delay-matched branch
       to the top region; insertion split 230, 340 and 30 ps.
     - flat clock script over every ``clk_smp`` sink at SS and FF; partition run
       reports its own insertion
   * - DR-09
     - Two partitions and a channel fill the die height, so ports run straight
       into partition pins with no top buffer.
     - high
     - A 5 um ring on the west, south and north sides for port buffers and
       taps; die about 306 by 191 um.
     - first placed top under the early sign-off run; the floorplan check in CI
   * - DR-10
     - The bank array draws about 5 W/mm², which a feed over every strap hides.
     - medium
     - Supply fed at stated bump sites; a 30 um bump lattice per rail sized
       for 1.5% over the banks.
     - sign-off IR at both levels with the bump sources; the sum in the README
   * - DR-11
     - A wide M7 strap on a free track leaves 0.032 um to a chip wire on the
       next reserved track, where 0.072 um is needed.
     - medium
     - Keep-out of 0.048 um for 0.032 um shapes and 0.088 um for wider ones;
       top M7 carries only 0.032 um wires.
     - the reserved-track rule script; DRC of a copy with a wire on every
       reserved track
   * - R2-1
     - A table write straight after a disable passes the busy check while the
       sample domain, which still sees the enable, accepts a trigger.
     - high
     - ``STATUS.BUSY`` includes the sample domain's synchronized enable, so it
       falls only after the disable has been seen and no frame remains.
     - bench ``tables`` (table accesses swept over the cycles after a disable
       while a trigger is accepted)
   * - R2-2
     - A sample reset does not clock ``chan_table`` when the second gate ignores
       reset, so a stopped channel keeps a half-done access through the reset.
     - high
     - The second gate is also enabled by the partition's reset, and SRAM
       selects and write enables are held inactive during reset.
     - bench ``reset_sweep`` and ``resets_both`` (a double reset in each cycle of
       a table write); four-state simulation
   * - R2-3
     - With the strobe four cycles after the trigger, ``ctl_run`` cannot lead the
       strobe of line 0 by four cycles.
     - medium
     - Line 0 is the first period whose strobe is at least eight cycles after
       the trigger.
     - bench ``trigger_phase`` (every phase around the eight-cycle boundary)
   * - R2-4
     - A trigger during the drain of the last line is either a new frame or
       ignored, and if accepted it stops the partitions inside line 0.
     - medium
     - A frame lasts until ``ctl_run`` has fallen; every trigger in that time is
       ignored and counted.
     - bench ``workload`` (triggers inside the frame and ten cycles into the
       last line's drain: counted, no new frame)
   * - R2-5
     - An APB reset clears the enable and the frame registers on one edge, so a
       trigger accepted in the next cycle can copy a mixed ``FRAME_LINES``.
     - medium
     - The enable is cleared one ``apb_pclk`` cycle before the frame registers
       return to their defaults, within the 4-cycle minimum reset.
     - bench ``apb_reset`` (APB reset while running); the crossing check
   * - R3-1
     - The bank branch leaves the top branch at the crossing, so launch and
       capture between the steering flops, the banks and the skid register
       share only the trunk (149 ps at SS). The rest, about 242 ps at SS and
       145 ps at FF on each side, costs 33.7 ps of hold pessimism at SS and
       19.7 ps at FF at the bank pins (run ``release11-clock-share``). An
       earlier figure of 39 ps took the on-chip variation of both whole
       latencies, trunk included, which pessimism removal already credits.
     - medium
     - Not taken into the layout of release 1.0. The repair met it with hold
       buffers. Release 1.2 taps the bank branch at the register tree's root,
       after the top branch and its matching delay (plan, section Release
       1.2).
     - runs ``release11-clock-share`` and ``release12-clock-share``; hold
       buffers on paths to bank pins (``make check-hold-buffers``)
   * - R3-2
     - The 100 ps skew was not shared out between the partition and the top,
       and the branch delays were matched at SS only, so a partition with 80 ps
       of skew inside would pass its own run and fail only flat, and the FF
       skew was never measured.
     - medium
     - The plan gives the partition 50 ps of the skew. The own clock check
       judges insertion and spread over every sink at SS and at FF and reports
       the partition's own spread, which it does not judge against the share.
     - run ``checks-3`` (partition 42.0 ps alone; all sinks 45.7 ps at SS and
       31.5 ps at FF)
   * - R3-3
     - The bank gates sit at the leaves, so the bank branch and its delay
       buffers keep toggling while the line buffer idles, where a partition
       stops its whole tree at its root gate.
     - low
     - Not taken in releases 1.0 and 1.1, where only the SRAM clock pins
       stopped. Release 1.2 puts a branch gate at the root of the bank branch.
     - gate run (``make bench-gates``) with the bank branch probe; idle power
       (``make check-idle-power``)
   * - R3-4
     - Timing figures at the bank pins rest on the typical-only SRAM view and
       were not marked as estimates in the plan's targets.
     - low
     - The plan's targets say so, as the integration notes and the README
       already did.
     - documents only
   * - R4-1
     - A mask taken live from the settings synchronizer changes in mid-frame
       on an APB reset, since the sample domain keeps running. With
       ``CHAN_MASK`` = 0x4 and an APB reset at line 4 of a 32-line frame,
       lines 4 to 31 carry channel 2. With 0xF the four bits cross apart, so one
       pixel can show channel 0 unmasked and channel 3 masked.
     - high
     - The frame copies the mask at trigger acceptance, as it copies
       ``FRAME_LINES``, and the steering takes the copy. The specification says
       that a change, reset included, takes effect from the next accepted
       trigger.
     - channel mask run (APB reset at line 1 of a masked frame: all lines keep
       the mask, the next frame is unmasked); it fails on an RTL copy that
       feeds the steering the live register
   * - R4-2
     - Release 1.0 answers 0x001C with PSLVERR and its bench tests that, so the
       ``tables`` run fails on 1.1, and "at reset value the block behaves as
       1.0" is false at that address.
     - medium
     - The 1.1 bench models ``CHAN_MASK`` and drops 0x001C from the unlisted
       sweep. The specification names 0x001C as the one difference at reset
       value.
     - the twelve 1.0 runs on the 1.1 RTL and on its netlists (sign-off bench
       and gate-level runs of the ECO configuration)
   * - R4-3
     - The crossing entry of the settings synchronizer names only the enable
       and frame registers, so the four new crossings into
       ``first_stage[18:15]`` match no entry.
     - medium
     - ``u_regs.chan_mask`` joins that entry in the ECO configuration. Its
       reason holds after R4-1, since the mask only changes while the block is
       disabled and a frame runs on its copy.
     - crossings check of the ECO configuration
   * - R4-4
     - The read mux decodes word bits 1:0, so 0x001C (word 7) reads back
       ``FRAME_DELAY``.
     - low
     - Word 7 selects ``CHAN_MASK`` by word bit 2 in the read mux.
     - channel mask run (read-back of 0xF, 0x5 and 0 after writes, with other
       frame settings); mutants of the read mux
   * - R4-5
     - The chain table of the integration notes goes stale, since each chain
       that takes a new flop changes its length, and an odd number flips its
       inversion.
     - low
     - The table is written again from the ECO'd netlist, and the scan shift
       check runs on it.
     - own scan check of the ECO'd layout (``make checks-eco``)
   * - R5-1
     - The restitch after the tree changes the lengths of the six
       ``clk_smp`` chains of the top (276 to 303 flops) and the inversion of
       three of them, so the chain table of the integration notes, which test
       patterns are built from, no longer matches the netlist. The scan shift
       check traces the chains itself and would still pass.
     - medium
     - The table is written again from the final netlist of the release 1.2
       run.
     - own scan check of the final layout (``make checks``), whose chain
       lengths and inversions the table is written from
   * - R5-2
     - From global routing to the final layout, hold at the ingress flops fell
       by up to 18.3 ps (``u_ingress.data1[11]``, 30.7 to 12.4 ps in the
       layout's timer at FF), and 55 endpoints within 40 ps of the margin lost
       more than 10 ps. The reason given for the ports' extra margin, about
       5 ps taken by detailed routing, understates that.
     - medium
     - The ports keep 20 ps in all, 5 ps over the flop inputs, and the plan
       gives the measured drift as the reason. Sign-off and flat hold at FF
       judge the result.
     - sign-off slack at FF in both modes; flat hold at FF (``make
       check-flat``)
   * - R5-3
     - The clock check collected its sinks as the registers of ``clk_smp``,
       which leaves out the 16 SRAM write clock pins, since a write clock
       drives no output. Half the bank clock pins were never judged.
     - low
     - The check adds the clock pins of every SRAM by name.
     - own clock check (``make check-clock``)
   * - R5-4
     - Rows R3-1 and R3-3 still describe the 1.0 and 1.1 clock plan as
       current.
     - low
     - Both rows are rewritten for release 1.2.
     - documents only
   * - R5-5
     - On the first 1.2 layout the hold pessimism at the banks fell less than
       the plan derived from the 1.1 tree: 28.1 ps at SS and 18.0 ps at FF,
       against 25.7 and 15.6 ps derived. The branch gate, column buffers and
       bank gates below the tap spread early and late arrivals more than the
       1.1 bank tree did.
     - low
     - The tap buffer that keeps the root net on the clock layers also
       extends the common path by one stage. The final layout reads 22.7 ps
       at SS and 13.1 ps at FF, and the release record compares both with the
       derived figure.
     - ``make clock-share`` on the 1.1 and 1.2 layouts; hold buffers on paths
       to bank pins
   * - R5-6
     - The clock scripts take every gate that clocks only SRAMs off its net
       and hang it on a branch at the crossing. With a branch gate above the
       bank gates, that would leave the branch gate driving nothing while the
       bank gates ran every cycle, and RTL simulation would not notice.
     - high
     - The top's clock script hangs the bank gates back below the branch
       gate, stops if they hang from more than one net or from anything but a
       clock gate, and taps the branch gate itself.
     - ``make check-bank-branch`` on the final netlist (every bank clock pin
       behind the branch gate), seen to fail on bypassed copies
       (``check-bank-branch-bad``); gate run probe
   * - R6-1
     - Whatever clock and scan the spare flops get, the flow breaks on them.
       The top's restitch finds more flops in a domain than it traced, the
       scan shift and floorplan checks count every scan flop, and the
       partition stitches its chains before the spares exist. A rule of
       inputs on ties also contradicts any scanned spare.
     - high
     - The plan ties every spare flop's clock and inputs and leaves it off
       the chains. Every script that collects flops by cell type recognises
       the ``spare_`` prefix, prints how many it left off, and fails if a
       spare is on a chain or a clock net.
     - top clock stage (restitch), ``make floorplan-check``, ``make
       check-scan`` and ``make check-spares``, each seen to fail on a spare
       put on a chain or a clock net
   * - R6-2
     - ``dont_touch`` binds only the resizer, so the detailed placement,
       improvement and mirroring of stage 8 and the legalizations of later
       stages move every PLACED spare, and a FIXED spare under the top's
       abutted clock cells would push them off their pins.
     - high
     - Every spare and tie is set FIXED after its legalization. The grid keeps
       clear of the pin bands and of the places of the top's abutted clock
       cells.
     - ``make check-spares`` (place and orientation against the insertion
       record); clock layer rule
   * - R6-3
     - The 1.2 goals (122.364 mW, 2,053.16 um²) stayed beside the new ones,
       leaving 0.43 mW for the partitions' and the spares' power together, and
       bounds of 1.2 plus the spares would fail on any extra hold buffer.
     - medium
     - The 1.3 goals replace the 1.2 ones: power within 0.5% of 1.2 at each
       level, top cell area at most 2,053.16 um² plus the spares' area, idle
       power within 1% of 1.2.
     - sign-off goals at both levels; ``make check-idle-power``
   * - R6-4
     - 1.5% of the 1.2 counts is 241 and 336, and a count on the final layout
       takes the spares and the moving hold buffers into its own base.
     - low
     - The base leaves out spares, every tie, taps, fill and decap (15,031
       and 22,096 at 1.2, so 226 and 332), and the floors are 255 and 345.
     - ``make check-spares``
   * - R6-5
     - The 1.1 change (338 cells, 158 of them repair buffers) exceeds every
       spare of the top, and a metal-only change can add no cell, so one
       buffer a group leaves nothing for its repair.
     - medium
     - Groups carry three buffers and two hold cells. The plan states the
       largest change that the spares serve, and that a 1.1-sized change is a
       base-layer change.
     - the plan's fit table; the next release's metal-only change
   * - R6-6
     - The tap buffer and the branch gate were placed against the root alone.
       In a trial the root landed 14 um west of the centre of the top's
       registers, outside the first keep-out box, and the branch gate landed
       on a fixed tap cell, so the clock stage stopped in legalization.
     - high
     - The keep-out box reaches 30 um west of that centre, and the clock stage
       moves the root, the tap and the gate together to the nearest place
       clear of fixed and firm cells.
     - the top's clock stage on the failing trial's placement (moved one row,
       passed); clock layer rule and ``make check-bank-branch`` on the final
       layout
   * - R6-7
     - With the pin bands kept 3 um wider than the hold buffer space, the
       top's steering strip and the gaps between bank columns held no group,
       and cells there were up to 74.9 um from a spare. In the partition 15
       sample points were out of reach.
     - high
     - Groups keep clear of the pin bands only, are laid out at most 3 um
       wide, and the insertion stops if any point of the core outside the
       macros is more than 20 um from a group.
     - the insertion's reach report; reach in ``make check-spares``
   * - R6-8
     - The reach assumes that a path has slack for the spare gate and its
       detour. At 1.2, 871 of the partition's 6,011 setup endpoints had less
       than 121 ps, 766 of them in the FFT.
     - high
     - The plan's fit table states the slack that each fix needs, and a fix on
       a path with less needs a spare close by or is a base-layer change.
     - ``scripts/spare_slack.py`` on each level's sign-off run
   * - R6-9
     - Clocked spare flops would take most of the partition's 83 uW of
       workload budget and the top's 55 uW of idle budget. On the APB tree the
       top's spare flops grew that tree from 9 to 102 buffers and moved the
       register tree's root 23 um, for 33 ps of setup.
     - high
     - Spare flops have their clock tied and cost only leakage.
     - run ``release13-trial-apb-spares``; sign-off power goals;
       ``make check-idle-power`` with the spares' share
   * - R6-10
     - The scan shift check counted every SDF cell, so spares would fail it,
       and the new spare checks of the scan stages ran before any spare
       existed.
     - medium
     - The scan shift check leaves spare flops out and fails on one that a
       chain reaches, and the spare checks also run after the top's restitch,
       on the placed partition and on the final netlists.
     - ``make check-scan`` on the 1.3 build, and on copies with a spare on a
       chain
   * - R6-11
     - A metal-only change routed by the stock steps would also move wires of
       untouched nets, the clock trunks among them, while hold slack is 8.9
       and 12.9 ps, and the plan's frozen table left out ``clock_tree``.
     - medium
     - The plan's metal-only stage holds every untouched net as a special net
       while it routes and splices the new wiring in, and keeps
       ``clock_tree`` with each newly clocked spare under ``except``.
     - the next release's metal-only change (not run in release 1.3)
   * - R6-12
     - Spare tie nets that are not ``dont_touch`` are rebuilt by the repair
       steps, which give each load a tie of its own under another name and
       merged one group's tie net into another's.
     - medium
     - Ties and tie nets are ``dont_touch``, and the check requires each
       spare input on a tie of its own group.
     - ``make check-spares``
   * - R6-13
     - Sign-off's netlist and timing checks had not run on a netlist with
       spares, and the timer lists a tied-clock flop as unclocked.
     - medium
     - A copy of the 1.2 partition with a tied spare flop passed sign-off's
       ``constrained`` and ``structure`` checks before the flops were tied.
     - run ``release13-tied-flop``; both levels' full sign-off runs
   * - R14-1
     - Each group holds one spare of each two-input kind, and groups stand
       about 40 um apart, so taking a kind from a lone group leaves the cells
       around it more than 25 um from that kind, and the next change finds no
       spare within the detour.
     - medium
     - The change takes its spares from a group whose loss keeps every kind
       within 25 um (``g43``: ``nand2`` 23.89 um, ``oa21`` 23.71 um, ``inv``
       unchanged). The spare check reads the ECO stage's list of taken
       spares, holds the rest to the 1.3 rules and measures the reach without
       the taken ones.
     - ``make check-spares`` on the 1.4 layout with the list, and
       ``check-spares-taken-bad`` (a taken spare left off the list, a listed
       spare left tied)
   * - R14-2
     - A bench may hold twelve runs, and it already does, so a thirteenth
       ``trigger_count`` run would not be taken, and an extra bench runs on
       RTL alone, never on the netlists.
     - medium
     - The 1.4 run ``trigger_count`` takes the place of ``trigger_phase`` in
       the design file and runs its cases first, so the bench keeps twelve
       runs and sign-off runs it on the RTL, the synthesized netlist and the
       changed netlist.
     - release 1.4 configuration, ``bench`` and ``gatesim``
   * - R14-3
     - Random mutants need not touch the one changed line, so the mutant
       score says nothing about whether the bench sees the change.
     - medium
     - The release 1.4 configuration plants two faults in the patched copy:
       the 1.3 form of the line, and the line without its hold-off term.
     - release 1.4 configuration, ``faults`` (each must fail ``bench``)
   * - R14-4
     - A list of changed layers written by hand can disagree with the layout,
       and a layer outside the plan's can change without anyone seeing it.
     - medium
     - The hand-off manifest lists the layers whose shapes differ from the
       1.3 GDS, from a layer-by-layer comparison of the two files, and fails
       on a layer outside M1 to M4 and V1 to V3. Sign-off's ``frozen`` check
       holds V4 to M9 on the database.
     - ``make handoff`` (layer comparison, seen to fail on a copy with a
       rectangle added on M5); release 1.4 configuration, ``frozen``
   * - R7-1
     - ``net7618`` and ``net901`` run on M5 to M7. Stripping all nine nets
       and routing them again on M1 to M4 deletes those shapes, so the frozen
       layers V4 to M9 change even when the router succeeds.
     - high
     - A net that runs above M4 keeps its wiring: only its branch to a pin
       that left it is taken off, and its new pins are joined to its kept
       wire by a route of their own. The final mapping leaves ``net7618``
       untouched, and ``net901`` keeps its M5 to M7 trunk.
     - release 1.4 configuration, ``frozen`` (layers V4 to M9); layer
       comparison of the hand-off
   * - R7-2
     - With ``armed`` dropped from the line, a trigger in cycles 4 to 7 after
       a sample reset is counted, but the bench's only hold-off triggers are
       at cycles 3 and 7 with the block enabled, where the fault changes
       nothing. The planted fault would survive.
     - medium
     - ``trigger_count`` triggers in cycles 0 to 9 after a sample reset,
       enabled and disabled, on even and odd cycles.
     - ``trigger_count``; fault ``ignore_without_holdoff``
   * - R7-3
     - The plan said the ``oa21`` lengthens only paths from the settings
       synchronizer, but it lies on the paths from the state flops and the
       sample reset to all 16 counter flops. Its slack figures came from a
       sign-off run of an earlier layout than the routed 1.3 top.
     - low
     - The plan names the paths, and its figures come from the clean 1.3
       build's parasitics.
     - run ``release14-timing-before``; release 1.4 configuration, ``slack``
   * - R7-4
     - Each gate input that the change ties to the same net as another input
       of that gate (``_09556_`` B and C, the ``oa21`` A1 and A2) has a
       stuck-at fault that no test can detect.
     - low
     - None. The gates' outputs stay testable through the chains, and no
       fault coverage target is set. The integration notes list the faults.
     - not covered by a test
   * - R20-1
     - The bench holds twelve runs, the most it may, and is locked, while an
       extra bench counts for coverage and mutants but not at a release. The
       top catches 26 of 30 drawn mutants against a bar of 26, and pipelining
       redraws every edited expression, so one new survivor fails ``make
       release`` with no test that can be added.
     - high
     - Mutants run on both levels at every RTL step. Each new stage is seen
       by the twelve locked runs: its valid bit clears with the existing
       flush, with no new reset term, and its positions come from the FFT
       counter. A survivor that only a bench change catches is committed as a
       bench patch under ``tests/`` and listed as open.
     - ``mutants`` on both levels at each RTL step and at release
   * - R20-2
     - At 800 ps one stage per failing class makes 19 cycles against the 17
       left under 300, and the frame end of about 534 cycles after the last
       line's strobe leaves about 6 stages ahead of the steering flops before
       the bench's accept point at 540. The delay-1 loop, at -11 ps, can take
       no register.
     - high
     - The grade is 1.2 GHz (833 ps). Each class gets 0 or 1 stage, counted
       against the 17 cycles and the frame-end count, and the rest is closed
       by restructuring and threshold voltage.
     - bench latency figure and trigger runs; placed timing (plan, section
       Release 2.0: the 1.2 GHz grade)
   * - R20-3
     - CI's floorplan check holds the partition to 54 +/- 4% at global
       placement and release 1.4 reads 56.5%, which leaves about 120 um2
       (some 330 SDFHx1 flops). A register across each of the twelve
       twiddle multipliers alone takes about 670 flops (245 um2, 59.6%).
     - medium
     - The plan counts added flops against the window before the RTL. If the
       frozen count does not fit, both outlines are derived again at 54% and
       the die-area goals are listed as open with the new figures.
     - floorplan check in CI
   * - R20-4
     - ``out_ready`` reaches ``u_frame.read_pointer`` with +72.4 ps and
       ``u_readout.outstanding`` with +94.8 ps at 909 ps, so -3.6 and +18.8 ps
       at 833 ps. A ready flop at the pin would hold ``out_valid`` high in the
       cycle after an accepted beat, which the interface forbids.
     - medium
     - ``out_ready`` drives only the output handshake directly. A flop beside
       the pin holds the accept, and the pointers advance from it a cycle
       later, with the beat order and the cycle after an accepted beat
       unchanged.
     - ``backpressure``; port paths in sign-off ``slack``
   * - R20-5
     - The plan allows a spare's detour 10% of the period, and its table
       gives 84.2 ps for 25 um (87.9 ps with the long-net buffer), where 10%
       of 833 ps is 83.3 ps.
     - low
     - The reach is derived again from the detour budget at 833 ps, and the
       spare groups are placed for it.
     - spare check on the 2.0 layouts
   * - R20-6
     - The README named the equivalence tool twice and the release 1.4 run
       record quoted its log lines, where everything that names the team's
       tools stands in ``tools/``.
     - low
     - Files outside ``tools/`` speak of the equivalence checker, and its log
       excerpts are kept in ``tools/``.
     - a search of the repository outside ``tools/``
   * - R20-7
     - In the flow's own constraint mode ``scan_en`` is timed into the
       APB-domain flops under the 909 ps crossing bound with a 364 ps input
       delay, which left -156.9 ps (``scan_en`` to ``u_regs.frame_lines[5]``)
       and eight BUFx12f on ``scan_en`` in the 1.4 top. Sign-off never sees
       it, since ``func`` holds ``scan_en`` at 0 and ``shift`` runs at 5 ns.
     - medium
     - The flow times these paths as the shift mode does, with a written
       reason, and the placed run records the area that this frees.
     - placed top at 833 ps (run record Release 2.0: the release 1.4 RTL
       placed at 833 ps)
   * - R8-1
     - The coefficient stage as planned (valid and first bits each take one
       more register, cleared by ``flush``, no reset) was built in a copy
       with the accept flop at the top. The twelve locked runs pass at
       833 ps (latency 284). Three mutants of the new bits pass all twelve
       as well: the new valid bit stuck at 1, the new valid bit without
       ``~flush``, and the new first bit without ``~flush``. A stuck-at-0 valid
       bit fails. The FFT ignores ``in_valid`` before ``in_first`` and
       ``start`` clears ``period_ok`` on the second flush edge, which is why
       ``fft_valid_q`` stuck at 1 already survives (``nile_chan`` 90,
       ``nile_idm`` 3). One such mutant drawn gives 25 of 30 at the top.
     - high
     - Add no valid or first register. Delay the registered strobe by one
       flop without reset, run the sample index, active and first bits from
       it, and address the coefficient two cycles ahead (0 on ``strobe_q``, 1
       on the delayed strobe, else the index plus 2), selected while
       ``~flush``. The coefficient and sample registers stay as planned. This
       adds 31 flops, keeps latency 284 and frame end 535, and passes the
       twelve runs. The delayed strobe stuck at 0 or 1 fails ``workload``,
       ``golden`` and ``backpressure``.
     - ``mutants`` on both levels right after the capture change, before any
       other RTL step; the twelve runs
   * - R8-2
     - The interface specification (section Channel partition ports) gives
       LAT_CHAN as at most 278 cycles. In 1.4, ``pix_last`` leaves ``u_chan0``
       532 cycles after the partition's strobe (the frame goes idle at 534,
       one cycle for the hop and one to idle), so LAT_CHAN is 278, exactly
       at the bound. The added stage makes it 279 (frame end 535 measured on
       the planned stage). The plan's section neither gives LAT_CHAN nor
       changes the bound.
     - medium
     - The plan gives LAT_CHAN of 279 for release 2.0 and the interface
       specification raises the bound to 279, with the line latency of 284
       cycles at the ports.
     - ``workload`` latency figure (284) and a frame-end probe in the same
       run (535)
   * - R8-3
     - The plan states that the accept flop is not visible at the ports
       because a released slot is written again only after its clear. Take
       a full ring with the last beat of the oldest line accepted in cycle
       A. In 1.4 the slot is cleared in A+1 to A+4 and free in A+5. With the
       accept flop alone it is cleared in A+2 to A+5 and free in A+6, so a
       line whose first pixel write reaches the steering flops in A+5 is
       dropped and counted in ``LINES_DROPPED``. Such a drop passes the
       locked bench, whose drain only matches ``LINES_DROPPED`` to the
       missing lines. At the ports the boundary is unchanged only because
       the coefficient stage also delays every line start by one cycle.
     - low
     - The plan gives this as the reason and ties the accept flop to the
       added pixel stage. If the stage ever leaves the pixel path, ``u_frame``
       compares ``clean_pointer`` with ``read_pointer`` plus the held accept,
       so that clearing starts in A+1 again.
     - equivalence of the frame logic against 1.4 with the line start and
       the accept each delayed one cycle; ``backpressure``
   * - R8-4
     - Shortening an SRAM delay line by passing a smaller ``DELAY`` to
       ``chan_fft_delay_sram`` selects the wrong macro, since the macro and
       the word width are keyed to ``DELAY`` alone. ``DELAY`` of 63 gives 62
       words on the 32x46 macro with a 6-bit address into a 5-bit port, so
       words 32 to 61 alias 0 to 29. ``DELAY`` of 127 does the same with a
       7-bit address.
     - low
     - Keep ``DELAY`` as the loop delay and give the module the number of
       registers added in its loop. The SRAM then holds ``DELAY`` - 1 words
       less that number, with the read address still one word ahead, and an
       elaboration check holds the words within the macro.
     - ``unit-fft`` at each width and ``workload``, if a loop register is
       ever added
   * - R21-1
     - The item first asked the top to catch 28 of 30 mutants with new cases
       for survivors 3, 7 and 15, which no port can show (``apb_prdata`` on a
       write is not defined, a bank read two beats early at the same word,
       held handshake fields that change only with a new request), so 26 of
       30 was the best case, and an RTL change for area redraws the top's
       mutants.
     - high
     - The lock's bar binds on the 2.1 draw. A survivor that a port can show
       gets a bench case as a patch, and one that fails the bar is listed as
       pending for the lock to take the patch.
     - mutants at each RTL step and at the release
   * - R21-2
     - Flat hold at FF also reads the partition's own paths, which its flow
       repairs with 10 ps of margin and which read +9.9 ps in the 2.0 release
       build. A flat bound of +10 ps could fail on a partition path while the
       top reached +13.9 ps, and raising the partition's margin to 20 ps cost
       1,608 buffers in release 1.0.
     - medium
     - +10 ps at the top (sign-off), +9 ps flat.
     - the top's sign-off goals and the flat timing check
   * - R21-3
     - 1.5 points of partition utilization are 120 um². Undoing every adder
       that the grade grew reaches about 57.0%, so about 40 um² must come
       from logic the grade did not grow, and the placed worst path starts at
       a ``cosine`` register, so sign logic of a folded table placed after
       those registers would lengthen it.
     - medium
     - The plan names where the area comes from, and a folded table sits
       ahead of the ``cosine`` and ``sine`` registers.
     - the placed partition runs
   * - R21-4
     - The item required an empty pending list and ``make release`` passing,
       while a target missed after three attempts stays listed as pending.
     - low
     - A listed miss leaves 2.1 unreleased, its failing release run is
       recorded, and the README keeps 2.0 as the current release.
     - the release record
   * - R21-5
     - The macros carry 16.795 of the partition's 18.129 mW and 127.10 of
       the top's 131.71 mW, so goals at the 2.0 totals leave 0.001 and
       0.005 mW, below the spread between two builds of the same RTL.
     - medium
     - The own cells (``power_mw - macro_power_mw``) get goals of at most
       1.36 and 4.69 mW, 2% over 2.0, and the totals keep 19.34 and
       139.72 mW.
     - the goals of both sign-off runs
   * - R9-1
     - The area section named no measure with its size. Outside the twiddle
       multipliers (+4.8 ps placed) and ``chan_power`` (+5.5 ps), the units
       grew 36.5 um² over release 1.4, and deleting all three twiddle tables
       (77.7 um²) gives 114 of the 118 um² needed, so part of the area must
       come from the two tightest units, which the plan gave no setup budget.
     - high
     - The plan lists each measure with its area and its placed setup at SS.
       The area comes from the twiddle datapath itself: the tables folded to
       one octant ahead of the coefficient registers, the products sized to
       the coefficients' range, and only the carry of the products' low bits
       registered. Each step is placed and read with setup at SS.
     - the placed partition at each step (run record Release 2.1: partition
       area)
   * - R9-2
     - The area tables did not add up on one basis: the sub-unit column is up
       to 20.5 um² from the normal run, the operator table sums the planned
       areas before mapping, which overlap "other", and the speed grade's
       growth is given as 60, 88, 95 and 116 um² in different places.
     - medium
     - The plan states the basis of each table (synthesized, analysis run,
       planned operators, placed), and the split of the 1.47 points is made
       on placed area alone.
     - the run record's tables with the commands that made them
   * - R9-3
     - The twiddle angles reach 189, 180 and 144 of 256 in the three stages,
       so a fold over all eight octants builds swap and sign terms for
       angles that never occur, and mutants there can't be shown at a port,
       with the top at its bar.
     - medium
     - The generator checks every position that each stage's index can take
       against the full table, and the mutants of both levels are drawn
       again on the 2.1 RTL and their survivors read.
     - equivalence of the placed partition with the 2.0 RTL; mutants on both
       levels
   * - R9-4
     - The top's lead of 30 ps over the partitions takes setup from every
       path from a partition into the top, the table port's read data and
       status among them, and from the bank drivers' other loads, while flat
       setup in 2.0 was +6.2 ps.
     - medium
     - The record gives sign-off setup at the top and flat setup with their
       worst paths.
     - sign-off slack of the top; the flat timing check
   * - R9-5
     - The port budgets count from the mean clock arrival, and the lead
       moves the top's port registers against the partitions, so the
       outputs could lose hold and ``out_ready`` setup.
     - medium
     - No change: sign-off's mean arrival counts only the top's own
       registers, so it moves with them, and the port registers keep their
       place against it. Port skew, output hold and the ``out_ready`` path
       are read in the run.
     - sign-off ``clocks`` (port skew) and ``slack``; the hold buffer check
       by class
   * - R9-6
     - The plan gave no forecast of the hold buffers by class against the
       cap of 675, and the scan links between a delayed driver's leaf and an
       early one, the drivers' own inputs and the ECO add buffers of their
       own.
     - medium
     - The hold buffer check reports every class and the flop D pins by
       unit, and counts the ECO's pads, against the cap of 675.
     - the hold buffer check on the final netlist
   * - R9-7
     - An ECO that times only ``func`` can leave scan inputs under +10 ps in
       ``shift``, and the 11.6 ps optimism of the layout timer does not apply
       to sign-off's parasitics.
     - medium
     - The ECO pads only the ends that miss 12 ps on sign-off's parasitics
       and constraints, and sign-off's goals hold hold at FF to 10 ps in both
       modes.
     - the top's goals ``hold_slack_func_FF_ns`` and
       ``hold_slack_shift_FF_ns``
   * - R9-8
     - A delayed driver's sibling with a second stage drives a buffer, so
       its net is a trunk under the clock layer rule, and a large stage
       between bank columns once took the top's VSS drop to 1.73%.
     - medium
     - Seen: the siblings broke the clock layer rule at three short nets
       between their stages, and were dropped. The release keeps the 2.0
       tree with the top's lead alone. The rule then failed on the new
       partition's placement at both levels, and the clock stage now gathers
       clock gates, brings the partition's fixed gates' drivers to them and
       keeps the top's stage pins 0.65 um from the M5 strap centres.
     - the clock layer rule; sign-off ``ir`` at the top
   * - R9-9
     - The top's own-cell goal leaves 0.088 mW over 2.0, less than the
       0.15 mW between two builds of the same RTL, and the siblings toggle
       every cycle.
     - medium
     - The release adds no clock stage, and the fewer hold buffers free
       switching power. Power and idle power are read in the release build.
     - the sign-off goals; the idle power check
   * - R9-10
     - CI's window of 54 +/- 4% passes 57.0% and 58.0% alike, so the 56.5%
       target was checked nowhere.
     - medium
     - The floorplan check also holds the partition to 56.5%.
     - the CI floorplan check
   * - R9-11
     - The item compares the hold buffers with the first 2.0 pass (619), and
       the plan used two later clean builds instead.
     - medium
     - The first pass is rebuilt from its commit and counted by class.
     - the hold buffer check on the rebuilt first pass
   * - R9-12
     - The plan left out the lock copy, the dropped patch, and the handling
       of survivors (patch with its case, pending row, listing of the top's
       survivors 3, 7 and 15).
     - medium
     - The lock is copied and the patch dropped first; the mutants section
       of the plan names these steps.
     - ``signoff run --only lock,design,bench,coverage,mutants`` at both
       levels
   * - R9-13
     - The closure left out the fresh clone with an empty HOME, ``make
       release``, the hand-off manifest, the integration notes' 1.4
       figures, the release table, the three-attempt rule and CI within
       about 20 minutes.
     - low
     - The plan's closure names them.
     - the release run and its record
   * - R21b-1
     - A check of ``apb_prdata`` in every ``apb_pclk`` cycle fails on the
       unmutated RTL: the reset synchronizer needs two edges and the read
       data is first cleared at the third, so the simulator sees X there and
       gate-level runs from random start states see random values.
     - high
     - The case judges from the end of the first APB reset, allows a value
       other than 0 only in a read's completion cycle, and the interface
       specification gives the edge count. The patch runs from unknown and
       random start states before the lock takes it.
     - ``make bench-patches`` (four-state and random starts) and the patched
       bench on the final netlists until the lock took the case; then ``make
       bench`` from X and sign-off's ``gatesim`` from random starts
   * - R21b-2
     - CI's floorplan check was to hold the placed top to the pin table, but
       CI places only the partition, and placing the top needs the routed
       partition's views, beyond CI's scope and its 20 minutes.
     - high
     - The top's floorplan stage stops on a pin that differs from its row,
       ``make checks`` compares the final LEF and DEF, and CI holds the table
       against the synthesized top's ports.
     - ``make pin-table-ports`` in CI; ``make check-pins`` and
       ``check-pins-bad``
   * - R21b-3
     - Fixed pins alone do not keep release 2.0's interface timing: the port
       budgets count from the mean arrival of the top's registers, which the
       2.1 lead moved.
     - medium
     - The lead stays. The integration notes give the 2.0 and 2.1 arrivals
       and every hand-off view arc that moved by more than 5 ps.
     - ``make port-timing`` and ``make port-arcs`` on the 2.0 rebuild and the
       release build
   * - R21b-4
     - The list of the top's survivors to read again left out 90 and 106 of
       the control-logic draw.
     - low
     - Both are read again with 3, 8, 16 and 29.
     - the verification guide, section on survivors
   * - R21b-5
     - The review was asked of the work item, not of a plan section.
     - low
     - The plan gets its section first, and the review reads only the
       requirements and the plan.
     - rows R10-1 onward
   * - R10-1
     - A pin table written from a rebuild of 2.0 that differs from the
       shipped 2.0 layout by one track matches itself, so the floorplan stop
       and the final comparison pass while the chip's 2.0 route misses the
       pin.
     - high
     - The table is written from the 2.0 release build itself. The script
       refuses a checkout at another commit or with changes beyond the
       pictures and run tables that its build rewrites, and a final DEF whose
       pins differ from the build's hand-off LEF, whose hash the 2.0 manifest
       gives.
     - ``make pin-table`` (refused on the first 2.1 build's checkout);
       ``make check-pins``
   * - R10-2
     - The table holds only the 567 signal, clock and scan pins, so the
       supply straps that the chip's power connects to are never held to
       2.0.
     - medium
     - A supply table of the 2.0 straps (100 M9 shapes) is written beside the
       pin table and compared with the final DEF and LEF.
     - ``make check-pins``; ``check-pins-bad`` with one VDD strap moved
   * - R10-3
     - The clock lead moves every ``clk_smp`` port arc, so 2.1 is not a
       timing drop-in for a chip closed on 2.0, and a reading against the
       first 2.1 build hides the move.
     - medium
     - The plan and the integration notes say that 2.1 is a drop-in for the
       chip's routing, not its timing, and list the moved arcs against the
       hand-off views of the 2.0 release build.
     - ``make port-arcs`` of 2.0 against the release build;
       ``port-arcs-bad``
   * - R10-4
     - An agreement report that times the final top again and compares it
       with sign-off would agree with sign-off at +10.8 ps and never measure
       the ECO's own optimism.
     - high
     - The ECO writes its own hold figures after its routing, extracted as
       sign-off extracts, and the report compares those with sign-off's for
       every end that the ECO padded or timed under 15 ps and the worst 20
       of each mode.
     - ``make hold-agreement``; ``hold-agreement-bad`` with one slack raised
       by 2 ps
   * - R10-5
     - A fault that shows a table response on ``apb_prdata`` only during a
       sample reset is missed by a case in one run, and an unknown value
       outside a read passes a check written as ``!= 0``.
     - medium
     - The check starts in every run that begins with both resets, so the
       resets of ``apb_reset``, ``resets_both`` and ``reset_sweep`` fall in
       each cycle of a transfer, and it compares with ``!==``, so an unknown
       or high-impedance bit fails.
     - ``make bench-patches`` (``tables``, ``apb_reset``, ``reset_sweep``
       from X and random starts) and ``bench-patches-bad`` with mutant 5
       until the lock took the case; then ``make bench`` from X and the
       fault ``read_remote_on_writes`` (row R11-1)
   * - R10-6
     - A monitor that starts at the end of the first reset cannot show that
       the stated edge count is right, and a rule fixed before the probe may
       fail an RTL that meets the final text.
     - low
     - The rule was written after the probe from the specification's text.
       The check starts at the third edge of the first reset, the count that
       the specification gives, and stays on through every later reset, with
       only the in-flight read completion that the specification lists let
       through. A copy with one more reset stage fails the check from X in
       every run (row R11-5).
     - ``make bench-patches`` until the lock took the case; the probe over
       all runs and ``make bench-reset-stage`` (verification guide, section
       Read data outside reads)
   * - R10-7
     - The floorplan stop, the CI comparison with the ports, the writer's
       refusal of another commit and the agreement report had no failing
       input planned.
     - low
     - Each is seen to fail once: the floorplan on a table without a row,
       with an extra row and with a row off the die edge; CI on a table
       without a row; the writer on the first 2.1 build's checkout; the
       agreement on a raised slack.
     - run record Release 2.1: pins of release 2.0
   * - R10-8
     - The closure left open what is released while ``make release`` fails
       on the top as planned.
     - low
     - Release 2.1 is a candidate until the lock takes the case. The README
       keeps 2.0 as the current release and names the patch.
     - the release run and the README
   * - R10-9
     - The plan said that a sample port can lie off the partition pin that it
       feeds, but the samples are registered in the top's ingress first.
     - low
     - Only the scan ports feed partition pins directly; the plan says so.
     - ``make check-pins``
   * - R11-1
     - A fault named only by the bench would pass on any failing run, so a
       later bench that lost the read data check could still fail the fault
       on another check, and the case would be lost unseen.
     - high
     - Each fault names the run that must fail (``tables``, ``unmap``). The
       top fault loads ``read_remote`` with 1 in place of ``~pwrite``, which
       changes writes alone and is mutant 5 itself. Both mutants survived the
       bench before their cases came, so only the new cases catch them.
     - ``faults`` in sign-off and CI (run ``release21c-faults``); mutant 5
       among the survivors of ``release21b-clean-top``
   * - R11-2
     - With the patch targets gone, the read data case no longer runs from an
       unknown start anywhere, since the sign-off bench is two-state.
     - medium
     - ``make bench``, every run on the RTL from X, joins CI. Sign-off's
       gate-level runs make every run on both netlists from random starts and
       all ones.
     - ``make ci``; ``gatesim`` in the release run
   * - R11-3
     - The final DEFs are not committed, so the comparison after the shared
       strip procedure needs a baseline, and a flow that does not repeat would
       drop a sound change.
     - medium
     - The candidate build of b4c4489 is kept beside the project, and the
       development build, rebuilt from the floorplan with the change, is
       compared with it before the release build. The release build's DEFs
       are compared again.
     - ``make def-compare`` (run ``release21c-def-compare``) and the release
       run; ``def-compare-bad``
   * - R11-4
     - A bad input that moves the register mean by less than 0.1 ps would let
       the cross-check pass.
     - medium
     - ``mean_clock_arrival`` is a procedure of sign-off's SDC helper that
       takes the mean from the loaded layout, so the SDC holds no figure to
       move. The bad run leaves the readout's 595 registers out of the
       script's own set, which moves its mean by 2.4 ps, and must fail on the
       mean's own message.
     - ``make port-mean-bad`` (run ``release21c-port-mean-bad``)
   * - R11-5
     - The extra stage is meaningless unless the present stage count and the
       kind of reset are known.
     - medium
     - The APB reset synchronizer has two flops without an asynchronous
       reset, and the read data register clears synchronously. The copy adds
       a third flop.
     - ``make bench-reset-stage`` (run ``release21c-reset-stage``)
   * - R11-6
     - The faults could fall outside CI's checks or push CI past its 20
       minutes.
     - medium
     - CI's sign-off runs include the ``faults`` check, and CI is timed on a
       clean clone with an empty HOME. A fault that the bench misses was not
       planted to show CI failing, since the ``faults`` check is sign-off's
       own.
     - run ``release21c-ci``
   * - R11-7
     - The top's mutant bar is met with no margin (26 of 30), and a redraw on
       the release commit could miss it after hours of building.
     - medium
     - The RTL and the draw are those of the lock trial, so no separate
       mutant run precedes the build. The release run names its commit, later
       commits touch only documents and ``runs/``, and a failure is fixed at
       its cause and the run repeated.
     - the release run and the README
   * - R11-8
     - A rebuild of an older release beside the present lock fails the lock
       check, because the lock holds the 2.1 bench.
     - low
     - The README says that an older release's lock check passes only beside
       the lock of its own time. Nothing in the older commits changes.
     - ``signoff lock`` at b85fac8 beside the present lock (run
       ``release21c-lock20``)
   * - R30-1
     - Frame control at the north end puts the bank write on a round trip: the
       steering flops feed ``idm_frame``'s allocate and write logic, which
       drives the bank port registers and the tag store back at mid-height,
       about 300 um of wire (about 170 ps) on what was the top's worst class
       of path (+35.2 ps in 2.1).
     - high
     - ``idm_frame``, the bank port registers, the read control and the
       sample side of the table handshake sit at mid-height with the steering
       flops. Only the trigger's input flop and the APB register file sit at
       the north end.
     - placed setup at SS by class of path (run ``release30a-place``); the
       derivative's floorplan check holds each group to its box
   * - R30-2
     - One trunk tapped at the first channel on its way to the third puts the
       south pair 189 um of trunk ahead of the north pair, 107 to 126 ps at
       SS, against a spread of 100 ps of which 2.1 uses 76.9 ps.
     - high
     - The trunk splits at the west end of the second channel into equal
       branches north and south, about 340 um to every partition pin, and
       the top's tree is fed from the same split.
     - insertion and spread over every ``clk_smp`` sink in the first full
       pass (run ``release30a-checks``)
   * - R30-3
     - The plan said that every physical rule of the specification holds,
       but the slot (2.17:1, wide side vertical) replaces the 1.6:1 outline.
     - medium
     - The slot and its pin edges are the derivative's own requirement, and
       the 1.6:1 block keeps the specification's outline.
     - the derivative's floorplan check (``make floorplan-check``)
   * - R30-4
     - A total power goal of 139.72 mW can never bind, since the partitions
       and banks are unchanged at 127.03 mW and the own cells' 5.02 mW gives
       at most 132.05 mW.
     - low
     - The derivative's total power goal is 132.05 mW.
     - the derivative's power goals (run ``release30a-signoff``)
   * - R12-1
     - The locked limits hold the slot only as a die area of 66,500 um2, which
       a die of 153.792 by 432 um or of 190 by 349 um would meet, and no
       check held the derivative's outline.
     - high
     - The derivative's configuration adds goals of at most 175 um of die
       width and 380 um of height, and its floorplan check holds the outline,
       the partition and bank orientations and the pin sides. The frozen
       outline goes to the specification's limits after the first full pass.
     - ``make floorplan-check``, which runs ``floorplan-check-column-bad`` on
       a copy 380.16 um tall; the goals in run ``release30a-signoff``
   * - R12-2
     - CI checked the lock, design and constraints of the two 2.1 levels only,
       so a bad derivative configuration or constraint would show first in a
       sign-off of hours. Repeating the bench, faults, coverage and mutants
       for the same RTL would double the top's share of CI.
     - medium
     - CI runs the derivative's lock and design checks, its ``--early`` run on
       the top's synthesized netlist and its floorplan check, and not the
       bench, faults, coverage or mutants, which the top's run covers.
     - ``make ci`` (run ``release30a-ci``)
   * - R12-3
     - The worst top drop of 2.1, 1.37%, lay at the middle of ``u_chan2``,
       14.1 um from a bump, and in the column with the 2.1 lattice two
       partitions' middles lie 17.4 and 18.7 um from the nearest VDD bump.
     - medium
     - The lattices move 9.5 um north, which puts every partition's middle
       at most 14.6 um from a VDD bump and 12.9 um from a VSS bump. The
       integration notes give the sites.
     - the derivative's IR drop and the IR sum (run ``release30a-checks``)
   * - R12-4
     - No share of the 100 ps spread was budgeted, though 2.1 uses 76.9 ps,
       the partition pins now hang on two branches, and the sample input
       flops beside the partitions are leaves about 260 um from the top's
       root.
     - medium
     - The spread is budgeted as at most 5 ps between partition pins, the
       top's own range at most 2.1's plus 10 ps, and the 30 ps lead. If the
       top's range passes its budget, the sample input flops move onto taps of
       the branches.
     - the clock check over every sink (run ``release30a-checks``)
   * - R12-5
     - The port budgets count from the mean arrival at the top's registers,
       which the longer trunk moves by about 45 ps at SS and 28 ps at FF, so a
       neighbour balanced to 2.1 would launch the sample inputs 28 ps early.
     - medium
     - The integration notes give the derivative's own arrivals at its port
       registers.
     - ``make port-timing PORT_TOP=nile_idm_column`` (run
       ``release30-clean-port-timing``)
   * - R12-6
     - The plan counted 113 west pins, leaving out ``rst_smp_n``, for 566 of
       567 ports.
     - low
     - 114 west pins. The floorplan stops on a port without a pin.
     - the floorplan stage's own stop; ``make floorplan-check``
   * - R12-7
     - The chains of ``u_chan1`` and ``u_chan2`` have their 64 ports on the
       west edge, where the ADC interface block abuts, and the APB chains'
       ports stand at the south, about 370 um from their flops.
     - low
     - The pin plan of the derivative puts them there, so they stay, and the
       chip routes past the ADC block. Shift mode and the flow's scan timing
       cover the length of the APB chains' ports.
     - scan shift through every chain and shift-mode timing (run
       ``release30a-checks``)
