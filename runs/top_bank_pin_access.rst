Top detailed route at the bank pins
===================================

The first routed top left 3,698 router violations, all but a few within 0.1 um
of the west edges of the second and third bank columns (x = 244.5 and
261.8 um). Most were M4 spacing and shorts between a bank's signal pin wires
and the ends of its own M4 supply pins::

    Short  net:_02312_ net:VSS  (244.5600, 2.4000) - (244.5850, 2.4240) on Layer M4

Each bank pin is a 0.024 um square on the macro edge, and the bank's supply
pins start 0.048 um inside it. The columns were placed on the 0.054 um site
grid alone, so an M5 track crossed the middle of the pins of those two columns.
The router then put its M4 to M5 vias inside the pins, and their M4 pads
reached the supply pins. The first and last columns, whose tracks ran along
the pin edge or outside it, had few violations. The partition's SRAMs had the
same luck and routed clean.

An M4 blockage over the free strip inside each bank edge was tried first. It
shut the pins in and gave 12,966 violations, so it was taken out. The bank
columns are now placed on the nearest site at which an M5 track runs along the
bank's west edge (``on_edge_track`` in the floorplan helpers), which moves each
column by at most 0.2 um. The router is also called again from the wires left
while violations remain.

.. list-table::
   :header-rows: 1

   * - run
     - bank column x (um)
     - violations
   * - first route
     - 227.178, 244.512, 261.846, 279.180
     - 3,698
   * - M4 strips blocked
     - as before
     - 12,966
   * - columns on edge tracks, one pass
     - 227.340, 244.620, 261.900, 279.180
     - 54
   * - second pass
     - as before
     - 0

Global routing ended without overflow in every run. The tightest gcell lies
between the bank columns at 118% of what detailed routing can fill, so the bank
region has little room left for more logic. The partition's SRAMs were not
moved to the same rule, since they route clean where they stand.
