Release 2.1: release build
==========================

Commit 4c7df28 was built in a fresh clone with an empty home folder by one
``make signoff`` (4,183 s), followed by ``make release`` (runs
``release21-clean-chan``, ``release21-clean-top``, ``release21-clean-checks``,
``release21-clean-handoff`` and ``release21-clean-release``)::

    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN nile_idm (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, rebuilt, record
    ECO hold round 1: 1 ends under 12 ps
      padded u_smp_reset.sync[0]$_DFF_P_/SI at 9.3 ps
    rule_clock_layers: longest stub 0.454 um on clknet_4_1__f__097_
    rule_clock_layers: longest stub 0.324 um on clknet_0_clock_branch_top_net
    hold_buffers: PASS, table in build/checks/hold_buffers/report.txt
    checks: PASS

Every own check passes, and every target of release 2.1 is met. The
hand-off set of that run still named release 2.0 in its manifest, so it was
built again in the same clone at commit 429c724, whose changes since 4c7df28
touch only the README, documents, ``runs/`` and the release name in
``scripts/handoff.mk``: 43 files, the manifest naming release 2.1 and
``clk_smp`` at 833 ps, and 13,404 view arcs at SS, TT and FF in both modes
against flat timing, none optimistic by more than 0.9 ps (data) and 0.5 ps
(clock path). The ``min_pulse_width`` arcs are not compared. The top's
mutant check, a locked bar, catches 25 of 30 against 26 and stands in
``signoff/pending``: its new survivor, bit 1 of twiddle 1's low clamp value,
can't be shown at a port (verification guide, section Mutants that survive).

``make release`` then gave (run ``release21-clean-release``)::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 715 s
    SIGNOFF FAIL nile_idm (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt

so release 2.1 is not released, and release 2.0 stays the current release.

Release 2.0 against release 2.1
-------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.0 (``release20-clean-*``)
     - release 2.1 (``release21-clean-*``)
   * - setup at SS, partition / top (sign-off)
     - +12.3 / +37.1 ps
     - +25.5 / +57.8 ps
   * - hold at FF, partition / top (sign-off, both modes)
     - +9.9 / +6.8 ps
     - +8.6 / +10.8 ps
   * - flat setup at SS / flat hold at FF
     - +6.2 / +6.9 ps
     - +18.9 / +12.3 ps
   * - insertion over every ``clk_smp`` sink, SS / FF
     - 433.1 / 265.0 ps
     - 434.4 / 264.1 ps
   * - spread over every ``clk_smp`` sink, SS / FF
     - 52.5 / 38.7 ps
     - 72.9 / 44.9 ps
   * - hold buffers at the top: bank ports, steering, sample inputs,
       crossings, partition inputs, other flop D, scan, outputs
     - 173, 296, 105, 72, 0, 9, 116, 46 (817)
     - 129, 120, 81, 19, 60, 8, 108, 0 (525, one of them the ECO's)
   * - SLVT share, partition / whole block
     - 4.10% / 3.48%
     - 8.23% / 6.95%
   * - static IR, partition / top / sum, VDD
     - 0.338 / 1.367 / 1.705%
     - 0.338 / 1.366 / 1.704%
   * - static IR, partition / top / sum, VSS
     - 0.370 / 1.341 / 1.712%
     - 0.370 / 1.340 / 1.710%
   * - power at TT on the workload, partition / top
     - 18.129 / 131.71 mW
     - 18.111 / 131.60 mW
   * - own cells' power, partition / top
     - 1.334 / 4.602 mW
     - 1.316 / 4.569 mW
   * - idle power of the top's own cells and banks
     - 6.311 mW
     - 6.273 mW
   * - placed standard cells, partition / top
     - 24,272 / 17,182
     - 22,904 / 16,889
   * - synthesized partition, cells / area
     - 20,935 / 4,178.5 um²
     - 19,972 / 4,047.1 um²
   * - partition utilization at global placement
     - 58.0%
     - 55.9%
   * - line latency / frame end
     - 284 / 535 cycles
     - 284 cycles; frame end not measured again, no stage changed
   * - DRC, partition / top
     - 0 (13,651 and 43,756 stock markers)
     - 0 (13,322 and 44,171 stock markers)
   * - mutants caught, partition / top, all modules
     - 26 / 26 of 30
     - 27 / 25 of 30
   * - clock layer rule, longest stub, partition / top
     - 0.451 / 0.192 um
     - 0.454 / 0.324 um

.. list-table:: Synthesized area of the partition by unit in um²
   :header-rows: 1

   * - unit
     - release 2.0
     - release 2.1
   * - ``chan_fft``
     - 2,979.4
     - 2,849.4
   * - ``chan_bins``
     - 186.5
     - 189.1
   * - ``chan_power``
     - 166.4
     - 164.4
   * - ``chan_capture``
     - 93.0
     - 90.7
   * - ``chan_table``
     - 61.7
     - 62.0
   * - ``chan_clock``
     - 2.1
     - 2.1
   * - SRAM macros and ties
     - 689.4
     - 689.3
   * - total
     - 4,178.5
     - 4,047.1

The top's lead over the partitions moved the pixel hop's hold buffers to the
partition inputs in part (60), and the spread grew by 20 ps at SS. The
partition's own hold fell to +8.6 ps on ``smp_period``, a port path whose
driver at the top keeps flat hold at +12.3 ps. The SRAM figures rest on
typical-only views and are estimates.
