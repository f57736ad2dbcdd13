Partition sign-off at an FFT width of 20 bits
=============================================

The partition was built from the 20-bit netlist (19,817 cells from synthesis,
24,001 placed instances with scan, taps, clock tree and repair buffers) on a
die of 102.816 by 82.620 um, and signed off with the SRAM straps of the IR
record. Every check but the record passed::

    PASS  ir           2 of 2 items passed, 396 s
    PASS  gatesim      24 of 24 items passed, 302 s
    PASS  drc          3 of 3 items passed, 317 s
    SIGNOFF FAIL nile_chan (not signed off): 27 passed; failed: record

.. list-table::
   :header-rows: 1

   * - figure
     - flow, 12_final
     - sign-off
   * - setup WNS, SS
     - +12.8 ps
     - +15.4 ps
   * - hold WNS, SS
     - +39.5 ps
     - +38.4 ps
   * - hold WNS, FF
     - +11.6 ps
     - +10.8 ps
   * - clock latency at SS (share 340 ps)
     - 211 to 223 ps at the tree builder
     - 201 ps mean
   * - clock skew
     - 12 ps at the tree builder
     - 18 ps
   * - static IR drop (share 0.5%)
     - not run
     - 0.344%
   * - router violations
     - 0
     - 0, and the kit's DRC deck clean
   * - power
     - not run
     - 16.9 mW

The record check wants one run with ``--record`` whose row is committed. An
earlier run of the same layout also failed the bench on a pending row that no
longer covered a failure, since removed.

The hold margin at FF is the narrowest figure. Flat timing across the
hierarchy, where the notes on the kit expect 4 to 6 ps less hold inside a
partition, was not run. A trial of the ECO stage on this run's parasitics
agreed with sign-off to 0.7 ps of setup and exactly on FF hold, and with a
20 ps hold margin added 1,608 hold buffers and routed them without a
violation. Its layout was not kept.

Recorded run
------------

The same layout was run once more with ``--record`` from commit b7e643b, and its
figures were committed as the partition's row of ``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    figures: setup_slack_ns=0.015447 hold_slack_ns=0.010831 power_mw=16.877
    SIGNOFF PASS nile_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
