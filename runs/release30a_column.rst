Release 3.0: the column derivative's first passes
=================================================

The column derivative ``nile_idm_column`` was floorplanned from its plan
(implementation plan, section Release 3.0: the column derivative) and taken
through three full passes in the development build, each from the floorplan
to sign-off and every own check. The 1.6:1 block stayed as it was.

1.6:1 block
-----------

The top's grid, port buffers, clock, match, scan order and bump sites moved to
``flow/common`` so that both tops share them. A fresh clone of each commit that
touched them was built from the floorplan with the top's ECO on its own
routed parasitics, and ``make def-compare`` against the release 2.1 build
(run ``release30a-def-compare``)::

    def_compare: PASS, 12 sections equal      (nile_chan, c380704 and ef474b6)
    def_compare: PASS, 12 sections equal      (nile_idm, c380704 and ef474b6)

Placement
---------

The first placement bound the registers of the middle band and the north end
to their boxes by placement regions. The global placer read only its
top-level region, and the legalizer then pushed a spare group 58 um out of the
second channel, so the stage stopped on a spare reach of 61.7 um against
24 um (``release30a-place-regions``). The regions were dropped. The registers
are now found by name and clock after a first global placement, squeezed
into their boxes in the order that it gave them and held while everything
else is placed a second time.

With a middle band of 30 um, 25 of 1,151 registers were legalized out of it,
and the APB pins reached 15 um over ``u_chan3``, which the floorplan check
caught (59 of 61 checks). The band became 40 um and the APB pins moved over
the top region (64 of 64). The final floorplan has a band of 48 um (see
below). Placed setup at SS, sign-off's functional constraints, ideal clocks,
by class (``make placed-classes PLACED_TOP=nile_idm_column``, run
``release30a-place``):

.. list-table::
   :header-rows: 1

   * - class
     - worst placed slack, ps
     - path
   * - pixel hop, ``u_chan0`` / ``u_chan1`` / ``u_chan2`` / ``u_chan3``
     - +412.8 / +561.4 / +539.4 / +375.9
     - ``pix_valid`` or ``pix_last`` to ``u_steer``
   * - bank write
     - +104.1
     - ``u_linebuf.write_address[5]`` to bank 8's ``waddr_in[5]``
   * - read mux and output flops
     - +229.3
     - bank 2's ``rdata_out[63]`` to ``u_readout.out_data[191]``
   * - read control
     - +55.5
     - ``u_readout.data_select[0]`` to ``out_data[240]``
   * - frame control
     - +45.6
     - ``u_frame.state[0]`` to ``u_frame.slot_free``
   * - trigger
     - +162.8
     - ``u_ingress.trigger`` to ``u_frame.delay_left[7]``
   * - APB side, table handshake
     - +339.8, +86.8
     - ``u_handshake.response`` to ``u_regs.prdata``; ``channel[1]`` to ``response[40]``
   * - sample inputs, samples into the partitions
     - +115.9, +230.9
     - ``smp_period`` to ``u_ingress.period[0]``; ``period[3]`` to ``u_chan3/smp_period``
   * - ``out_`` ports, ``out_ready``
     - +138.7, +117.6
     - ``out_data[52]``; ``out_ready`` to ``outstanding[1]``

Placed flat setup at SS across the hierarchy is +20.0 ps, inside the
partition (``check-placed-flat``). The tightest global routing cell stands at
the second channel's east mouth, at 119% of what detailed routing can fill,
with 0.6% of the die above 100%.

The clock stage then stopped on the padding rule at ``clock_trunk_0``, which
stood beside a spare group in the south ring (``release30a-tree-padding``).
The spare groups now keep clear of every trunk and branch buffer, the buffers
at the partition clock pins and the strips where the bank column buffers
stand.

First full pass
---------------

The first sign-off failed ``levels`` and ``record``, and read 59.0 mW of
power: the partition had been rebuilt after its own run, so its new GDS had
no run of its own and its power was left out. The partition was signed off
again (SIGNOFF PASS, 30 checks, figures equal to 2.1) and the derivative run
with ``--record`` (``release30a-signoff-1``)::

    SIGNOFF PASS nile_idm_column: 30 passed; not applicable: frozen, antenna, rebuilt, record
    setup/func/SS 0.012427 ns, out_ready to u_readout.outstanding[0]$_DFFE_PP_/D
    hold_slack_func_FF_ns 0.012195, power_mw 131.47, own_power_mw 4.4398

The own checks (``make checks-column``, ``release30a-checks-1``) failed two:

- Flat setup at SS read -7.7 ps on ``out_ready`` to ``outstanding[0]``. The
  port budgets count from the mean register arrival, which across the
  hierarchy lies about 50 ps after the top's own, and two hold buffers of
  59 ps sat on the path.
