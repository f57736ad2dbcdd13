Release 3.0: own checks from fresh results
==========================================

The rule check (``make check-rules``, which ``make checks``, ``make
checks-column`` and ``make signoff`` run) ran its five rule scripts with
make's ignore prefix, and ``scripts/rules_report.py`` judged every
``result.json`` in a results folder that the target never emptied. A rule
script that stopped, or a result left from an earlier run, could so give a
passing report of a layout that no script had read. The release 3.0 runs were
made from fresh clones, so their rule figures stand.

Case
----

The tree of a21d3ae was exported without a ``build/`` folder, a results
folder was seeded with five ``result.json`` files, each ``"verdict":
"PASS"`` with 100 items checked, and ``make check-rules
CHECKS_DIR=old_results`` was run (run ``release30b-stale-before``)::

    FileNotFoundError: [Errno 2] No such file or directory: 'build/nile_chan/final/nile_chan.def'
    make: [scripts/checks.mk:111: check-rules] Error 1 (ignored)
    ...
    RuntimeError: Unable to open file: .../build/nile_idm/final/nile_idm.gds (errno=2) in Layout.read
    make: [scripts/checks.mk:115: check-rules] Error 1 (ignored)
    rules_report: reading old_results/rules/clock_layers/nile_chan/result.json
    ...
    rules_report: PASS, report in old_results/rules/report.rst
    make exit 0

The report listed the seeded "100 checked, 0 violations" rows as PASS.

Fix
---

``check-rules`` now empties its results folder, runs every rule even where
one fails, writes the report from this run's results and fails when any rule
script or the report fails. The other own checks that write into a results
folder (SLVT share, IR sum, scan shift, hold buffers, idle power, the pin
tables, the bank branch bad copies and the derivative's checks folder) now
empty it first as well. ``check-flat``, ``check-clock``, ``check-spares`` and
the hold agreement already did. The make shell runs with ``-e`` and
``pipefail``, and no other recipe line carries the ignore prefix.

The same case on the tree of 9fbce6c (run ``release30b-stale-after``)::

    check-rules: clock_layers/nile_chan
    FileNotFoundError: [Errno 2] No such file or directory: 'build/nile_chan/final/nile_chan.def'
    check-rules: clock_layers/nile_chan FAIL
    ...
    check-rules: reserved_tracks/nile_idm FAIL
    rules_report: FAIL clock_layers/nile_chan: no result ([Errno 2] No such file or directory: 'old_results/rules/clock_layers/nile_chan/result.json')
    ...
    rules_report: FAIL, report in old_results/rules/report.rst
    check-rules: FAIL, results in old_results/rules
    make: *** [scripts/checks.mk:126: check-rules] Error 1
    make exit 2

With the derivative's variables (``CHECK_TOP_DEF`` and ``CHECK_TOP_GDS`` of
``nile_idm_column``) and seeded results in ``old_results/column``, the target
failed in the same way, with five "no result" rows and make exit 2.

.. list-table::
   :header-rows: 1

   * - tree without a layout, five passing results left
     - before (a21d3ae)
     - after (9fbce6c)
   * - rule scripts
     - 5 stopped, errors ignored
     - 5 stopped, each reported FAIL
   * - report
     - PASS, five seeded rows
     - FAIL, five "no result" rows
   * - make exit
     - 0
     - 2

Layouts and figures
-------------------

A fresh clone of a21d3ae, the release 3.0 documents, was built with one
``make signoff`` (6,097 s, run ``release30b-base``) to give layouts to compare
with. It signed off all three configurations, every own check passed and its
figures equal those of ``release30-clean-*``. The mended ``check-rules``,
``check-vt`` and ``check-ir`` then passed on that build, with a rules report
equal to the old target's but for its folder names and the DRC time.

A fresh clone of 61eebb5, which holds the mend and a changed comment in the
handshake RTL, was built with an empty home folder, beside the lock, by one
``make signoff`` (5,836 s). The runs are ``release30b-clean-chan``,
``release30b-clean-top``, ``release30b-clean-column``,
``release30b-clean-checks``, ``release30b-clean-handoff`` and
``release30b-clean-handoff-column``::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    ECO hold: 3 ends padded                              (nile_idm)
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, record
    ECO hold: 0 ends padded                              (nile_idm_column)
    SIGNOFF PASS nile_idm_column: 30 passed; not applicable: frozen, antenna, rebuilt, record
    rules_report: PASS, report in build/checks/rules/report.rst
    check-rules: PASS
    checks: PASS
    checks-column: check-rules PASS
    checks-column: PASS
    handoff_arcs: PASS 13404 arcs, table in build/handoff/liberty_comparison.rst
    handoff_manifest: commit 61eebb56b347988818cd26a9af21a3c7cb2d79e2, tree clean
    handoff_arcs: PASS 13404 arcs, table in build/handoff_column/liberty_comparison.rst
    handoff_manifest: commit 61eebb56b347988818cd26a9af21a3c7cb2d79e2, tree clean

Both synthesized netlists are byte for byte those of a21d3ae. The final DEFs
of ``nile_chan``, ``nile_idm`` and ``nile_idm_column`` equal the base build's
in all 12 sections (run ``release30b-clean-def-compare``). The GDS files
differ only in their header dates. The sign-off record (``runs/signoff.csv``)
came out unchanged, and every report of both checks folders equals the base
build's but for run times. The rules reports that the hand-off sets carry
read::

    nile_idm (1.6:1)
      Clock layers     nile_chan   PASS   23 checked, 0 violations, longest stub 0.454 um
      Clock layers     nile_idm    PASS   64 checked, 0 violations, longest stub 0.347 um
      Padding          nile_chan   PASS   9464 checked, 0 violations
      Padding          nile_idm    PASS   5052 checked, 0 violations
      Reserved tracks  nile_idm    PASS   34618 checked, 0 violations, chip wire test 0 new markers
      Overall: PASS
    nile_idm_column (its top's rows under the module's name, nile_idm)
      Clock layers     nile_chan   PASS   23 checked, 0 violations, longest stub 0.454 um
      Clock layers     nile_idm    PASS   80 checked, 0 violations, longest stub 0.310 um
      Padding          nile_chan   PASS   9464 checked, 0 violations
      Padding          nile_idm    PASS   5042 checked, 0 violations
      Reserved tracks  nile_idm    PASS   36587 checked, 0 violations, chip wire test 0 new markers
      Overall: PASS

Not run at 61eebb5: ``make release``. The release bars of release 3.0 are
those of cfc1334 (run ``release30-clean-release``), whose layouts this build
repeats. The pin tables of the derivative were not written again.
