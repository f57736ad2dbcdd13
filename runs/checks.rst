Own checks on the signed-off layouts
====================================

Both levels passed a whole sign-off run with ``--record`` from commit b7e643b
(``nile_chan``: 27 checks pass; ``nile_idm``: 29 checks pass)::

    SIGNOFF PASS nile_chan: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    SIGNOFF PASS nile_idm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks then ran on those outputs with ``make -k checks``.
Every check but the clock-layer rule passed.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - flat setup, SS, ``func``
     - >= 0
     - +25.6 ps (``u_chan0/u_coef_ram`` read data to the window multiply)
   * - flat hold, FF, ``func`` and ``shift``
     - >= 0
     - +3.5 ps (``smp_data1[11]`` to its edge-ring flop)
   * - clock insertion, every ``clk_smp`` sink, SS
     - <= 600 ps
     - 456.4 ps (a line-buffer bank's read clock)
   * - clock spread, every ``clk_smp`` sink, SS
     - <= 100 ps
     - 73.1 ps
   * - top trunk to the partition pins, SS
     - <= 230 ps
     - 175.8 to 178.1 ps
   * - partition's own insertion, SS
     - <= 340 ps
     - 252.1 to 253.7 ps
   * - SLVT share, four partitions and the top
     - <= 25%
     - 3.56%
   * - static IR, partition plus top
     - <= 2% per rail
     - VDD 0.314 + 1.273 = 1.587%, VSS 0.344 + 1.249 = 1.592%
   * - scan shift
     - every chain, <= 400 flops
     - 72 chains, 13,411 flops, longest 286, 11,789 compares pass
   * - padding
     - no neighbour within one site
     - 0 of 9,750 and 4,498
   * - reserved M7 tracks
     - no shape within the keep-out
     - 0 of 34,219 shapes; the chip-wire copy adds no DRC marker
   * - clock layers
     - no trunk wire below M5 beyond a pin stub
     - FAIL: 8 pieces in the partition (longest 0.729 um), 39 in the top
       (up to 3.554 um of M4)

The clock-layer misses are the router's access to clock-buffer pins on the
trunk nets: in the partition the root gate's output and the first tree
levels near the clock pin jog down to M2 and M3, and at the top the branch
that feeds the top's register tree runs on M4 between bank columns. The next
layout run has to give the trunk nets a routing layer range of M5 and up with
only the pin access below. The FF hold margin of 3.5 ps at an input port is
thin but met. The full rule report is ``runs/rules_report.rst``.

Second pass, clock trunks on M5 and up
--------------------------------------

The clock-layer misses were fixed in the clock tree stage (commit 6c913a1,
record ``clock_layers.rst``). Both levels were run whole again with
``--record`` and gave SIGNOFF PASS (27 and 29 checks), and the own checks ran
on those outputs (run ``checks-2``).

.. list-table::
   :header-rows: 1

   * - check
     - first pass (b7e643b)
     - second pass (6c913a1)
   * - sign-off setup, partition / top
     - +15.4 / +84.7 ps
     - +17.1 / +74.9 ps
   * - sign-off hold, partition / top
     - +10.8 / +10.9 ps
     - +8.9 / +5.0 ps
   * - flat setup at SS
     - +25.6 ps
     - +17.8 ps
   * - flat hold at FF
     - +3.5 ps
     - **-3.6 ps** on 4 endpoints (``smp_data1[*]`` to ``u_ingress``)
   * - clock insertion and spread, all sinks, SS
     - 456.4 and 73.1 ps
     - 478.1 and 97.1 ps
   * - clock layers
     - 8 and 39 pieces below M5
     - 0 and 0 (longest stubs 0.448 and 0.364 um)
   * - SLVT, IR sum, scan, padding, reserved tracks
     - pass
     - pass (3.54%, 1.592%, every chain)

The buffer that now drives each bank clock gate adds one stage to the bank
clocks, so the mean clock arrival that the port budgets count from moved, and
the flat hold at FF on four sample inputs fell below zero. The top's own run
times the same paths at +5.0 ps. The flat miss stands in the open items; the
next step is a hold ECO on those inputs with the ECO stage, or balancing the
bank branches one stage shorter. The spread of 97.1 ps is inside the 100 ps
limit with little to spare.
