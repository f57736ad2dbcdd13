Hold margins by path class
==========================

The layout repairs hold with one margin per stage, 20 ps after the clock tree
(``cts_hold_margin``) and 20 ps after global routing (``route_hold_margin``).
These runs measure, endpoint by endpoint, how far the layout timer's hold slack
at those stages sat from the slack of the routed release 1.0 top, so that each
class of path can get its own margin. Every figure is at the FF corner, in ps,
and a negative difference means the layout timer was optimistic.

Inputs
------

Both runs read the release 1.1 build (commit 664f3e9) with ``make hold-margins
MARGIN_BUILD=<build of 664f3e9>``. The constraints are unchanged since that
commit.

.. list-table::
   :header-rows: 1

   * - Session
     - Timer
     - Design and parasitics
     - Constraints
   * - ``global_route``
     - router (its own timer)
     - ``nile_idm/pnr/10_global_route.odb``, ``estimate_parasitics -global_routing``
     - ``nile_idm.sdc`` alone (both test controls free), FF only
   * - ``clock_tree``
     - router (its own timer)
     - ``nile_idm/pnr/9_clock_tree.odb``, ``estimate_parasitics -placement``
     - as above
   * - ``top_func``, ``top_shift``
     - router (its own timer)
     - ``signoff/nile_idm/layout/final.v`` and ``parasitics/FF.spef``, with ``nile_chan/views/nile_chan_ff.lib``
     - ``nile_idm.func.sdc``, ``nile_idm.shift.sdc``
   * - ``flat_func``, ``flat_shift``
     - router (its own timer)
     - as above, with ``signoff/nile_chan/layout/final.v`` and its ``FF.spef`` under u_chan0 to u_chan3
     - as above

The stage sessions load the databases as the stages do, with the port budgets
taken from the built tree, and they reproduce the stages' own FF hold report
(apb_pclk 20.1 and clk_smp 20.0 after global routing, 20.7 and 19.9 after the
clock tree). The routed sessions load the design as the flat check does, so the
routed top was timed by the router's timer, which is what the project's checks
use. The worst routed hold slack was 13.7 ps with the partition views and 6.7 ps
flat, both in clk_smp.

Routed top against the stages
-----------------------------

Endpoints are paired by pin name. The func and shift results are the same but
for 8 flop D endpoints, which differ by 0.002 ps, so only func is shown. The
``Near margin`` column takes only the endpoints that had less than 40 ps at the
stage, which are the ones that the repair looks at.

Run ``release10-hold-agreement``, routed top minus ``global_route``:

.. list-table::
   :header-rows: 1

   * - Class
     - Paired
     - Mean
     - Min
     - 1%
     - 5%
     - Near margin
   * - Input-port paths
     - 298
     - -6.3
     - -28.0
     - -24.7
     - -14.2
     - -15.0
   * - SRAM inputs
     - 1280
     - -9.8
     - -21.8
     - -19.0
     - -16.0
     - -12.1
   * - Partition inputs
     - 424
     - -10.1
     - -28.4
     - -26.4
     - -22.5
     - -9.3
   * - Scan inputs (SI)
     - 1891
     - -0.6
     - -17.6
     - -4.9
     - -2.5
     - -11.6
   * - Flop D
     - 1889
     - -1.2
     - -28.0
     - -14.1
     - -5.0
     - -15.0
   * - Clock gate enables
     - 32
     - -7.4
     - -11.9
     - -11.5
     - -10.5
     - none
   * - Output ports
     - 380
     - 5.4
     - -13.5
     - -5.5
     - -3.5
     - none

The worst input-port and flop D cases are one path, from ``smp_period`` to
``u_ingress.period[1]$_SDFF_PP0_/D``, which went from 109.4 ps to 81.4 ps.

Run ``release10-hold-agreement``, routed top minus ``clock_tree``:

