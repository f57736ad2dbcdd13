Release 1.4 sign-off excerpts
=============================

These lines are taken from the log of the clean ``make signoff`` of commit
0af8949 (runs ``release14-chan-signoff-record``, ``release14-top-signoff-record``
and ``release14-eco-signoff-record``), without the notes. The full reports stay
in the build folder under ``build/signoff``.

``nile_chan``
-------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 20 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  size         2 of 2 items passed, 36 s
    PASS  structure    6 of 6 items passed, 37 s
    PASS  crossings    2 of 2 items passed, 72 s
    PASS  design       14 of 14 items passed, 78 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  electrical   13 of 13 items passed, 100 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  slack        36 of 36 items passed, 103 s
    PASS  corners      11 of 11 items passed, 106 s
    PASS  bench        15 of 15 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 118 s
    PASS  macros       23 of 23 items passed, 118 s
    PASS  lvs          7 of 7 items passed, 142 s
    PASS  routing      6 of 6 items passed, 152 s
    PASS  exceptions   3 of 3 items passed, 220 s
    PASS  constrained  19 of 19 items passed, 220 s
    PASS  clocks       10 of 10 items passed, 220 s
    PASS  sdc          20 of 20 items passed, 221 s
    PASS  rtl          7 of 7 items passed, 351 s
    PASS  drc          3 of 3 items passed, 370 s
    PASS  gatesim      24 of 24 items passed, 380 s
    PASS  power        3 of 3 items passed, 438 s
    PASS  ir           2 of 2 items passed, 481 s
    PASS  mutants      2 of 2 items passed, 494 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``nile_idm``
------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  size         2 of 2 items passed, 29 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 35 s
    PASS  placement    4 of 4 items passed, 36 s
    PASS  crossings    9 of 9 items passed, 55 s
    PASS  design       14 of 14 items passed, 56 s
    PASS  electrical   13 of 13 items passed, 68 s
    PASS  parasitics   3 of 3 items passed, 69 s
    PASS  slack        36 of 36 items passed, 71 s
    PASS  corners      11 of 11 items passed, 71 s
    PASS  equiv        6 of 6 items passed, 73 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  rtl          6 of 6 items passed, 123 s
    PASS  bench        16 of 16 items passed, 147 s
    PASS  clocks       16 of 16 items passed, 156 s
    PASS  constrained  19 of 19 items passed, 157 s
    PASS  exceptions   3 of 3 items passed, 157 s
    PASS  sdc          21 of 21 items passed, 162 s
    PASS  coverage     3 of 3 items passed, 179 s
    PASS  macros       11 of 11 items passed, 186 s
    PASS  gatesim      24 of 24 items passed, 222 s
    PASS  routing      6 of 6 items passed, 233 s
    PASS  power        4 of 4 items passed, 235 s
    PASS  lvs          7 of 7 items passed, 252 s
    PASS  ir           2 of 2 items passed, 368 s
    PASS  drc          3 of 3 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 656 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nile_idm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

``nile_idm_eco``
----------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 43 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  placement    4 of 4 items passed, 51 s
    PASS  equiv        6 of 6 items passed, 74 s
    PASS  crossings    9 of 9 items passed, 76 s
    PASS  parasitics   3 of 3 items passed, 79 s
    PASS  electrical   13 of 13 items passed, 80 s
    PASS  slack        36 of 36 items passed, 82 s
    PASS  corners      11 of 11 items passed, 84 s
    PASS  design       14 of 14 items passed, 89 s
    PASS  grid         7 of 7 items passed, 104 s
    PASS  rtl          6 of 6 items passed, 113 s
    PASS  frozen       16 of 16 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 174 s
    PASS  constrained  19 of 19 items passed, 176 s
    PASS  exceptions   3 of 3 items passed, 178 s
    PASS  bench        16 of 16 items passed, 192 s
    PASS  sdc          21 of 21 items passed, 219 s
    PASS  coverage     3 of 3 items passed, 220 s
    PASS  macros       11 of 11 items passed, 244 s
    PASS  power        4 of 4 items passed, 277 s
    PASS  routing      6 of 6 items passed, 285 s
    PASS  gatesim      24 of 24 items passed, 289 s
    PASS  lvs          7 of 7 items passed, 318 s
    PASS  ir           2 of 2 items passed, 399 s
    PASS  drc          3 of 3 items passed, 584 s
    PASS  mutants      2 of 2 items passed, 688 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 75 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS nile_idm_eco: 31 passed; not applicable: antenna, rebuilt, record
