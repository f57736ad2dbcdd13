Release 1.0
===========

Release 1.0 is the build of commit 108bda4 made by one ``make signoff`` in a
fresh clone (record Closure, section The clean run). On that same build
``make release`` ran ``signoff run --release`` on each level, which bars every
open item. Both levels passed, the partition first::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs also passed the record check against the figures that the
clean run recorded (``record 18 of 18`` at the top), the levels check on the
partition's own release run and the goals on line cycles, line latency and
die area. The runs took 18 minutes for both levels.

What was signed off
-------------------

- ``nile_chan`` and ``nile_idm`` at 1.1 GHz on ASAP7, setup at SS with OCV and
  hold at SS, TT and FF, in ``func`` and ``shift`` mode, with DRC, LVS (traced
  to the cells' pins), IR, power, equivalence, RTL and gate-level simulation,
  crossings, bench, coverage and mutants (runs
  ``release1-chan-signoff-record`` and ``release1-top-signoff-record``, and the
  release runs ``release1-chan-release`` and ``release1-top-release``).
- The project's own checks on the same layouts (run ``checks-3``): flat
  timing across the hierarchy, clock insertion and spread, SLVT share, IR sum,
  the three manufacturability rules and scan shift.
- The hand-off set of run ``handoff-1``.

Hand-off files
--------------

Run ``handoff-1`` wrote 33 files to ``build/handoff``, each listed in its
``manifest.tsv`` with its hash, source, run and commit (108bda4, with
``runs/signoff.csv`` and the top's picture renewed by the run itself).

.. list-table::
   :header-rows: 1

   * - folder
     - files
   * - ``nile_chan/``
     - ``nile_chan.gds``, ``nile_chan.lef``, ``nile_chan_ss.lib``,
       ``nile_chan_tt.lib``, ``nile_chan_ff.lib``, ``nile_chan.v``,
       ``nile_chan_ss.spef``, ``nile_chan_ff.spef``,
       ``nile_chan.func.ss.sdc``, ``nile_chan.func.ff.sdc``,
       ``nile_chan.shift.ss.sdc``, ``nile_chan.shift.ff.sdc``
   * - ``nile_idm/``
     - ``nile_idm.gds`` (partitions merged), ``nile_idm.lef``,
       ``nile_idm_ss.lib``, ``nile_idm_tt.lib``, ``nile_idm_ff.lib``,
       ``nile_idm.v``, ``nile_idm_ss.spef``, ``nile_idm_ff.spef``,
       ``nile_idm.func.ss.sdc``, ``nile_idm.func.ff.sdc``,
       ``nile_idm.shift.ss.sdc``, ``nile_idm.shift.ff.sdc``
   * - ``rules/``
     - ``flow/4_rules.tcl``, ``flow/common/rules.tcl``, both levels'
       ``settings.tcl``, ``scripts/rule_clock_layers.py``,
       ``scripts/rule_padding.py``, ``scripts/rule_reserved_tracks.py`` and
       ``rules_report.rst`` (the rule results of run ``checks-3``)
   * - top
     - ``sdc_comparison.rst``, ``manifest.tsv``

Open items
----------

- Paths that start or end at an SRAM, the power and the IR drop rest on the
  SRAMs' typical-only views and are estimates (integration notes, section
  Estimates from the SRAM views).
- The mutants that survive the sign-off bench, 8 in the partition's run and 6
  in the top's, are argued one by one in the verification notes. The gate
  probes that catch the clock-gate survivors run only in ``make bench-gates``,
  because the sign-off bench may not reach inside the design.
- The top's timing views are written in ``func`` mode, and nothing compares
  them with flat timing. No typical-corner SDC or SPEF is handed off.
- Thinnest margins: flat hold at FF +6.7 ps (``scan_in[65]``), partition
  hold +8.9 ps, partition setup +17.1 ps.
- The design holds 103,800 placed standard cells against the 124,000
  estimated, and the top 15,416 against 16,000. No logic was added to reach
  the estimate.
