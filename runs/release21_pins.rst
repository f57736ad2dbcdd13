Release 2.1: the top's pins at their 2.0 places
===============================================

The top's pin placer set every pin again on each build, so in the first
release 2.1 build (``release21-clean-top``) 218 of the 567 signal, clock and
scan pins lay up to 3.6 um from their places in the release 2.0 layout, on the
same edge, layer and region::

    pin_table: apb_prdata[14] is M5 225.648 189.726 225.672 189.81, the table has M5 226.128 189.726 226.152 189.81
    pin_table: FAIL .../nile_idm/final/nile_idm.def: 218 differences from flow/nile_idm/pins.tsv

Pin table
---------

``scripts/pin_table.py`` writes ``flow/nile_idm/pins.tsv`` (567 rows) and
``flow/nile_idm/supply_pins.tsv`` (100 M9 straps of VDD and VSS) from the final
DEF of the release 2.0 build at commit b85fac8, after checking that the
checkout is at that commit with no change beyond the pictures and run tables
that its build rewrites, and that the DEF's pins equal those of the build's
hand-off LEF, whose hash its manifest gives. It refused the first 2.1 build's
checkout::

    pin_table: FAIL .../clean21c/main is not a checkout at release 2.0's commit b85fac8

The top's floorplan places each row with ``place_pin`` and stops on a port
without a row, a row without a port, or a placed pin that differs from its
row. Each stop was seen once on an edited copy of the table:

.. list-table::
   :header-rows: 1

   * - edit
     - stop
   * - row of ``out_tag[3]`` taken out
     - ``ports without a row in the pin table: out_tag[3]``
   * - row ``bogus_port`` added
     - ``pin table row bogus_port names no port``
   * - ``apb_paddr[0]`` moved 0.1 um off the north edge
     - ``apb_paddr[0] placed at M5 300336 189726 300360 189810, the table has
       M5 300336 189626 300360 189710`` and ``1 pins differ from the pin
       table``

``make check-pins`` compares the final DEF and the top's abstract with both
tables, and ``make check-pins-bad`` must see copies with ``apb_paddr[0]``
moved one M5 track east and with one VDD strap moved 0.5 um fail::

    check-pins-bad: supply caught, pin_table: supply VDD has M9 296.7 1.341 298.3 188.469, which the supply table lacks
    check-pins-bad: def caught, pin_table: apb_paddr[0] is M5 300.48 189.726 300.504 189.81, the table has M5 300.336 189.726 300.36 189.81
    check-pins-bad: lef caught, pin_table: apb_paddr[0] is M5 300.48 189.726 300.504 189.81, the table has M5 300.336 189.726 300.36 189.81

CI holds the table against the synthesized top's 567 port bits (``make
pin-table-ports``), and ``make pin-table-ports-bad`` sees a table without the
row of ``apb_paddr[0]`` fail.

The clock lead lost
-------------------

The first build with the pins from the table (``release21b-pins-a``) signed
off hold at FF with +12.77 ps and setup at SS with +38.2 ps, but carried 730
hold buffers against the bound of 675. The top's register tree came out
19 ps slower than in the first 2.1 build (latency 195.6 to 207.1 ps against
176.5 to 188.2 ps, with 151 leaf buffers against 171), and the match, which
can only add delay, left the top's registers 22.6 ps behind their aim::

    Clock match top 0: target 360.9 ps, branch 383.5 ps, gap -22.6 ps

Without the lead, the pixel hop and the output paths took the buffers again.
The clock stage now delays each partition's branch when the top's tree comes
out more than 10 ps late for its lead, until the partition's registers stand
the lead after the top's (``release21b-pins-c``)::

    Clock match top is 22.6 ps late, so the partitions are delayed
    Clock match u_chan0 trimmed with BUFx10_ASAP7_75t_L: target 205.8 ps, branch 204.6 ps, gap 1.2 ps
    Clock match u_chan1 trimmed with BUFx8_ASAP7_75t_L: target 205.8 ps, branch 207.8 ps, gap -2.0 ps