.. list-table::
   :header-rows: 1

   * - Class
     - Paired
     - Mean
     - Min
     - 1%
     - 5%
     - Near margin
   * - Input-port paths
     - 298
     - -5.5
     - -31.3
     - -26.6
     - -17.6
     - -21.3
   * - SRAM inputs
     - 1280
     - 4.3
     - -54.9
     - -18.7
     - -12.2
     - -7.2
   * - Partition inputs
     - 424
     - 0.8
     - -75.3
     - -60.3
     - -43.9
     - -2.0
   * - Scan inputs (SI)
     - 1891
     - 0.1
     - -32.5
     - -8.2
     - -2.6
     - -21.3
   * - Flop D
     - 1889
     - 0.2
     - -37.7
     - -14.8
     - -7.9
     - -18.4
   * - Clock gate enables
     - 32
     - 1.9
     - -11.4
     - -9.9
     - -5.7
     - none
   * - Output ports
     - 380
     - 7.9
     - -10.7
     - -5.6
     - -2.4
     - 20.1

Note that global routing repaired the design between the two databases (1294
buffers for slew and load, 26 for hold), so the clock tree figures hold that
repair as well as the change of wire model.

Flat timing against the partition views
---------------------------------------

Each partition pin takes the worst hold slack of the paths through it. With the
views, an input pin is the view's own hold check and an output pin takes its
top loads. Flat, an input takes its loads inside the partition and an output its
loads outside. Clock pins are left out.

Run ``release10-flat-partition-hold``, flat minus top with partition views
(func and shift equal):

.. list-table::
   :header-rows: 1

   * - Class
     - Paired
     - Mean
     - Min
     - 1%
     - 5%
     - Slack at min
   * - Into partitions
     - 424
     - -1.5
     - -8.7
     - -8.6
     - -7.6
     - 33.1
   * - Out of partitions
     - 420
     - 0.8
     - -1.5
     - -1.2
     - -1.0
     - 176.3

The largest losses into the partitions are at the scan inputs (``u_chan0/scan_in[0]``
went from 41.7 ps to 33.1 ps).

Unpaired and unchecked
----------------------

Every endpoint of the routed top was paired. The stage sessions time both test
controls free, so 1715 scan enable (SE) pins and the 32 clock gate test enables
are hold endpoints there and constants at sign-off. These 1747 endpoints are
also the input-port paths that have no partner.

The following were not measured:

* The release 1.1 top after its ECO, since the stage databases are those of
  release 1.0.
* The SS corner, and the detailed route and final stages on their own.
* The partition's own stages, because the partition views stand for them here.

Sign-off's SPEF leaves 12 drivers of the top without parasitics: the ports
``apb_paddr[0]``, ``apb_paddr[1]``, ``apb_penable`` and ``apb_pprot[0]`` to
``apb_pprot[2]``, and six tie cells. Their port paths are timed without a wire.
The flat sessions leave 368 drivers without parasitics, and these were not
examined. Sign-off's SS, TT and FF SPEF files are the same extraction, so
the FF corner differs from SS only in the cell views.

Margins for the next release
----------------------------

Each margin for global routing below is the measured worst optimism, rounded
up, plus what changes after that stage and is not in the comparison.

.. list-table::
   :header-rows: 1

   * - Class
     - Margin (ps)
     - Reason
   * - Input-port paths
     - 35
     - -28.0 worst, plus detailed routing at the ports and the six APB port nets that sign-off leaves without parasitics
   * - SRAM inputs
     - 30
     - -21.8 worst, plus the typical-only SRAM views, whose hold checks the early derate does not scale
   * - Partition inputs
     - 40
     - -28.4 worst, plus -8.7 from flat timing
   * - Scan inputs (SI)
     - 20
     - -17.6 worst
   * - Flop D
     - 20
     - -14.1 at 1% and -1.5 from flat timing out of the partitions. The -28.0 worst is the input-port path above
   * - Clock gate enables
     - 15
     - -11.9 worst
   * - Output ports
     - 15
     - -13.5 worst

The clock tree margin can stay at 20 ps. It is further off at the SRAM and
partition inputs (-54.9 and -75.3), but near the margin it is within -21.3, and
global routing repairs again on better wires.
