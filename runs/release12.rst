Release 1.2: clock and hold recovery of the top
===============================================

Release 1.2 keeps the function of release 1.1 and the partitions as they were,
and takes back at the top what release 1.0 paid for in clock and hold
buffers. The figures come from one ``make signoff`` in a fresh clone of commit
866fb95 with an empty home folder (runs ``release12-*``), followed by ``make
release`` on the same build. The release 1.1 figures are those of the clean run
of 8c069e2 and of the baseline runs on the build of 664f3e9 (record Release 1.2
baseline).

On the same build, ``make release`` ran ``signoff run --release`` on both
levels, which allows no open item (runs ``release12-chan-release`` and
``release12-top-release``, 16 minutes)::

    SIGNOFF PASS nile_chan: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nile_idm: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``make signoff`` took 54 minutes. ``signoff/pending`` is empty.

Changes
-------

- The line buffer's 32 bank gates hang below one branch gate, which opens in
  every cycle with a bank access (interface specification, section Clock
  gating). The whole bank branch stops while the line buffer idles.
- The bank branch is tapped at the root of the register tree, behind a tap
  buffer that the registers share, instead of at the channel crossing. The
  branch gate drives four hand-placed column buffers, and each bank gate is
  fed by a buffer that abuts it (plan, section Clocking).
- The top's scan chains are stitched again by clock leaf once the tree is
  built.
- The hold repair takes 15 ps of margin, with 5 ps more at the ports, the
  SRAM inputs and the partition pins (plan, section Release 1.2).

Bank branch
-----------

``make clock-share`` measures where the bank clock pins leave the registers'
clock path and the hold pessimism that the rest costs at the bank inputs
(runs ``release11-clock-share`` on the 1.1 clock tree stage and
``release12-clock-share`` on the 1.2 clock tree and final stages).

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 tree
     - derived for 1.2
     - 1.2 final
   * - common path ends at
     - last trunk buffer
     - top branch's matching delay
     - ``clock_bank_tap``
   * - latency not shared, banks / registers, SS
     - 243 / 241 ps
     - about 180 ps each
     - 155 / 160 ps
   * - hold pessimism at the banks, SS
     - 33.7 ps
     - 25.7 ps
     - 22.7 ps
   * - hold pessimism at the banks, FF
     - 19.7 ps
     - 15.6 ps
     - 13.1 ps
   * - recovered, SS / FF
     - -
     - 8.0 / 4.1 ps
     - 11.0 / 6.6 ps

The first layout, with the branch gate on the root net itself, recovered only
5.6 and 1.7 ps, because the branch gate, column buffers and bank gates spread
early and late arrivals more than the 1.1 bank tree. The tap buffer, which
keeps the root net on the clock layers, extends the common path by one more
stage. The banks arrive some 5 ps before the registers' mean at SS, and no
matching delay was needed below the branch gate.

Layout runs of the bank branch
------------------------------

Each layout below ran the top from the clock tree stage to the final stage on
the same synthesis, and was read with the clock layer rule and the hold count.
The hold count here is that of a trace of the final DEF, which agrees with
``make check-hold-buffers`` on the layouts where both ran.

.. list-table::
   :header-rows: 1

   * - layout
     - result
     - diagnosis and fix
   * - branch gate at the crossing, tree builder below it
     - banks 49 ps after the registers at SS
     - the tree builder balanced the bank tree to the register tree's whole
       latency, and two RVT gates sat on the path: the bank tree is built by
       hand below the gate, and the top's gates are LVT
   * - branch gate below the register tree's first stage
     - banks 54 ps late, and 85 ps late with column buffers
     - the gates and the bank tree take about 170 ps, the tap leaves 134 ps:
       tap at the tree's root instead
   * - branch gate on the root net, column buffers (first 1.2 layout)
     - 653 hold buffers, clock layer rule failed in 21 places
     - the root net reached the gate's clock pin and was routed as a leaf;
       gate buffers landed up to six rows from their gates; a tree stage in a
       channel beside a gap between stacked banks was reached by a 9.3 um M4
       jog through the gap
   * - gates on rows before their buffers, buffers abutting them
     - gate buffer stubs within 0.2 um; the 9.3 um jog remained
     - the jog's stage sits at the height of the gap: stages there move to
       face a bank (M4 blockages in the gaps were tried and gave 12 routing
       violations)
   * - a feed buffer in front of the branch gate alone
     - banks 24 ps late, 910 hold buffers
     - the extra stage is not shared with the registers: a tap buffer that
       both share instead
   * - tap buffer shared by the registers and the branch gate, gate stacked
       on it (this release)
     - clock layer rule passes (longest stub 0.306 um), 0 routing violations,
       646 hold buffers, banks 5 ps before the registers at SS
     - -

Hold buffers
------------

