Top sign-off with the 20-bit partition
======================================

The top was built on the final views of the 20-bit partition (102.816 by
82.620 um), on a die of 303.696 by 189.81 um. The first whole sign-off run
failed three layout checks that the flow caused::

    fail gds/cells: 4 cells differ between the GDS and the database: u_chan2 (nile_chan) is not at its place in the GDS, ...
    fail SS: 16 of 17716 loaded nets have no or partial parasitics (unrouted or open?): scan_in[64], scan_in[65], ...

The GDS merge had named the partition's abstract by a path relative to the
project, while the layout reader looks for LEF files from the DEF's folder.
It found no ``nile_chan`` macro, made a dummy of no size, and so placed the two
mirrored partitions 82.62 um too low, on top of the others. That also gave
thousands of front-end DRC markers where they overlapped. The merge now passes
every LEF by its full path and stops when one is missing, which was seen to
fail on a missing file. The scan stitching had named the top's scan port
buffers after their ports, brackets included (``scan_in[64]_buffer``), which
the parasitics write escaped and the timer could not match. They are now named
``scan_in_64_buffer``.

.. list-table::
   :header-rows: 1

   * - check
     - first run
     - after the fixes
   * - slack: setup, hold WNS
     - +95.3 ps, +12.1 ps
     - +95.3 ps, +12.1 ps
   * - parasitics
     - 16 nets unmatched
     - pass
   * - drc
     - 68 rules broken at the misplaced partitions
     - pass
   * - lvs
     - cells differ
     - pass
   * - routing, clocks, electrical
     - pass
     - pass

The second whole run passed 27 checks and failed three. The drop over the
bank array failed, which the IR record mends. The levels check failed
because the partition's own run still fails its record check, and the record
check wants a run with ``--record`` whose row is committed. The last top
layout, with the denser mesh, was held again to power, IR, DRC, grid and slack
and to the layout and clock checks, not to a whole run.
