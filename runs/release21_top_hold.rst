Release 2.1: top hold at the clock
==================================

Release 2.0's top carried 817 hold buffers and signed off hold at FF with
+6.8 ps. The buffers were counted by class (``make check-hold-buffers``, which
now also splits the flop D pins by unit) on the first 2.0 pass rebuilt from
commit 964f878 (``release21-pass1-rebuild``, 619 buffers), on
``release20-clean-a`` (795) and on the 2.0 release build (817). The plan's
section Release 2.1: area and hold recovery has the table. The clock arrivals
after the tree at FF, before hold repair, were read on each build's clock
tree stage with the flow's constraints:

.. list-table::
   :header-rows: 1

   * - build
     - bank clock pins
     - registers driving the banks
     - steering flops
     - partition pins
     - pixel hop hold, median
   * - first 2.0 pass
     - 221.1 ps
     - 235.5 ps
     - 235.3 ps
     - 117.1 ps
     - +23.9 ps
   * - ``release20-clean-a``
     - 238.2 ps
     - 238.9 ps
     - 240.6 ps
     - 117.6 ps
     - +13.9 ps
   * - release 2.0
     - 235.9 ps
     - 239.4 ps
     - 239.6 ps
     - 117.6 ps
     - +15.7 ps

The bank match aims the banks at the mean of all registers and can only add
delay. In the first pass the register tree came out slow and the banks kept
15 ps of lead at SS by chance; in the later trees the banks lost it, and 120
bank write inputs and about 50 read inputs took buffers for the SRAMs' 50 ps
of hold. The steering flops moved 4 to 5 ps later against the partitions at
the same time. The five stages moved out of the bank array are not the
cause: ``release20-clean-a`` kept them in the array and had 795 buffers.

Trials
------

Each trial rebuilt the top from the floorplan on the 2.0 partition views and
read the hold buffers by class on the final netlist (runs
``release21-top-trial-*``). The steering counts of the trials come from an
early form of the unit split that took the first endpoint of each chain.

.. list-table::
   :header-rows: 1

   * - trial
     - banks / steering / total hold buffers
     - result
   * - banks matched 50 ps ahead of their drivers, top match delay below
       the tap; bank gates, gate buffers and column buffers upsized
     - 17 / 323 / 732
     - banks fixed, but the match could not move the banks earlier than the
       tree built them, and the steering flops got worse
   * - as above, with the top aimed 20 ps and 30 ps ahead of the
       partitions
     - 31 / 254 / 586, 92 / 189 / 534
     - the lead cures the steering flops; the banks follow the registers
   * - bank branch fed from its own buffer at the channel crossing
     - 192 / 95 / 577
     - the bank clock pins came no earlier (347.5 against 346.6 ps at SS),
       since the longer wire to the bank columns ate the saved stage
   * - sibling leaves delaying the 110 registers that drive the banks by
       30 ps behind the banks
     - 27 / 230 / 573
     - bank buffers fell, but three short nets between the siblings' two
       stages broke the clock layer rule (up to 1.047 um below M5)
   * - top aimed 30 ps ahead of the partitions, 2.0 tree and bank match
       otherwise
     - 103 / 200 / 620
     - kept: clock layer rule met (longest stub 0.192 um)

On the kept trial the top's sign-off hold at FF read +8.0 ps
(``release21-top-t8``), on a scan input (``u_linebuf.write_data[29]`` to
``u_steer.index_hop[3]/SI``). The timing ECO on sign-off's parasitics with the
flow's own constraints and a 12 ps margin then inserted 281 buffers, and with
sign-off's constraints of ``func`` 198, because the repair pads every end near
the margin on its own wire estimate. The ECO now pads only the ends that miss
12 ps on sign-off's parasitics and constraints, with one buffer ahead of each
pin: two ends, two buffers, and sign-off hold at FF +11.3 ps in both modes with
setup +61.6 ps at SS (``release21-top-t11``). Flat hold at FF read +11.6 ps and
flat setup +6.2 ps on the same layout.

The release build on the 2.1 partition gives the final figures (run record
Release 2.1: release build).

Clock layer rule
----------------

The first release build, a clean ``make signoff`` of commit e467da0
(``release21-clean1``), passed every own check but the clock layer rule,
with the top's sign-off hold at FF +12.1 ps, flat hold at FF +11.3 ps and 542
hold buffers::

    rule_clock_layers: longest stub 0.915 um on clknet_leaf_0_clk_smp
    rule_clock_layers: longest stub 3.773 um on clknet_3_2__f_clock_branch_top_net
    rules_report: FAIL clock_layers/nile_chan: 1 violations
    rules_report: FAIL clock_layers/nile_idm: 8 violations

In the partition the table gate, fixed below the clock pin, stood 2.7 um from
its driver, which the strap step had fixed, and the router joined them along
M4. The gathering passed clock gates by as registers, and moved no fixed
stage. At the top three leaves of one trunk net stood with their pins
0.46 um east of an M5 strap centre in a bank channel, just outside the
0.45 um clearance, and were reached along M4 for up to 3.8 um, and the top
branch's driver in the crossing's column of branch buffers left along M4 for
3.1 um.

.. list-table::
   :header-rows: 1

   * - trial
     - partition
     - top
   * - strap clearance 0.6, 0.75 um (partition); 0.9 um (top)
     - 0.864, 0.789 um on clknet_leaf_0
     - passes on the 1.4 partition views, fails on the 2.1 views
   * - strap step before the gathering
     - 0.784 um
     - 10.0 um
   * - clock gates gathered like stages, drivers of fixed gates moved up
       against them
     - passes, 0.454 um
     - 7.1 um at the register root stack in the horizontal channel
   * - single width and spacing on M5 for the clock rule
     -
     - 3.5 um
   * - top clearance 0.5, 0.55, 0.6, 0.7, 0.8, 0.9 um, 0.45 um with a
       reach of 1.0 um, sibling gathering over 8 um
     -
     - 0.76 to 19.9 um
   * - top clearance 0.65 um
     -
     - passes, 0.198 um

The rule's outcome at the top follows the placement closely: five clearances
around the passing one failed in three different places (the register root
stack and the trunk in the horizontal channel, a bank channel). The kept
setting passes on the 2.1 partition's views, and is not shown to hold for
another partition. This stays a weakness of the flow.
