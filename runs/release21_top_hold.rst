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
