Release 1.3 sign-off excerpts
==============================

These lines are taken from the log of the clean ``make signoff`` of commit
22f9ade (runs ``release13-chan-signoff-record`` and
``release13-top-signoff-record``), without the notes. The full reports stay in
the build folder under ``build/signoff``.

``nile_chan``
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 16 s
    PASS  grid         7 of 7 items passed, 22 s
    PASS  size         2 of 2 items passed, 32 s
    PASS  structure    6 of 6 items passed, 33 s
    PASS  crossings    2 of 2 items passed, 64 s
    PASS  design       14 of 14 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   13 of 13 items passed, 76 s
    PASS  slack        36 of 36 items passed, 79 s
    PASS  corners      11 of 11 items passed, 80 s
    PASS  macros       23 of 23 items passed, 84 s
    PASS  bench        15 of 15 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  lvs          7 of 7 items passed, 101 s
    PASS  routing      6 of 6 items passed, 106 s
    PASS  exceptions   3 of 3 items passed, 187 s
    PASS  clocks       10 of 10 items passed, 187 s
    PASS  constrained  19 of 19 items passed, 187 s
    PASS  sdc          20 of 20 items passed, 187 s
    PASS  rtl          7 of 7 items passed, 368 s
    PASS  gatesim      24 of 24 items passed, 374 s
    PASS  drc          3 of 3 items passed, 406 s
    PASS  power        3 of 3 items passed, 422 s
    PASS  ir           2 of 2 items passed, 455 s
    PASS  mutants      2 of 2 items passed, 470 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_line_cycles=256 bench_cycles=1.3093e+05 bench_line_latency_cycles=283 synth_cells=19812 die_area_um2=8494.7 core_area_um2=8009.9 cell_area_um2=3302.2 wire_length_um=1.0428e+05 power_mw=16.878 period_ns=0.909 setup_slack_ns=0.02309 hold_slack_ns=0.011528 timed_endpoints=12232 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``nile_idm``
------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 24 s
    PASS  structure    7 of 7 items passed, 24 s
    PASS  placement    4 of 4 items passed, 32 s
    PASS  crossings    9 of 9 items passed, 41 s
    PASS  design       14 of 14 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 51 s
    PASS  rtl          6 of 6 items passed, 51 s
    PASS  parasitics   3 of 3 items passed, 53 s
    PASS  electrical   13 of 13 items passed, 54 s
    PASS  slack        36 of 36 items passed, 54 s
    PASS  corners      11 of 11 items passed, 56 s
    PASS  grid         7 of 7 items passed, 77 s
    PASS  clocks       16 of 16 items passed, 127 s
    PASS  constrained  19 of 19 items passed, 128 s
    PASS  exceptions   3 of 3 items passed, 132 s
    PASS  sdc          21 of 21 items passed, 133 s
    PASS  coverage     3 of 3 items passed, 137 s
    PASS  bench        16 of 16 items passed, 152 s
    PASS  macros       11 of 11 items passed, 160 s
    PASS  routing      6 of 6 items passed, 176 s
    PASS  power        4 of 4 items passed, 192 s
    PASS  lvs          7 of 7 items passed, 201 s
    PASS  gatesim      24 of 24 items passed, 226 s
    PASS  ir           2 of 2 items passed, 295 s
    PASS  drc          3 of 3 items passed, 403 s
    PASS  mutants      2 of 2 items passed, 497 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_line_cycles=256 bench_cycles=1.3093e+05 bench_line_latency_cycles=283 synth_cells=7340 die_area_um2=57645 core_area_um2=56340 cell_area_um2=2132.5 wire_length_um=2.0697e+05 power_mw=121.95 period_ns=0.909 setup_slack_ns=0.070999 hold_slack_ns=0.0129 timed_endpoints=11866 exceptions=10 excepted_endpoints=540 max_delays_ns=15.909
    SIGNOFF PASS nile_idm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
