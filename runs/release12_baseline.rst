Release 1.2 baseline: hold buffers and idle power of release 1.1
=================================================================

The next release is to be measured against the release 1.1 top, built from
commit 664f3e9 (the ECO'd top ``nile_idm_eco`` and the partition ``nile_chan``
of that build). Two checks were added for it, and both were run on that
layout. The hold count was also run on the release 1.0 top of the same build
(``build/signoff/nile_idm/layout/final.v``, before the ECO).

.. list-table::
   :header-rows: 1

   * - run
     - make target
     - inputs
   * - ``release11-hold-buffers``
     - ``check-hold-buffers``, ``check-hold-buffers-bad``
     - ``TOP_SIGNOFF`` set to ``build/signoff/nile_idm_eco`` (release 1.1) and
       ``build/signoff/nile_idm`` (release 1.0), ``CHAN_SIGNOFF`` to
       ``build/signoff/nile_chan``, the kit's SS Liberty for cell pins
   * - ``release11-idle-power``
     - ``check-idle-power``, ``check-idle-power-bad``
     - the same netlists, ``parasitics/TT.spef`` of both levels, the kit's TT
       Liberty, ``fakeregfile_128x64.lib`` and ``nile_chan_tt.lib``

By default both targets read the layout of the current build
(``build/signoff/nile_idm/layout/final.v`` and its parasitics), so they run on
the next release's layout without settings.

Hold buffers
------------

Hold repair names each buffer it inserts ``hold<N>``, and no other instance
name was used by it in either netlist: ``repair_timing -hold`` runs after the
clock tree, after global routing and in the ECO, and each ``repair_timing
-setup`` runs a hold pass of its own. Every buffer is counted once and is
classed by the first kind that its fanout reaches, through buffers, inverters
and other combinational cells, in the order of the table. A chain is a hold
buffer whose input is not driven by another hold buffer, together with the hold
buffers behind it.

.. list-table::
   :header-rows: 1

   * - endpoint kind
     - 1.0 buffers
     - 1.0 chains
     - 1.1 buffers
     - 1.1 chains
   * - line-buffer SRAM pin
     - 295
     - 196
     - 335
     - 219
   * - partition input pin (all ``scan_in``)
     - 15
     - 15
     - 15
     - 15
   * - scan input (``SI``)
     - 576
     - 568
     - 581
     - 572
   * - flop ``D`` or clock gate enable
     - 378
     - 161
     - 378
     - 161
   * - output port
     - 68
     - 53
     - 68
     - 53
   * - unclassified
     - 0
     - 0
     - 0
     - 0
   * - total
     - 1,332
     - 993
     - 1,377
     - 1,020

Of the buffers on paths to bank pins, 243 (1.0) and 283 (1.1) reach only write
data, address, mask or enable pins, 52 in both reach only read address or
enable pins, and none reach both. The flop kind holds ``D`` pins of scan flops
and the ``ENA`` pins of 18 bank clock gates.

The 1.1 top holds every 1.0 hold buffer under the same name and kind, plus the
45 that the ECO's hold repair inserted (40 on paths to bank pins, 5 to scan
inputs). The ECO's other new cells are named ``eco_cell_<N>`` and are not hold
buffers.

The release 1.0 closure record gives 968 hold buffers (942 after the clock
tree, 26 after global routing). Those figures are the first ``RSZ-0032`` lines
of each stage's log. After the tree, the setup repair inserted 8 and the hold
repair 934, which make 942. After global routing the setup repair inserted 26
and the hold repair another 364 that the record leaves out::

    [INFO RSZ-0032] Inserted 26 hold buffers.
    ...
    [INFO RSZ-0032] Inserted 364 hold buffers.

8 + 934 + 26 + 364 = 1,332, which is exactly the count in the 1.0 netlist.
The record's endpoint figures (576 at ``SI``, 161 at ``D``, 132 at bank inputs
and 15 at ``scan_in``) are counts of buffers whose own output drives such a pin
directly, and they are reproduced exactly on the 1.0 netlist. The other 448
buffers drive further hold buffers (339) or combinational cells (109), which
the precedence above then assigns. The record's 1,021 chains could not be
reproduced, since 993 chains were found in 1.0 and 1,020 in 1.1.

