Release 1.4: every refused trigger counted, in metal alone
==========================================================

Release 1.4 makes ``TRIG_IGNORED`` count every trigger after the hold-off that
is not accepted, as a metal-only change on the routed release 1.3 top. The
figures below come from one ``make signoff`` in a fresh clone of commit
0af8949 with an empty home folder (runs ``release14-*``). That run rebuilt both
1.3 levels from the sources, the patched copy and its synthesis, the four ECO
stages, ``signoff run --record`` on ``nile_chan``, ``nile_idm`` and
``nile_idm_eco``, the own checks on the 1.4 top, both equivalence proofs, the
channel mask run on the patched copy and the 1.4 hand-off set.

Mapping
-------

Synthesis folded the counter's enable into the D logic of the 16
``u_frame.trigger_ignored`` flops. ``14_eco_connect`` first traces the cells
that the change relies on back to the registers they stand for
(``u_ingress.trigger``, ``u_frame.holdoff``, ``u_frame.state``, the enable bit
of ``u_frame.u_settings_sync`` and the sample reset pipeline) and stops if one
does not match. It then moves these pins::

    eco: _09556_/C from net901 to _01865_
    eco: spare_g43_inv_0/A from spare_g43_lo_0 to net901
    eco: spare_g43_inv_0/Y from - to eco_enable
    eco: spare_g43_oa21_0/A1 from spare_g43_lo_2 to _04255_
    eco: spare_g43_oa21_0/A2 from spare_g43_lo_2 to _04255_
    eco: spare_g43_oa21_0/B from spare_g43_lo_2 to eco_enable
    eco: spare_g43_oa21_0/Y from - to eco_idle_enabled
    eco: _09647_/B from _04255_ to eco_idle_enabled
    eco: spare_g43_nand2_0/A from spare_g43_lo_1 to _01846_
    eco: spare_g43_nand2_0/B from spare_g43_lo_1 to eco_enable
    eco: spare_g43_nand2_0/Y from - to eco_busy_or_disabled
    eco: _09558_/B from _04166_ to eco_busy_or_disabled
    eco: 11 nets change their pins

Routing attempts
----------------

The edited nets are routed on M2 to M4 in a session read from the DEF, in
which every other net within 20 um of the change is held as special wiring
and the rest lose their wires. The first mapping took the group's ``ao21``
for the accept logic, on ``_09558_`` pin A (runs ``release14-route-ao21``):

#. With every edited net pruned to the wiring that still reaches its kept
   pins, the router stopped with ``DRT-0073 No access point for
   spare_g43_oa21_0/B``: the tie net ``spare_g43_lo_2`` keeps an M2 wire
   that runs over the ``oa21`` spare's three pins. Nets whose wiring lies on
   M1 to M4 alone are since routed again whole, and only ``net901``, which
   runs on M5 to M7, is pruned and joined.
#. The router then left 3 violations on the edited nets, all between the
   ``ao21``'s A2 and B pins (``Lef58EolKeepOut`` and
   ``Lef58SpacingEndOfLine`` between ``net7618`` and ``net901``). The pins lie
   54 nm apart, and three M2 wires of other nets (``_04923_``, ``net2948``,
   ``net4734``) cross the group on the tracks at y = 95.733, 95.697 and 95.625
   um, so both pins can only be reached on the track at 95.769 um, where two
   different nets break the end-of-line rule. Leaving the joining wire out of
   the held wiring, and swapping the nets on the ``ao21``'s pins, left the same
   3 violations.
#. The final mapping puts the enable into the accept logic with the group's
   ``nand2`` on the OR3's other input (``_09558_`` B), so ``net7618`` keeps
   its pins and wiring. The router left no violation on the edited nets
   (run ``release14-route-nand2``). ``16_eco_final``'s check of the whole
   layout found 2 ``Overlap`` markers of ``net901``, where the router's wire
   ran along the kept M3 wire it joins. The splice now leaves out router
   segments that lie on the joining wire, and the check found none.

