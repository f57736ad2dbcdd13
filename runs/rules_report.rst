.. Written by scripts/rules_report.py from the rule results in build/checks/rules

Manufacturability rules
=======================

The rules are built from the installed kit, and each is checked on the final layout of
both levels (the reserved tracks on the top GDS with the partitions merged).

.. list-table::
   :header-rows: 1

   * - rule
     - requirement
     - level
     - result
     - figures
   * - Clock layers
     - no clock trunk wire below M5 but the via stack and stub at a pin
     - ``nile_chan``
     - PASS
     - 19 checked, 0 violations, longest stub 0.448 um
   * - Clock layers
     - no clock trunk wire below M5 but the via stack and stub at a pin
     - ``nile_idm``
     - PASS
     - 60 checked, 0 violations, longest stub 0.364 um
   * - Padding
     - one free site on each side of every cell with five or more signal pins
     - ``nile_chan``
     - PASS
     - 9751 checked, 0 violations
   * - Padding
     - one free site on each side of every cell with five or more signal pins
     - ``nile_idm``
     - PASS
     - 4501 checked, 0 violations
   * - Reserved tracks
     - no shape or pin near a reserved M7 centreline, 0.048 um or 0.088 um
     - ``nile_idm``
     - PASS
     - 34176 checked, 0 violations, chip wire test 0 new markers

Clock layers: a trunk is every clock net that feeds a further buffer,
inverter or clock gate, or a partition's clock pin. A stub below M5 may reach
0.5 um from a pin of its net, which covers the router's way from the
nearest free M5 track to the pin's access point.

Reserved tracks, ``nile_idm``: a 0.032 um M7 wire was drawn on each of the
1186 reserved tracks across the die in a copy of the GDS, and the M7 rules of
the kit's KLayout deck were run on the copy and on the unmodified GDS (93 s).
They gave 0 and 0 markers.
Note that the deck holds M7 spacing to 0.032 um alone and has no rule for the
0.072 um beside a wider shape, so that case rests on the 0.088 um keep-out check.

Layouts checked:

- ``build/nile_chan/final/nile_chan.def``
- ``build/nile_idm/final/nile_idm.def``
- ``build/nile_idm/final/nile_idm.gds``

The clock layers details of ``nile_chan`` are in ``build/checks/rules/clock_layers/nile_chan/report.rst``.
The clock layers details of ``nile_idm`` are in ``build/checks/rules/clock_layers/nile_idm/report.rst``.
The padding details of ``nile_chan`` are in ``build/checks/rules/padding/nile_chan/report.rst``.
The padding details of ``nile_idm`` are in ``build/checks/rules/padding/nile_idm/report.rst``.
The reserved tracks details of ``nile_idm`` are in ``build/checks/rules/reserved_tracks/nile_idm/report.rst``.

Overall: PASS

