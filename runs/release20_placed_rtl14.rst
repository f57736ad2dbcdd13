Release 2.0: the release 1.4 RTL placed at 833 ps
=================================================

Both levels were synthesized and placed from the release 1.4 RTL with
``clk_smp`` at 833 ps, at commit 7898979 with the constraint changes below in
the working tree. The runs were ``make synth-chan synth-top``, ``make
place-chan`` and ``make place-top`` (stages 1 to 7, 8 threads), and ``make
check-placed-flat`` from ``scripts/placed.mk``. The top was placed on the
routed release 1.4 partition's views, copied into ``build/views14``, because
the 2.0 partition is not routed yet::

    make place-top CHAN_VIEWS=build/views14 -o build/views14/nile_chan_ss.lib \
      -o build/views14/nile_chan_ff.lib -o build/views14/nile_chan_tt.lib -o build/views14/nile_chan.lef

The ``-o`` options are needed. Without them make rebuilds the views from the
2.0 partition, which routes the partition and overwrites the copy.

Constraints
-----------

The crossing bound between ``clk_smp`` and ``apb_pclk`` follows the functional
sample period (833 ps) in every mode. In the flow's own mode ``scan_en`` into
the APB flops is now bounded by ``set_max_delay`` to 60% of the 5 ns shift
period plus its 333 ps input delay, as shift mode would budget the port. Hold
on these paths, ``scan_in`` and the chains are unchanged. At placement the
worst hold slack into a scan input (SI) is +20.8 ps at ``clk_smp`` and +39.5 ps
at ``apb_pclk``, on the same timer as before.

Cell counts and utilization
---------------------------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - registers
     - area (um²)
     - SLVT at synthesis
     - placed standard cells (SLVT)
     - taps
     - utilization at global placement
   * - ``nile_chan``
     - 20,412
     - 2,880
     - 4,115.1
     - 3,285 (16.1%)
     - 22,032 (964, 4.4%)
     - 1,581
     - 57.4% (floorplan check, 54 +/- 4%; 1.4 read 56.5%)
   * - ``nile_idm``
     - 7,378
     - 1,908
     - 5,471.0
     - 294 (4.0%)
     - 14,481 (0)
     - 8,744
     - 72.2% with SRAMs and partitions

Synthesis estimates that the partition misses 833 ps by 23 ps and the top by
8 ps (FLOW-040). The placed SLVT share is well under the 25% limit.

Placed timing
-------------

Setup at SS with OCV and uncertainty, ideal clocks, on the placement estimate.
Each level's figures are from its own session on ``7_global_place.odb``, which
agrees with the stage report. The flat run links the placed partition netlist
four times under the placed top, at SS in ``func``.

.. list-table::
   :header-rows: 1

   * - level
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - worst path
   * - ``nile_chan``
     - -15.7
     - -150.6
     - 34
     - ``u_fft.u_twiddle_1.cosine[2]`` to ``im_cosine[34]``
   * - ``nile_idm``
     - -27.7
     - -27.7
     - 1
     - ``out_ready`` to ``u_frame.read_pointer[2]``
   * - flat
     - -27.7
     - 
     - 185
     - ``out_ready`` to ``u_frame.read_pointer[2]``

Every level is within the part 1 target of -42 ps. In the partition, 19 of
the 20 worst endpoints are outputs of the twiddle products in ``u_fft``
(``u_twiddle_1`` and ``u_twiddle_2`` most), and one is the coefficient SRAM
read into ``u_capture.fft_data_q[17]`` (-4.0 ps). At the top, only
``out_ready`` into ``u_frame.read_pointer`` fails. The next endpoints, from
+8.3 ps, are ``scan_en`` into the sample-clock flops of ``u_steer``,
``u_linebuf``, ``u_readout`` and ``u_frame``.

The flat run keeps the clocks ideal, because neither level has a tree and
propagation over the bare clock nets gave slews near 3 ns and -13 ns of slack.
The 732 nets without parasitics are spare cell outputs, tie nets and unused
SRAM read bits.

Scan enable
-----------

On the same placed top, the old and new constraints read as follows::

    old: scan_en -> u_handshake.held_data[48]/SE  -36.2 ps  (38 failing endpoints, TNS -809.3 ps)
    new: scan_en -> u_handshake.held_data[48]/SE  +2464.0 ps (1 failing endpoint, TNS -27.7 ps)

.. list-table::
   :header-rows: 1

   * - ``scan_en`` tree on the top (buffers, um²)
     - old constraints
     - new constraints
   * - after global placement, each placed with its own constraints
     - 238, 33.4
     - 238, 34.3
   * - after the setup repair of detailed placement, same placement
     - 384, 45.3
     - 287, 34.9

The global placement frees nothing, since the same tree also reaches the
sample-clock flops, which keep 500 ps after their 333 ps input delay and
set the tree's depth. The repair at detailed placement puts 97 fewer buffers
(10.4 um²) on the enable. The level as a whole did not get smaller, though.
With the new constraints the repair saw 33 failing endpoints instead of 76,
removed fewer buffers elsewhere, and ended with 884 more cells (+94.6 um²).
Stage 8 is outside ``make place-top``, so these figures come from runs in
``build/nile_idm/scan_en_ab``.

CI targets
----------

.. list-table::
   :header-rows: 1

   * - target
     - result
     - time
   * - ``make synth-chan``
     - passed
     - 6 s
   * - ``make place-chan``
     - passed
     - 9 s
   * - ``make equiv-chan``
     - equivalent
     - 10 s
   * - ``make early``
     - SIGNOFF PARTIAL on both levels, every item run passing
     - 1 min 31 s
   * - ``make floorplan-check``
     - 42 of 42 checks passed
     - 1 s

The top's early run judged no path into the partition, since CI has no
partition views. The floorplan check first failed on chain 5 (78 flops, broken), because
synthesis had put a CKINVDCx20 between ``u_fft.combine_5`` and the next scan
input and the chain trace passed only BUF and INV cells. The trace now passes
clock inverters as well, and all 42 checks pass.

Not checked
-----------

Hold was not judged at placement, since it is repaired after global routing.
The top was placed on the 1.4 partition's views, so its port timing into the
partition will change once the 2.0 partition is routed.

Synthesis at the derated clock, in the released outline
-------------------------------------------------------

Two changes followed, judged on the same 1.4 RTL (run
``release20-placed14-derate-chan``):

- The partition floorplan had sized its core from the synthesized cell area
  at 54%, so the faster 833 ps netlist widened the die from 102.816 to
  103.248 um and the top's four placements would have moved. The outline is
  now fixed at the released 102.816 by 82.620 um, and the utilization is
  judged inside it.
- Synthesis timed its estimate without the 5% OCV of the constraints, so it
  stopped each FFT class 13 to 43 ps short of the derated clock (unit runs at
  833 ps with and without the figure). With the derate in its estimate the
  partition grows by 60 um² (4,115.1 to 4,175.5 um², 20,861 cells, SLVT 15.7%).

.. list-table::
   :header-rows: 1

   * - partition, 1.4 RTL at 833 ps
     - die (um)
     - utilization at global placement
     - WNS (ps)
     - failing endpoints
   * - synthesis without the derate, core from the netlist
     - 103.248 x 82.620
     - 57.4%
     - -15.7
     - 34
   * - synthesis with the derate, released outline
     - 102.816 x 82.620
     - 57.6%
     - +19.7
     - 0

The worst placed path is now the coefficient SRAM read into
``u_capture.fft_data_q[19]`` at +19.7 ps with ideal clocks, where the routed
baseline lost 63.5 ps to the SRAM's late clock.