Markers between two held nets, which the routing session reports where a net
leaves the window or meets another at the held wiring's ends, are not counted.
The final check of the whole layout, with regular wiring, found none.

Release 1.3 against release 1.4
-------------------------------

The 1.3 figures are those of ``release13-top-signoff-record`` and the 1.4
figures those of ``release14-eco-signoff-record`` and ``release14-checks``.

=========================================  ==================  ==================
figure                                     1.3 top             1.4 top
=========================================  ==================  ==================
setup, SS (func)                           +71.0 ps            +71.0 ps
hold, FF (func and shift)                  +12.9 ps            +12.9 ps
hold, SS                                   +37.8 ps            +37.8 ps
flat setup SS / flat hold FF               +24.3 / +5.1 ps     +24.3 / +5.2 ps
cells added, removed, moved, resized       -                   0, 0, 0, 0
nets rerouted                              -                   11
layers whose shapes differ                 -                   M1 M2 V1 V2 M3 V3 M4
wire length                                206,966.6 um        206,997.4 um
DRC violations (markers in stock rules)    0 (42,435)          0 (42,437)
IR drop, VDD / VSS, top                    1.273 / 1.249%      1.273 / 1.249%
power, TT, workload                        121.948 mW          121.948 mW
cell area                                  2,132.50 um2        2,132.50 um2
hold buffers                               675                 675
idle power, top cells and banks            5.908 mW            5.908 mW
untaken spares, worst reach                1,462, 20.5 um      1,459, 23.9 um
=========================================  ==================  ==================

The paths through the moved pins, in the layout tool's own extraction of the
1.4 top (``16_eco_final.change.rpt``), keep at least 127.0 ps of setup slack
at SS and 98.9 ps of hold slack at FF. The run ``release14-timing-before``
gave 143.1 ps and 88.2 ps through the same pins of the 1.3 top, on sign-off's
parasitics. The new wires lengthen the top's wiring by 30.8 um.

The layer comparison of the two GDS files (``make check-layers``) gave, in
shapes added and removed::

    M1 (19/0) differs: 19 shapes added, 16 removed
    M2 (20/0) differs: 89 shapes added, 90 removed
    V1 (21/0) differs: 19 shapes added, 16 removed
    V2 (25/0) differs: 32 shapes added, 34 removed
    M3 (30/0) differs: 116 shapes added, 66 removed
    V3 (35/0) differs: 35 shapes added, 2 removed
    M4 (40/0) differs: 55 shapes added, 3 removed
    PASS, layers that differ: M1 M2 V1 V2 M3 V3 M4, 45 compared in 260 s

The M1 shapes are the bottom enclosures of the new and removed V1 vias, with
no area of their own outside the pins.

Frozen, equivalence and faults
------------------------------

Sign-off's ``frozen`` check passed 16 of 16 items against the routed 1.3 DEF
(base layers, ports, pins, pin order, outline, clock tree, and the shapes of
V4 to M9), with no entry under ``except``. Its figures are those of the table
above, and every goal of the change passed::

    PASS  frozen       16 of 16 items passed, 122 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       2 of 2 items passed, 75 s
    SIGNOFF PASS nile_idm_eco: 31 passed; not applicable: antenna, rebuilt, record

The equivalence checker proved the 1.4 netlist equal to the patched RTL, and
found the same netlist different from the 1.3 RTL (``make equiv-eco`` and
``make equiv-eco-old``, run ``release14-equiv``). Its log lines are kept with
the tools' other log excerpts.