- The clock layer rule found a 0.625 um M4 jog on ``u_chan2``'s branch net,
  whose buffer stood beside ``u_chan3``'s at the channel's middle.

Second and third passes
-----------------------

The derivative's flow constraints time the sample-clock inputs 25 ps against
the flat mean and give ``out_ready`` the common 5 ps of input hold margin
(50 ps left out_ready's other ends 26 ps short of hold in the flow). The
second pass signed off with setup +18.2 ps and hold +14.1 ps, but flat setup
read -10.7 ps on ``scan_in[69]`` in the same way, and the top took 683 hold
buffers, 253 at bank pins: one buffer fed a column of eight banks, 290 um
tall, 24.5 ps after the registers that write them (``release30a-signoff-2``).

For the third pass the scan inputs got the same 25 ps, each bank column two
buffers, and the branch buffers new places. The router reaches a clock pin a
few um away on M2 to M4, which the clock layer rule forbids. These places
were tried, each read by the rule on the fill stage:

.. list-table::
   :header-rows: 1

   * - branch buffers
     - longest stub
   * - side by side at the channel's middle (first pass)
     - 0.625 um, M4
   * - 1.5 um in front of the pins
     - 1.07 um, M3 all the way
   * - three rows off the middle, branch end beside them
     - 0.602 um, M2 and M3 from the branch end
   * - 1.5 um off the middle, branch end 6 um west
     - 2.47 um, M3 to the pins
   * - one row off the middle, branch end 6 um west
     - 0.288 um, passes

With the bank columns split, a tree net of the top's register tree then read
1.512 um in the middle band, and the band grew from 40 to 48 um, after which
only the fifth branch's own buffer, beside the tree's root, read 0.614 um. The
fifth branch now drives the root from 6 um away (longest stub 0.310 um).

Third pass (``release30a-signoff``, ``release30a-checks``)::

    SIGNOFF PASS nile_idm_column: 30 passed; not applicable: frozen, antenna, rebuilt, record
    setup/func/SS 0.046288 ns (at least 0), out_ready to u_readout.outstanding[0]$_DFFE_PP_/D
    hold/func/FF 0.013521 ns, hold/shift/FF 0.013521 ns
    drop/VDD 1.3399 % (at most 1.5), 9.38 mV at u_chan3 (57.888, 329.942)
    drop/VSS 1.2331 % (at most 1.5), 8.63 mV at u_chan0 (57.888, 46.486)
    flat_timing: pass setup SS slack 18.9 ps, hold FF slack 12.3 ps
    clock_tree: insertion 493.7 ps, spread 76.4 ps late, 63.2 ps early
    hold_buffers: 654 hold buffers, limit 675
    rule_clock_layers: PASS (longest stub 0.310 um)

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass
     - third pass
     - target
   * - sign-off
     - PASS (30)
     - PASS (30)
     - PASS (30)
     - SIGNOFF PASS
   * - setup at SS, top
     - +12.4 ps
     - +18.2 ps
     - +46.3 ps
     - >= 0
   * - flat setup at SS
     - -7.7 ps
     - -10.7 ps
     - +18.9 ps
     - >= 0
   * - hold at FF, top / flat
     - +12.2 / +12.2 ps
     - +14.1 / +11.7 ps
     - +13.5 / +12.3 ps
     - >= +10 / +9 ps
   * - hold buffers at the top
     - 631
     - 683
     - 654
     - <= 675
   * - insertion / spread at SS
     - 509.7 / 76.5 ps
     - 493.6 / 84.0 ps
     - 493.7 / 76.4 ps
     - <= 600 / 100 ps
   * - partition pins at SS
     - 259.2 ps
     - 243.1 ps
     - 243.1 ps
     - <= 280 ps
   * - clock layer rule, longest stub
     - 0.625 um (fail)
     - 0.288 um
     - 0.310 um
     - <= 0.5 um
   * - IR at the top, VDD / VSS
     - 1.339 / 1.232%
     - 1.339 / 1.232%
     - 1.340 / 1.233%
     - <= 1.5%
   * - power, total / own cells
     - 131.47 / 4.440 mW
     - 131.36 / 4.331 mW
     - 131.47 / 4.435 mW
     - <= 132.05 / 5.02 mW

Every other own check passed in all three passes: SLVT 6.93%, the IR sum
1.678% and 1.603%, padding and reserved tracks, 72 chains shifted through
(13,687 compares), the bank branch, idle power 6.203 mW (limit 6.49), the
spares, and the ECO's hold within 0.04 ps of sign-off's over 40 ends. The
partition pins are within 0.2 ps of each other, and the top's own sinks span
417.2 to 449.4 ps at SS. The pin tables of the derivative were not yet
written in these passes.
