Top bank clock gates
====================

Each of the 32 bank clock pins has a clock gate of its own and nothing else
behind it. The tree builder took these gates as sinks and clocked them near
the root, so in the first routed top the bank clock pins arrived about 100 ps
before the top's registers (309 ps against 425 ps, late, at SS). Hanging the
gates on the nearest register leaf instead made it worse: the placer had left
each gate beside its enable logic, up to 70 um from its bank, and an ICGx1
then delivered the edge at 760 ps.

Before the tree, each such gate is now moved just outside its bank's clock pin
and sized to ICGx4, and after the tree its clock pin is connected one level
above the nearest register leaf, where it stands in for a leaf buffer.

.. list-table::
   :header-rows: 1

   * - run
     - latest bank clock pin, SS late (ps)
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
   * - gates clocked by the tree builder
     - 425 for the registers, 309 for the banks
     - -0.6
     - 14.3
   * - gates on the nearest leaf, in place
     - 760
     - -0.6
     - 14.4
   * - gates moved, on the nearest leaf
     - 489
     - 40.2
     - 14.0
   * - gates moved, one level above the leaf
     - 459
     - 28.0
     - 13.8

The figures are the flow's own, on extracted wires. The spread over every
``clk_smp`` sink of both levels was not measured by flat timing here, so the
100 ps skew limit is unchecked.
