Release 1.0 sign-off excerpts
=============================

Lines from the whole ``signoff run --record`` of each level in the clean run of
commit 108bda4 (runs ``release1-chan-signoff-record`` and
``release1-top-signoff-record``). Notes are left out but for those that say what a
check estimated or left out at the top. The log folder in the first line is
given from the repository's root, where the run printed the build machine's
own path.

nile_chan
---------

::

    signoff 1.6d: nile_chan (block, asap7); logs in build/signoff/nile_chan
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 23 s
    PASS  grid         7 of 7 items passed, 34 s
    PASS  size         2 of 2 items passed, 40 s
    PASS  structure    6 of 6 items passed, 41 s
    PASS  crossings    2 of 2 items passed, 75 s
    PASS  design       14 of 14 items passed, 86 s
    PASS  parasitics   3 of 3 items passed, 94 s
    PASS  electrical   13 of 13 items passed, 95 s
    PASS  slack        36 of 36 items passed, 95 s
    PASS  corners      11 of 11 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 97 s
    PASS  bench        15 of 15 items passed, 113 s
    PASS  macros       23 of 23 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 117 s
    PASS  lvs          7 of 7 items passed, 138 s
    PASS  routing      6 of 6 items passed, 139 s
    PASS  exceptions   3 of 3 items passed, 261 s
    PASS  constrained  19 of 19 items passed, 262 s
    PASS  clocks       10 of 10 items passed, 262 s
    PASS  sdc          20 of 20 items passed, 262 s
    PASS  rtl          7 of 7 items passed, 353 s
    PASS  drc          3 of 3 items passed, 472 s
    PASS  gatesim      24 of 24 items passed, 492 s
    PASS  power        3 of 3 items passed, 501 s
    PASS  ir           2 of 2 items passed, 544 s
    PASS  mutants      2 of 2 items passed, 591 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_line_cycles=256 bench_cycles=1.3093e+05 bench_line_latency_cycles=283 synth_cells=19812 die_area_um2=8494.7 core_area_um2=8009.9 cell_area_um2=3251.1 wire_length_um=1.0392e+05 power_mw=16.877 period_ns=0.909 setup_slack_ns=0.017139 hold_slack_ns=0.008865 timed_endpoints=12232 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

nile_idm
--------

::

    signoff 1.6d: nile_idm (block, asap7); logs in build/signoff/nile_idm
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 29 s
    PASS  structure    7 of 7 items passed, 30 s
    PASS  placement    4 of 4 items passed, 40 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  crossings    9 of 9 items passed, 52 s
    PASS  design       14 of 14 items passed, 55 s
    PASS  rtl          6 of 6 items passed, 59 s
    PASS  parasitics   3 of 3 items passed, 64 s
    PASS  electrical   13 of 13 items passed, 65 s
    PASS  corners      11 of 11 items passed, 66 s
    PASS  slack        36 of 36 items passed, 66 s
    PASS  grid         7 of 7 items passed, 88 s
    PASS  clocks       16 of 16 items passed, 133 s
    PASS  bench        16 of 16 items passed, 134 s
    PASS  constrained  19 of 19 items passed, 145 s
    PASS  exceptions   3 of 3 items passed, 153 s
    PASS  sdc          21 of 21 items passed, 165 s
    PASS  macros       11 of 11 items passed, 170 s
    PASS  coverage     3 of 3 items passed, 186 s
    PASS  routing      6 of 6 items passed, 208 s
    PASS  power        4 of 4 items passed, 217 s
    PASS  lvs          7 of 7 items passed, 255 s
    PASS  gatesim      24 of 24 items passed, 270 s
    PASS  ir           2 of 2 items passed, 365 s
    PASS  drc          3 of 3 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 614 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    figures: bench_line_cycles=256 bench_cycles=1.3093e+05 bench_line_latency_cycles=283 synth_cells=7328 die_area_um2=57645 core_area_um2=56340 cell_area_um2=2039.6 wire_length_um=2.0158e+05 power_mw=122.34 period_ns=0.909 setup_slack_ns=0.04436 hold_slack_ns=0.013783 timed_endpoints=11796 exceptions=10 excepted_endpoints=524 max_delays_ns=15.909
    SIGNOFF PASS nile_idm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
