Nile-IDM integration notes
==========================

Nile-IDM is delivered as a hard block for the cell sorter ASIC: the top GDS
with the four channel partitions merged, the partition GDS and abstract, the
scan-inserted netlists, timing views and SDC by mode. This page gives what you
need to place and connect the block on the chip.

Placement and pins
------------------

The block is a 1.6:1 rectangle, wide side horizontal. Its ports sit on the
edges that face their neighbours.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - neighbour
     - budget
   * - west
     - ``smp_data0`` to ``smp_data3``, ``smp_period``, ``rst_smp_n``
     - ADC interface block, adjacent
     - input 320 ps
   * - southwest corner
     - ``clk_smp``
     - ADC interface block
     -
   * - north
     - ``trig_event``
     - cell-event detector
     - input 400 ps
   * - north
     - ``apb_*``
     - APB interconnect
     - input and output 4.0 ns
   * - east
     - ``out_*``
     - image classifier, across the die
     - output 450 ps, ``out_ready`` input 450 ps
   * - south
     - ``scan_*``, ``test_mode``
     - scan controller
     - 40% of the shift period

Every port is registered or buffered in the block's edge ring. Budgets count
from the mean clock arrival at the block's registers.

Clock
-----

``clk_smp`` enters at the southwest corner pin and reaches every sink within
600 ps at SS with a skew of at most 100 ps, so the neighbours can balance to
the block with a single latency figure. ``apb_pclk`` is asynchronous to it.

Routing keep-outs
-----------------

One M7 track in four is reserved for chip routing across the block. M7 tracks
lie at x = 0.016 + 0.064k um from the block's left edge, and track k is
reserved where k mod 4 = 3. The block has no shape or pin within 0.048 um of a
reserved centreline (0.088 um for shapes wider than 0.032 um), so a 0.032 um
chip wire on a reserved track keeps the LEF's spacing. M8 and M9 carry the
block's power mesh.

Power
-----

The block takes VDD and VSS through M9 bumps on two square lattices of 30 um
pitch. VDD bumps sit at (15 + 30i, 15 + 30j) um and VSS bumps at (30i, 30j) um
from the block's lower left corner, for every site inside the die. The block's
IR figures assume this feed. The static drop is at most 1.5% at the top and
0.5% inside a partition, 2% per rail in total.

Resets and test
---------------

``rst_smp_n`` must stay low for at least 48 ``clk_smp`` cycles and
``apb_presetn`` for at least 4 ``apb_pclk`` cycles. Both are synchronized inside.
In scan shift both clocks run at 200 MHz, ``scan_en`` and ``test_mode`` are high,
and the 72 chains of at most 400 flops each run from ``scan_in`` to ``scan_out``.
The scan flops have only an inverting output, so a chain inverts its data when
it holds an odd number of flops.
