Release 2.1 with the pins of release 2.0
========================================

Commit b4c4489 was built in a fresh clone with an empty home folder by one
``make signoff`` (3,726 s), followed by ``make release`` (runs
``release21b-clean-chan``, ``release21b-clean-top``,
``release21b-clean-checks``, ``release21b-clean-handoff`` and
``release21b-clean-release``)::

    SIGNOFF PASS nile_chan: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    13_eco.before hold func FF: worst 9.9 ps at u_readout.data_tag[6]$_DFF_P_/D
    ECO hold: 3 ends padded
    13_eco hold func FF: worst 12.7 ps at u_readout.data_tag[2]$_DFF_P_/D
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, record
    pin_table: PASS build/nile_idm/final/nile_idm.def, 567 signal pins equal to flow/nile_idm/pins.tsv, 100 supply shapes of VDD VSS equal to flow/nile_idm/supply_pins.tsv
    hold-agreement: func worst hold 12.68 ps in the layout timer, 12.72 ps in sign-off, largest difference 0.06 ps over 44 ends
    hold_buffers: PASS, table in build/checks/hold_buffers/report.txt
    checks: PASS

The partition's run found no lock beside the clone, since the folder that
holds it was put there only while the top was being built, so it counted 27
checks with the lock not applicable. The top's run and both release runs read
the lock and passed it. The top's mutant check passes with the bench patch
``prdata_outside_reads`` as an extra bench: 26 of 30 caught, mutant 5 by the
patched ``tables`` run, and 25 of 30 by the locked bench alone.

``make release`` then gave (run ``release21b-clean-release``)::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  mutants      1 of 2 items passed, 710 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    SIGNOFF FAIL nile_idm (not signed off): 30 passed; failed: mutants; not applicable: frozen, antenna, rebuilt

The release bar counts only the locked bench, so the top fails on its mutant
bar alone, as the plan expected, and release 2.1 stays a candidate until the
lock takes ``tests/bench/prdata_outside_reads.patch``.

The hand-off set of the same run (``release21b-clean-handoff``) holds
43 files and its manifest names release 2.1 and ``clk_smp`` at 833 ps. Its
13,404 view arcs at SS, TT and FF in both modes, taken from the ECO's final
database, are optimistic against flat timing by 0.7 ps at most on data arcs
(``apb_paddr[8]`` hold at SS) and 0.5 ps on clock path arcs. The
``min_pulse_width`` arcs are not compared.

The patched bench ran on the final netlists of both levels together from
random start 1 (``make bench-patches-gates``, run ``release21b-clean-gates``):
it passed in 1,596 s with 36,047 ``apb_pclk`` cycles checked, 2,359 read
completions and no failure.

First 2.1 build against this build
----------------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - first 2.1 build (``release21-clean-*``, 4c7df28)
     - release 2.1 candidate (``release21b-clean-*``, b4c4489)
   * - top pins against release 2.0's, signal / supply
     - 218 of 567 moved, up to 3.6 um / not compared
     - 0 of 567 / 0 of 100 moved
   * - sign-off verdict, partition / top
     - PASS / OPEN (mutants 25 of 30)
     - PASS / PASS (mutants 26 of 30 with the extra bench)
   * - setup at SS, partition / top
     - +25.5 / +57.8 ps
     - +25.5 / +35.2 ps
   * - hold at FF, partition / top, both modes
     - +8.6 / +10.8 ps
     - +8.6 / +12.7 ps
   * - the ECO's worst hold against sign-off's
     - 3.55 ps apart (above 12 against +10.8 ps)
     - 0.06 ps apart over 44 ends
   * - flat setup at SS / flat hold at FF
     - +18.9 / +12.3 ps
     - +12.3 / +12.3 ps
   * - insertion / spread over every ``clk_smp`` sink, SS
     - 434.4 / 72.9 ps
     - 435.1 / 76.9 ps
   * - mean lead of the top's registers over the partitions', SS / FF
     - 20.5 / 8.7 ps
     - 25.8 / 10.3 ps
   * - hold buffers at the top
     - 525
     - 576
   * - clock layer rule, longest stub, partition / top
     - 0.454 / 0.324 um
     - 0.454 / 0.347 um
   * - SLVT share
     - 6.95%
     - 6.97%
   * - power, partition / top
     - 18.111 / 131.60 mW
     - 18.111 / 131.59 mW
   * - own cells' power, partition / top
     - 1.316 / 4.569 mW
     - 1.316 / 4.562 mW
   * - idle power of the top's own cells and banks
     - 6.273 mW
     - 6.254 mW
   * - IR sum, VDD / VSS
     - 1.704 / 1.710%
     - 1.704 / 1.710%
   * - placed cells at the top
     - 16,889
     - 16,680
   * - DRC, top stock markers
     - 0 (44,171)
     - 0 (43,234)

The top's setup at SS fell by 22.6 ps and flat setup by 6.6 ps, both on
``out_ready`` to ``u_readout.outstanding``: the 2.0 pin of ``out_ready`` lies
farther from the registers that it feeds than the first 2.1 build's. The
partition is the same layout in both builds.

What failed or went unchecked
-----------------------------

- ``make release`` fails on the top's mutant bar, as planned, until the lock
  takes the read-data case.
- The partitions' match behind a late top tree did not act in this build, so
  it rests on the trial ``release21b-pins-c``.
- The ``min_pulse_width`` arcs of the top's views are not compared.
- The patched bench ran on the final netlists from one random start only.
