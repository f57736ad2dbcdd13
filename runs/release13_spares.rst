Release 1.3: spare cells built at both levels
=============================================

Both levels were built to their final stage and GDS with the spare cells of
the plan's section Spare cells: every spare flop has its clock tied, groups
keep clear of the SRAM pin bands alone, and every 2 um sample of the core lies
within 20 um of a group. The partition was built first with ``make
FLOW_THREADS=8 layout-chan``, and the top then read its new views in ``make
FLOW_THREADS=8 final-top`` (runs ``release13-spares-chan`` and
``release13-spares-top``). Stages 1 to 6 of both levels were kept from release
1.2 with make's ``-o``, because no spare exists before stage 7 and the changed
scan checks find none there. Sign-off was not run.

Spare groups
------------

Stage 7 lays each group out in eight rows, 1.89 um wide, since the rows stop
2 um short of every macro and leave only 1.91 um between the bank columns.
Points are added at the free centre nearest to the farthest sample out of
reach until none is left.

.. list-table::
   :header-rows: 1

   * - figure at stage 7
     - partition
     - top
   * - groups
     - 21: capture 4, FFT 10, power and bins 7
     - 84: west ring 7, south ring 8, north ring 8, vertical channel 9,
       horizontal channel 11, steering 6, bank columns 18, readout 8, frame
       control and registers 9
   * - spares (flops), at least
     - 357 (42), 345
     - 1,428 (168), 255
   * - area of spares, of ties
     - 45.31, 3.67 um²
     - 181.26, 14.70 um²
   * - largest move from a group's point
     - 2.35 um
     - 2.67 um
   * - largest sample distance
     - 19.9 um
     - 19.9 um

The top needs 15 groups for its count and 84 for its reach, because a point
added at the free centre nearest to a sample reaches only about 20 um along a
narrow strip. The clock stage found every spare flop tied at both levels::

    Spare flops after the tree: 42 tied, each with CLK, D, SI and SE on a tie of its group and QN open
    Spare flops after the tree: 168 tied, each with CLK, D, SI and SE on a tie of its group and QN open

Top setup at global route
-------------------------

The first top build (run ``release13-spares-top-first``) missed setup at global
route by 64.5 ps::

    u_linebuf.u_branch_gate.u_icg/SE (ICGx8DC_ASAP7_75t_L) 1023.4 1087.8  -64.4 (VIOLATED)

The scan enable reached the test enable OR of the clock gates through the gap
between bank columns 0 and 1 and back, and the branch gate, clocked at the
register tree's root, takes that test enable about 208 ps before the
registers. The detour came from the clock stage's repair, which started from
a scan enable tree that the timing-driven placement had led through the south
and west rings::

    path   -332.9 ps  depth 15  scan_en -> u_ingress.data2[8]$_DFF_P_/SE

That placement runs before any spare is added, and it gave +31.6 ps at stage
7 with the release 1.2 partition views against -84.8 ps with the new ones. The
top now repairs setup in its detailed placement stage (``place_setup_margin``),
where the rows can still make room, and the clock stage then starts at +9.3 ps.

Figures
-------

Hold buffers are the ``hold<N>`` instances of the final layout, cells the
placed standard cells without spares, ties, taps and fill.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 1.2
     - partition 1.3
     - top 1.2
     - top 1.3
   * - global route: setup at SS
     - +14.5 ps
     - +16.7 ps
     - +46.2 ps
     - +26.4 ps
   * - global route: hold at SS / FF
     - +36.5 / +11.6 ps
     - +36.4 / +12.3 ps
     - +38.7 / +15.0 ps
     - +40.3 / +15.1 ps
   * - global route: overflow
     - 0
     - 0
     - 0
     - 0
   * - final: setup at SS
     - +14.0 ps
     - +19.6 ps
     - +59.0 ps
     - +57.6 ps
   * - final: hold at SS / FF
     - +34.6 / +9.5 ps
     - +34.0 / +10.9 ps
     - +38.5 / +11.2 ps
     - +40.4 / +9.1 ps
   * - final: router violations
     - 0
     - 0
     - 0
     - 0
   * - cells
     - 22,096
     - 22,206
     - 15,031
     - 14,557
   * - hold buffers
     - 1,190
     - 1,204
     - 646
     - 790

The top's path delay group (the scan enable into APB flops under the crossing
bound) stands at -162.6 ps at global route, against -155.3 ps at release 1.2.

What failed or was not checked
------------------------------

- The top has 790 hold buffers, over the release 1.3 limit of 688.
- The clock layer rule fails at both levels. The partition has an M4 jog of
  1.125 um on ``clknet_3_1__f__097_`` between two leaf buffers 1.8 um apart,
  and the top has M4 jogs up to 14.3 um on ``clock_branch_u_chan1_net`` and
  1.56 um on ``clknet_3_1__f_clock_branch_top_net``, where signal wires fill M6
  in the horizontal channel.
- The register tree's root stands 37 um west of the centre of the top's
  ``clk_smp`` registers, outside the keep-out box. No fixed cell was in its way,
  and the clock stage moved it by 0 sites.

