Release 3.0
===========

Commit cfc1334 was built in a fresh clone with an empty home folder, beside
the lock, by one ``make signoff`` (4,160 s), followed by ``make release``
(1,476 s). The runs are ``release30-clean-chan``,
``release30-clean-top``, ``release30-clean-column``,
``release30-clean-checks``, ``release30-clean-handoff``,
``release30-clean-handoff-column`` and ``release30-clean-release``::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    ECO hold: 3 ends padded                              (nile_idm)
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, record
    ECO hold: 0 ends padded                              (nile_idm_column)
    SIGNOFF PASS nile_idm_column: 30 passed; not applicable: frozen, antenna, rebuilt, record
    checks: PASS
    checks-column: PASS
    handoff_arcs: PASS 13404 arcs, table in build/handoff/liberty_comparison.rst
    handoff_arcs: PASS 13404 arcs, table in build/handoff_column/liberty_comparison.rst
    handoff_manifest: commit cfc133459750f3a8c5537974383e95a0d83e9964, tree clean

``make release`` then gave::

    SIGNOFF PASS nile_chan: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS nile_idm: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS nile_idm_column: 31 passed; not applicable: frozen, antenna, rebuilt
    release exit 0 after 5636 s

The 1.6:1 block's final DEFs equal those of the release 2.1 build in all 12
sections at both levels (run ``release30-clean-def-compare``), and the
derivative's final DEF equals that of the third development pass
(``release30a-signoff``). Every figure of the partition and the 1.6:1 top
equals release 2.1's, and every figure of the derivative equals its third
pass's.

Release bars
------------

.. list-table::
   :header-rows: 1

   * - bar
     - ``nile_chan``
     - ``nile_idm``
     - ``nile_idm_column``
   * - checks passed
     - 30 (not applicable: frozen, antenna, rebuilt, levels)
     - 31 (not applicable: frozen, antenna, rebuilt)
     - 31 (not applicable: frozen, antenna, rebuilt)
   * - mutants, all modules (bar 85%)
     - 90%, 27 of 30
     - 86.7%, 26 of 30
     - 86.7%, 26 of 30
   * - mutants, control logic (bar 70%)
     - 75%, 15 of 20
     - 85%, 17 of 20
     - 85%, 17 of 20
   * - faults
     - 1 of 1
     - 3 of 3
     - 3 of 3

The derivative's own checks (``make checks-column``, run
``release30-clean-checks``) all pass: flat setup at SS +18.9 ps, flat hold
at FF +12.3 ps, insertion 493.7 ps and spread 76.4 ps at SS, SLVT 6.93%,
the IR sum 1.678% and 1.603%, the three rules (longest clock stub 0.310 um),
72 chains (13,687 compares), the bank branch, 654 hold buffers, idle power
6.203 mW, 1,411 spares with a reach of 20.7 um, the ECO's hold within
0.04 ps of sign-off's over 40 ends, and 567 pins and 50 supply shapes equal
to its tables in the final DEF and the hand-off abstract, whose bad copies
fail. The hand-off set of the derivative holds 44 files, and its views
match flat timing within 0.9 ps on the data arcs and 0.5 ps on the clock
paths.

Not checked in this run: the derivative's hand-off views against the 1.6:1
block's (the two tops' port arcs differ by their clock trees), and the
pin tables written again from this build. They were written from the
development build at ba21cfd, whose layout this build repeats, and
``check-pins-column`` holds this build's final DEF and abstract equal to
them.
