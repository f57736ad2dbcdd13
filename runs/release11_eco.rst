Release 1.1: channel mask ECO
=============================

Release 1.1 adds the ``CHAN_MASK`` register as a functional ECO on the routed
release 1.0 top. The figures below come from one ``make signoff`` in a fresh
clone of commit 8c069e2 (runs ``release11-*``). That run rebuilt both 1.0
levels from the sources, byte for byte as release 1.0, then the patched
sources, the patch and the three ECO stages, and ran ``signoff run --record``
on ``nile_chan``, ``nile_idm`` and ``nile_idm_eco``, the own checks on the
ECO'd layout and the 1.1 hand-off set.

Patch
-----

``scripts/eco_patch.py`` compared the routed 1.0 netlist (362,653 instances
with fill) with the synthesis of the patched RTL (7,383 cells), endpoint by
endpoint: 4,999 register inputs, clock gate enables, macro inputs and outputs.
Random simulation of 4,096 patterns found 64 of them changed, and the solver
found 33 more whose difference no pattern reached (the 0x001C decode). With the
16 new flops that makes 113 endpoints:

============================  =====
endpoint                      count
============================  =====
``u_linebuf.write_data``      64
``u_regs.prdata``             32
``u_regs.pslverr``            1
new flops                     16
============================  =====

The patch copies the new cones only up to old nets of proven equal function
(278 of them, with 3,583 proven copies such as buffer tree outputs), so it adds
180 cells: 78 AO32 (the masked write data), 16 flops and 86 other gates. The
gates that it replaces drive nothing afterwards and are removed: 221 cells, of
which 118 gates and 103 buffers of the 1.0 repair and hold fixing that served
only the old cones.

Stages
------

``14_eco_patch`` (8 s) applied the patch to ``12_final`` with every start cell
locked, placed the new cells between their drivers and loads, moved 234 of the
325 new loads onto the copies of their nets that lost loads, so that the old
buffer trees keep their fanout, hung each new flop on the nearest clock leaf of
its domain, joined it to the chain of its nearest scan flop, and routed the
319 nets whose pins changed. ``15_eco_repair`` (8 s) held every start cell and
every untouched net with ``set_dont_touch`` and repaired the touched paths:

==============================  ===========  ==========
figure, layout tool's timer     before       after
==============================  ===========  ==========
setup, ``clk_smp``, SS          -73.1 ps     +31.3 ps
hold, ``clk_smp``, FF           +14.1 ps     +16.8 ps
hold, ``apb_pclk``, FF          +19.5 ps     +19.5 ps
==============================  ===========  ==========

Before repair the worst path ran from ``u_steer.last_hop[0]`` through the
write-enable logic to the new AO32 of ``write_data[43]``, whose input came from
a BUFx2 copy with 41 loads and a 298 ps slew. Repair added 113 buffers and 45
hold buffers. ``16_eco_final`` filled and extracted the layout.

A first whole run on this flow (``release11-eco-trial``) failed parasitics,
power and IR: the new flops had been named with plain brackets, where the
layout's registers escape them, so 56 nets of the sign-off SPEF did not match
the layout. The flops now take the escaped names.

Release 1.0 against release 1.1
-------------------------------

The 1.0 figures are those of ``release1-top-signoff-record`` and the 1.1
figures those of ``release11-eco-signoff-record``.

=============================  ===============  ===============
figure                         1.0 top          1.1 top
=============================  ===============  ===============
setup, SS                      +44.4 ps         +32.8 ps
hold, FF                       +13.8 ps         +14.4 ps
cells added                    -                338
cells removed                  -                221
cells resized                  -                0
cells moved                    -                0
nets rerouted                  -                935
placed cells                   16,440           16,557
DRC                            0                0
DRC markers of stock rules     41,481           41,702
IR drop, VDD / VSS             1.273 / 1.249%   1.273 / 1.249%
power, TT, workload            122.34 mW        122.36 mW
wire length                    201,579 um       209,271 um
mutants, all / control         26/30, 18/20     26/30, 19/20
=============================  ===============  ===============

The worst setup path is now ``u_steer.last_hop[0]`` to ``write_data[59]``, the
path that the mask lengthened. The worst hold at SS now ends on a scan input,
from ``u_frame.u_settings_sync.first_stage[18]`` to the chain's next flop.
``frozen`` passed with 221 listed removals and 16 listed flops on the clock
tree, and no port, pin, outline or other clock tree change. ``equiv`` and
``rtl`` proved every output, register, clock, reset and macro input of the
ECO'd netlist equal to the patched synthesis and to the patched RTL.

Sign-off excerpt
----------------

From ``make signoff`` of the clean clone, run ``release11-eco-signoff-record``::

    PASS  frozen       7 of 7 items passed, 115 s
            note: placement: frozen.except allows 221 changes
            note: clock_tree: frozen.except allows 16 changes
    PASS  equiv        6 of 6 items passed, 79 s
    PASS  rtl          6 of 6 items passed, 95 s
    PASS  slack        36 of 36 items passed, 80 s
    PASS  ir           2 of 2 items passed, 472 s
    PASS  drc          3 of 3 items passed, 662 s
            note: 41702 markers lie in 13 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 773 s
            note: control: 90.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS nile_idm_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The other two runs of the same ``make signoff`` gave::

    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nile_idm: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Release bars and hand-off
-------------------------

``make release`` on the same build gave SIGNOFF PASS on ``nile_chan`` (29
checks), ``nile_idm`` (30) and ``nile_idm_eco`` (31, with frozen, levels,
record and goals). The 1.1 hand-off set holds 36 files, and its eight
stand-alone SDC read back equal to sign-off within 0.001 ps. ``make
handoff-1.0`` on the same build, at commit 56f340c, wrote the 33 files of the
release 1.0 set again, with the slacks of run ``handoff-1``. CI passed on a
clean clone of 56f340c with an empty HOME in 15 min 19 s, with the ECO
configuration's bench, coverage and mutants and the channel mask run in it.

Not checked
-----------

- The channel mask run is not run on netlists: sign-off's gate-level runs take
  the twelve runs of the design's bench only. The equivalence of the ECO'd
  netlist with the patched RTL stands for it.
- The ECO's repair held every start cell, so the old drivers of reused nets
  carry their loads unsized. The timing of those paths is in the sign-off
  figures above.
- The SRAMs' views are typical only, so figures at the banks, the power and
  the IR drop are estimates, as in release 1.0.