The equivalence checker reports the first difference at an output, ``apb_prdata[1]``, the read
of the counter, after 11,094 cycles. It pairs registers only to point at
suspects, and pairing the kit's QN-only flops with the reference's Q gave a
list of 3,330 points, so it does not name the register. Sign-off's ``rtl``
check, run on the same layout against the 1.3 RTL (``signoff run
signoff/nile_idm_eco.toml -D design=nile_idm --only rtl``, run
``release14-rtl-13``), compares register by register and found the 16
``u_frame.trigger_ignored`` registers and nothing else::

    FAIL  rtl          5 of 6 items passed, 73 s
            fail registers: 16 of 1941 registers' next states differ from the RTL:
            u_frame.trigger_ignored[0], u_frame.trigger_ignored[10], ... and 11 more

Ports, outputs, clocks, resets and macro inputs passed. ``make equiv-eco-old``
was seen to fail with the 1.3 top's own netlist in the place of the changed
one.

Both faults of the configuration failed the bench: the 1.3 form of the line
fails ``tables``, ``apb_reset`` and ``trigger_count``, and the line without
its hold-off term fails ``trigger_count``.

Bench
-----

The patched bench passed all twelve runs on the patched RTL, the synthesized
netlist and the 1.4 netlist (``bench`` 16 of 16 items, ``gatesim`` 24 of 24),
and the channel mask run on the patched copy. Three runs expect other counts
than in release 1.3 and fail on the 1.3 RTL: ``tables`` (``TRIG_IGNORED`` 23
after the enable clear sweep, 0 in 1.3), ``apb_reset`` (2 after an APB reset
in mid-frame, 0 in 1.3) and the new ``trigger_count``, which takes the place
of ``trigger_phase``. ``smp_reset`` moves its hold-off trigger from cycle 7 to
cycle 6, so that no two trigger pulses are adjacent. Coverage and mutants on
the patched RTL gave the 1.3 figures: lines 99.4% and branches 99.2% by the
design's own bench, mutants 86.7% and 90.0% of control mutants, with the
survivors 3, 4, 8, 15 and 105 of release 1.0.

Spares taken
------------

=====================  ======================================  ====================
spare                  connections                             reach of the kind
=====================  ======================================  ====================
``spare_g43_inv_0``    A ``net901``, Y ``eco_enable``           19.79 um, unchanged
``spare_g43_oa21_0``   A1, A2 ``_04255_``, B ``eco_enable``,    20.30 to 23.71 um
                       Y ``eco_idle_enabled``
``spare_g43_nand2_0``  A ``_01846_``, B ``eco_enable``,         20.33 to 23.90 um
                       Y ``eco_busy_or_disabled``
=====================  ======================================  ====================

``make check-spares`` on the 1.4 layout, with the list that the ECO stage
wrote, passed: 1,459 untaken spares in 86 groups (10.32% of the base, 11.8%
flops), every kind within 25 um, every untaken spare intact and every taken
one on logic. ``make check-spares-taken-bad`` failed both broken lists as it
must.

Release bars and CI
-------------------

``make release`` on the same build gave SIGNOFF PASS on ``nile_chan`` (29
checks), ``nile_idm`` (30) and ``nile_idm_eco`` (32, with frozen, levels,
record, goals and faults) in 32 min 37 s::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS nile_idm_eco: 32 passed; not applicable: antenna, rebuilt

CI (``.ci/run``) passed on a fresh clone of 2956ae7 with an empty home folder
in 14 min 39 s, with the release 1.4 configuration's lock, design, bench,
coverage and mutants in the place of the top's bench, coverage and mutants
(run ``release14-ci``).

Not checked
-----------

- The change's own timing was judged by sign-off's ``slack`` check and the
  own flat timing. The layout tool's report of the paths through the changed
  pins (``16_eco_final.change.rpt``) is not held to a limit.
- The four stuck-at-0 faults of the duplicated inputs (``_09556_`` B and C,
  the ``oa21`` spare's A1 and A2) are untestable. No ATPG was run.
- The equivalence checker names the first difference against the 1.3 RTL at an output; the
  register that differs is named by sign-off's ``rtl`` check against the 1.3
  RTL, not by the equivalence checker.
- The SRAM views are typical only, so figures at the banks, the power and the
  IR drop are estimates, as in release 1.3.
