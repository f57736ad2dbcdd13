Release 2.1
===========

Commit 2e6558d was built in a fresh clone with an empty home folder, beside
the lock, by one ``make signoff`` (3,569 s), followed by ``make release``
(1,370 s). The runs are ``release21c-clean-chan``, ``release21c-clean-top``,
``release21c-clean-checks``, ``release21c-clean-handoff`` and
``release21c-clean-release``. The bench is the lock's, with the read data
case in its ``tables`` run::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    13_eco.before hold func FF: worst 9.9 ps at u_readout.data_tag[6]$_DFF_P_/D
    ECO hold: 3 ends padded
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, record
    pin_table: PASS build/nile_idm/final/nile_idm.def, 567 signal pins equal to flow/nile_idm/pins.tsv, 100 supply shapes of VDD VSS equal to flow/nile_idm/supply_pins.tsv
    hold-agreement: func worst hold 12.68 ps in the layout timer, 12.72 ps in sign-off, largest difference 0.06 ps over 44 ends
    checks: PASS
    handoff_arcs: PASS 13404 arcs, table in build/handoff/liberty_comparison.rst
    handoff_manifest: commit 2e6558d0621d10e83f5f02e02ed127d10ac65ac8, tree clean

``make release`` then gave::

    SIGNOFF PASS nile_chan: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS nile_idm: 31 passed; not applicable: frozen, antenna, rebuilt
    release exit 0 after 4939 s

Release bars
------------

The release bars count the locked bench alone.

.. list-table::
   :header-rows: 1

   * - bar
     - ``nile_chan``
     - ``nile_idm``
   * - checks passed
     - 30 (not applicable: frozen, antenna, rebuilt, levels)
     - 31 (not applicable: frozen, antenna, rebuilt)
   * - mutants, all modules (bar 85%)
     - 90%, 27 of 30 (1 proved equivalent); survivors 1, 2, 14
     - 86.7%, 26 of 30 (1 set aside); survivors 3, 8, 16, 29
   * - mutants, control logic (bar 70%)
     - 75%, 15 of 20 (2 proved equivalent, 2 set aside)
     - 85%, 17 of 20 (1 set aside); survivors 90, 94, 106
   * - faults
     - 1 of 1: ``butterfly_2_carry`` fails ``unmap``
     - 3 of 3: ``read_remote_on_writes`` fails ``tables``, and both trigger
       count faults fail
   * - lock
     - 3 of 3
     - 3 of 3

In the sign-off run the top's control logic reads 18 of 20, since the channel
mask run, an extra bench there, catches survivor 94 (``is_mask`` stuck at 0
in the register error logic). The top meets its bar of 26 of 30 exactly.

Against the candidate build
---------------------------

Both levels' final DEFs equal those of the candidate build of b4c4489
(``release21b-clean-*``) in all 12 sections (``make def-compare
DEF_BASE=...``), and the hand-off GDS files hold the same shapes by a
layout comparison in KLayout. The manifests differ only in the GDS and SPEF
hashes, whose headers carry the date of writing, in ``flow/common/rules.tcl``,
whose strip loop became the shared procedure, and in the rules report, which
gives the deck's run time. Every figure of the own checks (flat timing, clock,
SLVT, IR, hold buffers, idle power, rules, scan, spares, pins and the hold
agreement) equals the candidate build's, and so does every sign-off slack and
power figure.

.. list-table::
   :header-rows: 1

   * - figure
     - candidate (``release21b-clean-*``)
     - release (``release21c-clean-*``)
   * - sign-off, partition / top
     - PASS (27, no lock beside the clone) / PASS (30)
     - PASS (29) / PASS (30)
   * - release bars, partition / top
     - PASS (29) / FAIL on mutants (25 of 30)
     - PASS (30) / PASS (31)
   * - top mutants by the locked bench, all / control
     - 25 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - setup at SS, hold at FF, top
     - +35.2 / +12.7 ps
     - +35.2 / +12.7 ps
   * - power, own cells' power, top
     - 131.59 / 4.562 mW
     - 131.59 / 4.562 mW

What failed or went unchecked
-----------------------------

- Nothing failed. The top's mutant bar is met with no margin.
- Survivor 29 stays unreachable at the ports (verification guide, section
  Mutants that survive), and sign-off's proof of it did not finish.
- ``min_pulse_width`` arcs of the hand-off views are not compared, and the
  frame end was not measured in 2.1.