``make check-hold-buffers`` counts every buffer that hold repair inserted and
classes it by the first endpoint kind that its fanout reaches (runs
``release11-hold-buffers`` on the 1.1 top and ``release12-checks``).

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - 1.1 buffers
     - 1.2 buffers
     - 1.2 chains
   * - line-buffer SRAM pin
     - 335
     - 142
     - 115
   * - partition input pin
     - 15
     - 52
     - 52
   * - scan input (``SI``)
     - 581
     - 125
     - 121
   * - flop ``D`` or clock gate enable
     - 378
     - 305
     - 147
   * - output port
     - 68
     - 22
     - 22
   * - total
     - 1,377
     - 646
     - 457

The restitch by clock leaf took most of the scan input buffers, and the early
banks and the longer common path most of those at the SRAM pins. The partition
pins gained buffers from their 5 ps of extra margin. The flop ``D`` buffers
lie mostly on paths that the partitions launch (into ``u_steer.value_hop``,
``u_steer.index_hop`` and ``u_handshake.response``) and behind the sample
inputs (into ``u_ingress``), much as in release 1.1.

The count is sensitive to placement. While the bank branch was being placed,
trial layouts with the same margins gave between 591 and 1,043 hold buffers.

Hold slack by class
-------------------

Worst hold slack at FF on the routed top, by endpoint class, from ``make
hold-margins`` on the clean build (the layout tool's timer with sign-off's
parasitics, partitions by their views and flat). Sign-off's own worst hold at
the top is +12.9 ps.

.. list-table::
   :header-rows: 1

   * - class
     - margin
     - top with views
     - flat
   * - input ports (``u_ingress.data3[6]``)
     - 20 ps
     - +15.4 ps
     - +10.2 ps
   * - bank SRAM inputs (``bank[9]`` ``ren_in``)
     - 20 ps
     - +14.1 ps
     - +14.1 ps
   * - partition inputs (``u_chan3/scan_in[12]``)
     - 20 ps
     - +30.6 ps
     - +24.9 ps
   * - scan inputs (``u_linebuf.bank_write[12]``)
     - 15 ps
     - +13.0 ps
     - +13.0 ps
   * - clock gate enables
     - 15 ps
     - +71.0 ps
     - +71.0 ps
   * - output ports
     - 20 ps
     - +44.4 ps
     - +39.3 ps

From global routing to the routed top the layout's timer was optimistic by at
most 16.3 ps at the input ports, 22.8 ps at the SRAM inputs, 32.6 ps at the
partition inputs (none within 40 ps of the margin), 16.6 ps at scan inputs and
15.2 ps at flop inputs, and by at most 12.4 ps among endpoints within 40 ps of
the margin.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - setup at SS, top (sign-off)
     - +32.8 ps
     - +64.6 ps
   * - hold at SS and FF, top (sign-off)
     - +14.4 ps
     - +12.9 ps
   * - flat hold at FF
     - +7.0 ps
     - +8.8 ps
   * - insertion and spread at SS
     - 429.7, 46.0 ps
     - 428.5, 44.8 ps
   * - insertion and spread at FF
     - 259.2, 31.7 ps
     - 258.5, 31.0 ps
   * - hold buffers, all / to bank pins
     - 1,377 / 335
     - 646 / 142
   * - top cell area
     - 2,053.16 um2
     - 1,997.71 um2
   * - power at TT, workload (clock network)
     - 122.36 mW (1.85 mW)
     - 121.93 mW (1.44 mW)
   * - idle power at TT, top and banks / whole block
     - 6.334 / 7.134 mW
     - 5.895 / 6.695 mW
   * - static IR at the top, VDD / VSS
     - 1.273 / 1.249%
     - 1.273 / 1.249%
   * - wire length, top
     - 209,271 um
     - 205,083 um
   * - DRC and routing
     - pass, 0 router violations
     - pass, 0 router violations

In the idle window (2,000 cycles after 1,000 settle cycles, block enabled, no
trigger) neither the branch gate's output nor any of the 32 bank clock pins
toggled. The top's clock network took 1.434 mW there, against 1.853 mW in
release 1.1.

Hand-off
--------

The 1.2 set (run ``release12-handoff``) holds 39 files, with SPEF at TT for
both levels. Its eight stand-alone SDC read back equal to sign-off within
0.001 ps. The top's views, written from the flat layout, were compared with
flat timing on all 8,896 arcs of both modes at SS and FF, and the largest
optimism was 0.9 ps (``apb_prdata[4]`` clock-to-output at SS), against up to
42 ps in the views of release 1.1 (record Top timing views against the
layout).

Not checked
-----------

- The TT timing views and the clock tree path arcs of the top's views are not
  compared with flat timing.
- The idle window holds the samples at 0 with a strobe every 256 cycles, and
  the simulation has no cell delays, so glitch power is left out.
- The hold slack by class is the layout tool's timing of sign-off's parasitics,
  not sign-off's own report, which gives the worst path only.