Idle power
----------

The idle testbench (``tests/idle/idle_tb.sv``) runs the sample clock at 909 ps
and ``apb_pclk`` at 10 ns, releases both resets after 64 sample cycles, waits
for ``STATUS.SMP_RESET`` to fall and sets ``CTRL.ENABLE`` with an APB write. The
strobe ``smp_period`` stays periodic (every 256 cycles) with all samples at 0,
``trig_event``, ``scan_en`` and ``test_mode`` stay low and ``out_ready`` high.
After 1,000 settle cycles a VCD of 2,000 sample cycles (1,818 ns) is written.
The final netlists of both levels run in Verilator with the kit's cell models
read by Yosys from Liberty, the models in ``models/`` and the clock gate model
for every gate flavor, as in the scan check. The build took 796 s and the run
about a second.

Power is reported by the layout tool's ``report_power`` at TT (the kit's TT
NLDM Liberty of all three Vt, ``fakeregfile_128x64.lib``) with the TT
parasitics, after ``read_vcd -nets`` of the window. In the top section the
top's netlist is linked with the partition's view ``nile_chan_tt.lib``, which
carries no power, and the four copies' own report (0.000 mW, the switching of
the top nets they drive) is taken off the macro group and the total. The flat
section links the partition's netlist under ``u_chan0`` to ``u_chan3`` and
reads its TT parasitics under each copy.

.. list-table:: Idle power at TT, mW (run ``release11-idle-power``)
   :header-rows: 1

   * - group
     - top and banks, partitions excluded
     - whole block, flat
   * - clock network
     - 1.853
     - 1.981
   * - sequential
     - 2.403
     - 2.438
   * - combinational
     - 0.015
     - 0.137
   * - macro (banks)
     - 2.062
     - 2.578
   * - total
     - 6.334
     - 7.134

Every pin took its activity from the VCD (55,355 of 55,355 pins in the top
section, 420,379 of 420,379 flat), so no net was left at a default activity.
The bank macros draw leakage alone, because none of the 32 bank clock pins
(``wclk`` and ``rclk`` of each bank) toggled in the window. Release 1.1 has no
``u_linebuf.u_branch_gate.u_icg``, so those counts are reported without the
comparison. The flat macro group also holds the partitions' SRAMs (0.516 mW of
leakage).

These figures are not comparable with sign-off's 122.36 mW. Sign-off reports
the bench's ``workload`` test at TT with activities counted in its own
simulation and set on every pin, and it reads the partitions as macros whose
view carries 16.88 mW each from the partition's own run, so its macro group
alone is 117.77 mW.

A first build without ``--trace-underscore`` left out every net named
``_<N>_``, and the flat section then had 254,038 of 420,379 pins at the default
activity. The option is now part of the simulator command.

Bad inputs
----------

``check-hold-buffers-bad`` passed because both of its runs failed: a top with
an unknown cell (``hold_buffers: FAIL unknown cell MYSTERYx1_ASAP7_75t_R``) and
the 1.1 top under limits of 100 buffers and 10 bank buffers (``FAIL 1377 hold
buffers, over the limit of 100``). ``check-idle-power-bad`` passed because a VCD
without the design's nets failed (``FAIL clock toggles: the VCD holds no signal
for 33 pins``) and no power was reported from it.

What was not checked
--------------------

- The failure of ``check-idle-power`` on a bank clock edge without an edge of
  the branch gate can only act on the next release, because release 1.1 has no
  ``u_linebuf.u_branch_gate.u_icg``. It was not seen to fail on a netlist with
  the gate.
- The activity comes from a simulation without cell delays, so glitch power is
  left out, and the hold buffers do not delay anything in it.
- The hold count reads cell pins from the SS Liberty and does not time the
  paths, so a buffer is classed by where its fanout goes, not by which path
  needed it.