.. list-table:: Hold buffers of the top by class, each counted once
   :header-rows: 1

   * - build
     - banks
     - partition inputs
     - scan inputs
     - flop D pins
     - outputs
     - total
   * - first 2.1 build (``release21-clean-checks``)
     - 129
     - 60
     - 108
     - 228
     - 0
     - 525
   * - ``release21b-pins-a``, lead lost
     - 32
     - 0
     - 137
     - 488 (``u_steer`` 291, ``u_ingress`` 111, ``u_handshake`` 83)
     - 73
     - 730
   * - ``release21b-pins-c``, partitions delayed
     - 32
     - 34
     - 132
     - 334
     - 29
     - 561
   * - ``release21b-pins-d``, with the M5 strips below
     - 160
     - 61
     - 112
     - 243
     - 0
     - 576

Clock layer rule
----------------

``release21b-pins-c`` broke the clock layer rule on one trunk net, whose
leaves in the strips west of bank columns 0 and 1 were reached along M4 for up
to 1.4 um::

    rule_clock_layers: FAIL clknet_3_4__f_clock_branch_top_net: VIA45 at (245.100, 100.620), 0.677 um from a pin
    rules_report: FAIL clock_layers/nile_idm: 10 violations

The nets of the bank pins, which run north and south beside each column's
pin edge, filled the M5 tracks there: at y = 129.42 um, 31 of the 42 M5
tracks between x = 225.5 and 227.5 um carried other nets. The global router
now takes half the M5 capacity off an 8 um strip beside each bank's pin edge,
so that those nets rise to M7, which carried 1% of its capacity. On
``release21b-pins-d`` the rule passed with a longest stub of 0.347 um, the
global route kept M5 at 8.4% and 0.7% of the die above 100%, and the top
signed off setup at SS with +35.2 ps and hold at FF with +12.72 ps. That
build's register tree came out on its aim (gap 0.0 ps), so the partitions'
match did not act there.

Hand-off views
--------------

The hand-off rules wrote the top's abstract and timing views from the fill
stage ``12_final`` while ``make signoff`` ends the top with the ECO's
``13_eco``: the first 2.1 set read the sign-off parasitics of the padded
layout onto a database without the ECO's pads. The rules now take
``13_eco``, and ``make check-pins`` writes the abstract from it first.

Ports after the change
----------------------

The release build (``release21b-clean-*``) placed every pin at its 2.0 place.
Its ports read as follows at sign-off, against the first 2.1 build, and the
clock arrivals against the 2.0 release build as well (``make port-timing``,
one corner a session on each build's sign-off parasitics, midway between early
and late).

.. list-table::
   :header-rows: 1

   * - figure, SS / FF
     - release 2.0
     - first 2.1 build
     - release build
   * - mean ``clk_smp`` arrival at the top's registers
     - 369.6 / 229.8 ps
     - 350.7 / 217.0 ps
     - 346.3 / 216.1 ps
   * - mean arrival at the input / output port registers
     - 372.5 / 230.5, 368.9 / 231.6 ps
     - 354.8 / 222.4, 350.1 / 217.5 ps
     - 344.5 / 212.1, 351.0 / 221.2 ps
   * - worst input port setup (``out_ready`` to ``u_readout.outstanding[0]``)
     - not read
     - +57.8 / +195.2 ps
     - +35.2 / +182.4 ps
   * - worst output setup
     - not read
     - +109.4 / +232.2 ps (``out_data[1]``)
     - +108.5 / +228.3 ps (``out_last``)
   * - worst output hold
     - not read
     - +124.9 / +55.6 ps
     - +137.0 / +60.8 ps
   * - port skew of ``clk_smp`` (limit 41.65 ps)
     - not read
     - 7.3 / 11.2 ps
     - 8.3 / 8.2 ps
   * - hold buffers at the sample inputs
     - 105
     - 81
     - 110

The worst input hold at FF moved off the ports: it was +10.8 ps on
``smp_data0[4]`` in the first 2.1 build and the ECO now pads the sample inputs
under 12 ps, so the release build's worst hold at FF is +12.7 ps between two
registers of ``u_readout``. ``make port-arcs`` found 7,326 of the 8,960 port
arcs of the top's views at SS and FF moved by more than 5 ps against release
2.0's views (``runs/release21b_port_arcs.tsv``); the integration notes give
them by port group.

The release build's other figures are in run record Release 2.1 with the pins
of release 2.0.
