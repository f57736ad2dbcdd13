Release 1.3: spare cells in the base layers
===========================================

Release 1.3 adds spare cells to the base layers of both levels, so that the
next change can be made in metal alone. The function, the RTL, the testbench
and the locked limits are those of release 1.2. The figures come from one
``make signoff`` in a fresh clone of commit 22f9ade with an empty home folder
(runs ``release13-*``), followed by ``make release`` on the same build. The
release 1.2 figures are those of the clean run of 866fb95 (record Release 1.2:
clock and hold recovery of the top).

``make signoff`` gave SIGNOFF PASS on both levels, every own check passing,
and the hand-off set::

    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nile_idm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    checks: PASS

On the same build, ``make release`` ran ``signoff run --release`` on both
levels, which allows no open item (runs ``release13-chan-release`` and
``release13-top-release``, 16 minutes)::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 36 minutes. ``signoff/pending`` is empty. The sign-off
check lists of both levels are in the record Release 1.3 sign-off excerpts.

Changes
-------

- Stage 7 of both levels inserts spare groups after the timing-driven global
  placement, legalizes them with the padding rule and fixes them (plan,
  section Spare cells). A group holds two SDFHx1 flops, ten gates, three
  buffers and two hold buffers, with four tie cells. Every spare input, the
  flops' clocks included, is on a tie of its own group.
- The scripts that collect scan flops leave the ``spare_`` flops off the chains,
  print how many, and fail on one that is clocked or on a chain.
- The clock stage moves the register tree's root, with its tap buffer and
  branch gate, clear of fixed cells, and moves every tree stage with a clock
  pin within 0.45 um of an M5 strap clear of it.
- The top repairs hold once, after global routing, with 10 ps at the sample
  inputs and none at the sample clock's scan outputs in the flow-only lines.
- The scan shift and idle power checks run in the simulator with the kit's
  cell models, and the new spare check runs on both final layouts.
- The sign-off goals of release 1.2 are replaced by those of release 1.3.

Records Release 1.3: trials for the spare cells and Release 1.3: spare cells
built at both levels give the runs that decided these.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - setup at SS with OCV (sign-off)
     - +17.1 ps
     - +23.1 ps
     - +64.6 ps
     - +71.0 ps
   * - hold at SS and FF (sign-off)
     - +8.9 ps
     - +11.5 ps
     - +12.9 ps
     - +12.9 ps
   * - flat setup at SS / flat hold at FF
     - -
     - -
     - +17.8 / +8.8 ps
     - +24.3 / +5.1 ps
   * - clock insertion / spread at SS
     - 253.9 / 42.0 ps
     - 251.7 / 37.8 ps
     - 428.5 / 44.8 ps
     - 423.2 / 40.1 ps
   * - clock insertion / spread at FF
     - 147.4 / 29.1 ps
     - 147.9 / 26.3 ps
     - 258.5 / 31.0 ps
     - 257.2 / 28.1 ps
   * - placed standard cells (with spares and all ties)
     - 22,352
     - 22,669
     - 16,055
     - 16,960
   * - cells without spares, ties, taps and fill
     - 22,096
     - 21,951
     - 15,031
     - 14,130
   * - cell area
     - 3,251.1 um²
     - 3,302.2 um²
     - 1,997.7 um²
     - 2,132.5 um²
   * - utilization (sign-off placement)
     - 57.8%
     - 58.4%
     - 72.3%
     - 72.5%
   * - power at TT, workload
     - 16.877 mW
     - 16.878 mW
     - 121.93 mW
     - 121.95 mW
   * - spares' share of the workload power
     - -
     - 0.055 uW
     - -
     - 0.217 uW
   * - idle power, top cells and banks / whole block
     - -
     - -
     - 5.895 / 6.695 mW
     - 5.908 / 6.714 mW
   * - spares' share of the idle power, top / whole block
     - -
     - -
     - -
     - 0.219 / 0.443 uW
   * - static IR, VDD / VSS
     - 0.314 / 0.344%
     - 0.314 / 0.344%
     - 1.273 / 1.249%
     - 1.273 / 1.249%
   * - wire length
     - 103,918 um
     - 104,284 um
     - 205,083 um
     - 206,967 um
   * - hold buffers
     - 1,190
     - 1,056
     - 646
     - 675
   * - scan chains, flops a chain
     - 16, 180
     - 16, 180
     - 8, 88 to 303
     - 8, 90 to 294
   * - DRC (sign-off deck), router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - spares (flops), groups
     - 0
     - 374 (44), 22
     - 0
     - 1,462 (172), 86
   * - spares against the base
     - -
     - 1.70%
     - -
     - 10.35%
   * - reach: farthest cell from a spare flop / from the nearest spare of
       the worst kind (limit 25 um)
     - -
     - 21.0 / 21.3 um
     - -
     - 20.1 / 20.5 um

The top's hold buffers by endpoint kind (``make check-hold-buffers``): 106 on
paths to bank SRAM pins (142 at 1.2), 0 on partition input pins (52), 183 on
scan inputs (125), 346 on flop and gate enable inputs (305) and 40 on output
ports (22). The spares and their ties draw leakage alone, so their share of
the power is under a microwatt at each level.

The thinnest margin moved from inside a partition to the top's sample inputs:
flat hold at FF reads +5.1 ps at ``smp_data2[10]`` into the ingress registers.

What was not checked
--------------------

- No metal-only change was made on this layout, so the plan's fit table and
  reach rest on the timed detour (``scripts/spare_reach.py``) and not on a
  routed fix.
- The spare flops are not tested by scan until a change takes them.
- Figures at the SRAMs, the power and the IR drop rest on the SRAMs'
  typical-only views and are estimates, as in earlier releases.
