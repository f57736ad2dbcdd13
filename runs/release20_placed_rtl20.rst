Release 2.0: the 2.0 RTL placed at 833 ps
=========================================

The release 2.0 RTL of commit 3cd6369 (the registered coefficient read, the
butterflies' and twiddles' rounding folded into their adders, and the line
accept from a flop at the pin) was synthesized at the derated 833 ps clock
and placed on both levels with scan flops, clock gates, spares, OCV and
uncertainty in (``make layout-top`` at commit 3cd6369 with the flow changes of
the commits after it, 8 threads). The partition was placed in its released
outline and the top on the views of this partition. The flat figure is
``make check-placed-flat``, which links both placed netlists with their
placement parasitics and keeps the clocks ideal, as each level's own
placement report does.

Cell counts and utilization
---------------------------

.. list-table::
   :header-rows: 1

   * - level
     - synthesized cells
     - area (um²)
     - SLVT at synthesis
     - placed instances (taps)
     - utilization at global placement
   * - ``nile_chan``
     - 20,935 standard cells, 2,911 registers
     - 4,178.5
     - 3,464 (16.5%)
     - 23,863 (1,581)
     - 58.0% of the released core, within 54 +/- 4%
   * - ``nile_idm``
     - 7,355 standard cells
     - 5,471 with the partitions as black boxes
     - 293 (4.0%)
     - 23,522 (8,744)
     - 72.2% with the SRAMs and partitions

The partition stands at the edge of the CI floorplan check's window. Its
utilization grew from 56.5% (release 1.4 at 909 ps) by the faster adders of
synthesis at the derated clock (57.6% on the 1.4 RTL) and the 31 flops of the
coefficient stage.

Placed timing
-------------

Setup at SS with OCV and uncertainty, ideal clocks, on the placement estimate
(``7_global_place.paths.rpt`` of each level and the flat run):

.. list-table::
   :header-rows: 1

   * - view
     - WNS (ps)
     - failing endpoints
     - worst path
   * - ``nile_chan``
     - +4.8
     - 0
     - ``u_fft.u_twiddle_0.cosine[5]`` to ``u_fft.u_twiddle_0.im_cosine[29]``
   * - ``nile_idm``
     - -20.5
     - 5
     - ``u_smp_reset.g_pipeline.stage[1][4]`` to ``u_frame.state[1]``
   * - flat
     - -20.5
     - 5
     - the same top path

Every view is within the 42 ps (5% of 833 ps) that the RTL freeze allows. The
partition's next paths are the power square (``u_fft.u_butterfly_8.out_im[1]``
to ``u_power.im_square_q[38]``, +5.5 ps) and the other twiddle products
(+6.3 ps). The top's other failing endpoints are the ``TRIG_IGNORED`` counter
(``u_frame.trigger_ignored[3]`` to ``[15]``, -9.6 ps), which release 1.4's
count rule made one gate deeper. Both top paths lie inside ``u_frame``, start
and end at flops a few um apart, and are closed by the setup repair of the
detailed placement stage: the routed top reads +47.7 ps in the layout
timer, and the routed partition +8.3 ps.

Hold was not judged at placement, since it is repaired after the tree and
again after global routing.