Small changes of the partition views or of the top's spares move the top's
figures far. Copies of the top's stages, run with each combination, gave the
following.

.. list-table::
   :header-rows: 1

   * - partition views
     - top spares
     - setup repair before the tree
     - setup at SS, global route
     - branch gate at x
     - hold buffers
     - clock layer rule
   * - 1.2
     - no
     - no
     - +46.2 ps
     - 209 um
     - 646
     - pass
   * - 1.2
     - yes
     - no
     - +15.2 ps
     - 216 um
     - 832
     - pass
   * - 1.3
     - no
     - no
     - -10.4 ps
     - 194 um
     - 814
     - pass
   * - 1.3
     - yes
     - no
     - -64.5 ps
     - 197 um
     - -
     - not routed
   * - 1.2
     - yes
     - yes
     - +31.8 ps
     - 209 um
     - 666
     - pass
   * - 1.3
     - yes
     - yes
     - +26.4 ps
     - 187 um
     - 790
     - fail

The spare checks were seen to fail on a partition with one spare flop's clock
moved onto a clock net (``make check-spare-clock-bad``). The clock tree check
passed on both levels, on the flow's own extraction in place of sign-off's
parasitics. The scan shift, idle power, equivalence and sign-off checks were
not run on these layouts.

Second build: reach, clock layers and hold
------------------------------------------

Three changes followed, each judged on both levels built to the final stage
with eight threads (runs ``release13-second-*``).

- A group added for reach now stands at the free place within reach of the
  farthest uncovered sample that reaches the most samples still uncovered.
  The top keeps 86 groups, since its strips need a group about every 40 um
  whatever the choice, and the partition has 22.
- The clock layer rule read 0.588 um in the partition at a leaf buffer whose
  input pin lay under an M5 strap, and 0.546 um where a trunk arrived on the
  far side of a strap and ran beneath it on M4 to a pin 0.33 um from the
  strap's centre::

      NEW M5 TAPER ( 80364 63824 ) ( * 67308 )
      NEW M4 ( 80364 67308 ) ( 80901 * )

  The clock stage now moves each tree stage with a clock pin within 0.45 um
  of an M5 strap by the fewest sites that clear it (81 stages in the
  partition, 76 at the top). A clearance of 0.25 um fixed the first case but
  not the second. The rule then passes at both levels, with longest stubs of
  0.457 um in the partition and 0.196 um at the top.
- The top carried 689 hold buffers, one over the limit. Copies of the top's
  stages gave the following, all on the same partition.

.. list-table::
   :header-rows: 1

   * - top run
     - hold buffers
     - setup at SS, final
     - hold at FF, final
   * - spares, hold repaired after the tree and after global routing
     - 689
     - +51.3 ps
     - +14.9 ps
   * - no spares at either level, same flow
     - 764
     - +36.7 ps
     - +15.0 ps
   * - spares, no setup repair before the tree
     - 689
     - +51.3 ps
     - +14.9 ps
   * - spares, the kit's delay cells freed for hold repair
     - 689
     - +51.3 ps
     - +14.9 ps
   * - spares, hold repaired after global routing only
     - 667
     - +64.1 ps
     - +14.7 ps

The spares cost no hold buffers: the same flow without them gave more. The
repair never chose a delay cell when the kit's were freed, and the setup
repair before the tree had nothing left to do on this placement. Hold
repaired once, on the routed wires, left 22 fewer buffers at the same hold
slack, and the top now repairs hold only after global routing.

Of the 667 buffers, 58 sit on paths to ``scan_out`` ports, against 22 at 1.2.
The new partition's chain ends reach ``scan_out`` 1 to 8 ps sooner at FF,
after its clock stages moved off the straps.

Sign-off trial and port margins
-------------------------------

Sign-off on the second build (partition and top, no record) passed every
check but the top's run record, whose cell area had grown by the spares
(2,136.9 um² against 1,997.7). The partition read +23.1 ps of setup and
+11.5 ps of hold, 16.878 mW and 3,302.2 um², the top +67.4 ps, +7.3 ps,
121.94 mW and 2,136.9 um². The own checks then failed only in flat timing::

    flat_timing: FAIL hold FF slack -0.8 ps, 2 failing endpoints, smp_data2[9] to u_ingress.data2[9]$_DFF_P_/D

With hold repaired once after global routing, the flow's timer read the
ingress registers' clock 11.5 ps earlier than sign-off did, and no buffer was
left on these inputs. The repair had also buffered 51 paths to the sample
clock's ``scan_out`` ports, which sign-off read at +72 ps or more. The
flow-only hold lines now give the sample inputs 10 ps and those scan outputs
none (run ``release13-port-margins``).

.. list-table::
   :header-rows: 1

   * - top run
     - hold buffers
     - sign-off setup / hold
     - flat hold at FF
   * - hold repaired once, 5 ps at every port
     - 667
     - +67.4 / +7.3 ps
     - -0.8 ps
   * - the same, sample inputs 10 ps, sample scan outputs 0
     - 675
     - +71.0 / +12.9 ps
     - +5.1 ps
   * - the same, hold also repaired after the tree
     - 690
     - -
     - -
