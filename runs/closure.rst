Closure: clock balance, flat hold and the clean run
===================================================

On the layouts of commit 6c913a1 both levels passed sign-off, but the own
checks of run ``checks-2`` missed flat hold at FF by 3.6 ps on four
``smp_data1`` inputs, and the ``clk_smp`` spread over every sink had risen to
97.1 ps against the limit of 100 ps.

Cause
-----

- The 32 bank clock gates of the line buffer hung one level above the
  register leaves, each behind a buffer of its own (the clock-layer fix). A
  gate and its buffer take two stages where a leaf buffer takes one, so the
  bank read clocks arrived at 463 to 478 ps at SS against 389 to 410 ps for
  the top's registers.
- The top branch was matched to the partitions before the gates were hung.
  Their buffers then loaded the top tree's upper levels, and on the final
  layout the top's registers sat 13 ps (SS) and 8.7 ps (FF) behind the
  partitions' registers. The port budgets count from the mean register
  arrival, which is the top's own mean in the top's run and mostly the
  partitions' in flat timing, so flat hold on the input ports read about
  8.6 ps worse than the top's run (+5.0 ps there, -3.6 ps flat).

Fix
---

- The bank gates get a sixth branch from the channel crossing, with a tree of
  their own built by the tree builder, ending on a buffer beside each gate so
  that every trunk net keeps to M5 and up (``flow/nile_idm/clock.tcl``).
- After the gates are hung, the top branch is delayed until the top's
  registers meet the partitions' registers, then the bank branch until the
  bank clock pins meet the top's registers. Each match inserts delay buffers
  at the branch root and then sizes the root driver for the smallest gap
  (``flow/nile_idm/clock_match.tcl``). From the tree stage's log::

    Clock match top trimmed with BUFx4_ASAP7_75t_L: target 387.7 ps, branch 389.7 ps, gap -2.0 ps
    Clock match banks trimmed with BUFx5_ASAP7_75t_L: target 390.1 ps, branch 391.4 ps, gap -1.4 ps

- The top's hold margin in the repair after the tree and after global routing
  rose from 15 and 10 ps to 20 ps, since detailed routing took about 5 ps of
  the margin from the input ports. The repair after the tree inserted 942 hold
  buffers (714 before) and the one after global routing 26. Of the 1,021 hold
  buffer chains in the final top, 576 end at a scan input (``SI``, a flop's
  ``QN`` to its neighbour in the chain at FF), 161 at a flop's ``D``, 132 at the
  line-buffer SRAM inputs, 15 at the partitions' ``scan_in`` pins and the rest
  at buffers that feed these. They are short paths that the FF corner and the
  20 ps margin reach, not a shift of the port budgets.
- The tree stage now sizes the bank gates to ``ICGx8DC_ASAP7_75t_L``. The scan
  shift check had models for ``ICGx*_ASAP7_75t_R`` only and failed on them
  (``no model for ICGx8DC_ASAP7_75t_L``) until it took every drive and flavor,
  which share one state table.

A first attempt moved each gate buffer up the register tree, one level a
round, while that brought its macro closer to the register mean. The long
wires to the gates loaded the upper levels, and the registers moved later
(348.9, 363.9, 387.1 ps in three rounds) while the bank clocks stayed near
415 ps, so it was dropped. A second put the gates themselves at the leaves of
the bank tree, which left three pieces of M4 on two bank leaf nets (up to
1.775 um from a pin) and failed the clock-layer rule. The buffer beside each
gate mended that.

The clean run
-------------

A fresh clone of commit 108bda4 was built into an empty build folder with one
``make signoff`` (layout threads 8, check threads 4): synthesis, both layouts
from the floorplan to GDS, a whole ``signoff run --record`` on each level
(runs ``release1-chan-signoff-record`` and ``release1-top-signoff-record``),
the own checks (run ``checks-3``) and the hand-off set (run ``handoff-1``).
The ECO stage was not needed. The run took 40 minutes::

    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nile_idm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The goals on line cycles (256), line latency (283 cycles, at most 300) and
die area (8,494.7 and 57,645 um2, at most 8,500 and 57,650) were judged and
passed at both levels. The partition's layout equals that of 6c913a1, file for
file, so its figures are unchanged.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - ``checks-2`` (6c913a1)
     - ``checks-3`` (108bda4, clean run)
   * - sign-off setup at SS, partition / top
     - >= 0
     - +17.1 / +74.9 ps
     - +17.1 / +44.4 ps
   * - sign-off hold, partition / top
     - >= 0
     - +8.9 / +5.0 ps
     - +8.9 / +13.8 ps
   * - flat setup at SS, ``func``
     - >= 0
     - +17.8 ps
     - +17.8 ps
   * - flat hold at SS and FF, ``func`` and ``shift``
     - >= 0
     - **-3.6 ps** at FF, 4 endpoints
     - +6.7 ps at FF (``scan_in[65]`` to ``u_steer.value_hop[6]``), +33.8 ps at SS
   * - clock insertion, every ``clk_smp`` sink, SS / FF
     - <= 600 ps
     - 478.1 / 282.8 ps
     - 429.4 / 259.0 ps
   * - clock spread, every ``clk_smp`` sink, SS / FF
     - <= 100 ps
     - 97.1 / 57.0 ps
     - 45.7 / 31.5 ps
   * - top's own sinks, late arrival at SS
     -
     - 389.0 to 478.1 ps
     - 386.9 to 404.2 ps
   * - partition clock pins, SS
     - <= 230 ps
     - 174.9 to 177.2 ps
     - 177.5 to 179.8 ps
   * - inside a partition, SS
     - <= 340 ps
     - 248.1 to 249.6 ps
     - 248.2 to 249.6 ps
   * - SLVT share
     - <= 25%
     - 3.54%
     - 3.55%
   * - static IR sum, VDD / VSS
     - <= 2%
     - 1.587 / 1.592%
     - 1.587 / 1.592%
   * - scan shift
     - chains of at most 400
     - 72 chains, 11,789 compares pass
     - 72 chains (88 to 286 flops), 11,789 compares pass
   * - clock layers, partition / top
     - no trunk wire below M5
     - 0 / 0
     - 0 / 0 (19 and 73 trunk nets, longest stubs 0.448 and 0.333 um)
   * - padding, partition / top
     - no violation
     - 0 / 0
     - 0 of 9,751 / 0 of 4,496
   * - reserved M7 tracks
     - no shape in the keep-out
     - 0
     - 0 of 34,329 shapes, and a chip wire on every reserved track adds no marker
   * - power at TT, top with four partitions
     -
     - 122.1 mW
     - 122.3 mW

Top setup fell from +74.9 to +44.4 ps. The worst path runs from
``u_handshake.ack_seen[0]`` through its 64-bit response enable, and the new
layout differs from the old one in placement from the tree stage on.

Not met or not checked
----------------------

- Nothing failed. ``signoff/pending`` is empty.
- The paths into and out of the SRAMs rest on their typical-only views, so
  their slacks are estimates (integration notes, section Estimates from the
  SRAM views).
- The top's own timing views are written in ``func`` mode only, and nothing
  compares them with flat timing.
- The gate probes of the testbench run on RTL in the project's simulator only;
  the sign-off bench may not reach inside the design (verification, section
  Clock gate run).
