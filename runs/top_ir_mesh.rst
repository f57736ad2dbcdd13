Top IR drop and the upper mesh
==============================

The first whole sign-off of the top passed every layout and timing check but
the static drop. Fed over its M9 straps, as the configuration still does,
VSS dropped 1.72% against the top's share of 1.5%::

    fail drop/VSS: 1.7237 % (at most 1.5), 12.1 mV at clkbuf_3_8__f_clock_branch_top_net (279.45, 36.99)

The worst place lay in the bank array, which draws 48 mW of the top's
122 mW. The rule on single-cut stacks lets the M8 straps reach the M6 straps
only through one cut at each crossing with an M7 strap, and the M7 straps
stood 2.56 um apart for each net. The M7 straps now stand 1.28 um apart (VSS
eight tracks after VDD, both on tracks with k mod 4 = 1), and the M8 and M9
straps 6 um apart instead of 10. Six still divides the 30 um bump pitch, so
every VDD and VSS bump site of the integration notes stays on a crossing of
an M8 and an M9 strap of its own net.

.. list-table::
   :header-rows: 1

   * - mesh
     - fed over
     - VDD drop
     - VSS drop
   * - M7 2.56 um, M8 and M9 10 um
     - M9 straps
     - 1.466%
     - 1.724%
   * - M7 1.28 um, M8 and M9 6 um
     - M9 straps
     - 0.822%
     - 0.832%
   * - M7 1.28 um, M8 and M9 6 um
     - 60 bump sites a rail
     - 1.273%
     - 1.249%

The last row came from a trial configuration that adds the feed points the
flow writes (``build/nile_idm/final/nile_idm.power.toml``) to the top's own.
The worst points then lie at the partitions' M6 pins, so the sum with the
partition's 0.344% is about 1.6% against the limit of 2% per rail. The denser
mesh routed clean after a second router pass, and the kit's DRC deck passed.
Setup at SS fell from +95.3 to +84.7 ps and FF hold from +12.1 to +10.9 ps.
