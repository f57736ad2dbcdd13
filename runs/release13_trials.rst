Release 1.3: trials for the spare cells
=======================================

These runs decided how the spare cells of release 1.3 are clocked, placed and
budgeted. The plan's section Spare cells gives the result.

Reach at SS (run ``release13-spare-reach``)
-------------------------------------------

``scripts/spare_reach.py`` timed a path through each kind of spare gate at SS
on the flow's wire model, with the wire out to the spare and back of the same
length, and with one ``bufl`` on the way back. At 10% of the period (90.9 ps)
the largest distance is 25 um each way::

    distance_um  worst_gate_detour_ps  with_buffer_ps  worst_gate
           20.0                  67.0            75.8  INVx1_ASAP7_75t_R
           25.0                  84.2            87.9  INVx1_ASAP7_75t_R
           30.0                 100.9            99.0  INVx1_ASAP7_75t_R
    spare_reach: largest distance within 90.9 ps, one buffer allowed: 25 um each way

``scripts/spare_slack.py`` on the release 1.2 sign-off runs counted the setup
endpoints with less slack than a spare gate (30 ps) and less than a gate with
the full detour (120.9 ps): 18 and 871 of 6,011 in the partition, 766 of them
in ``u_fft``, and 0 and 74 of 5,686 at the top.

Spare flops on the APB clock (run ``release13-trial-apb-spares``)
-----------------------------------------------------------------

The first trial took each partition spare flop onto the clock net of its
nearest register and hung the top's 94 spare flops on ``apb_pclk``, then ran
both levels to global route from the release 1.2 stages.

.. list-table::
   :header-rows: 1

   * - figure at global route
     - partition 1.2
     - partition trial
     - top 1.2
     - top trial
   * - groups, spares
     - -
     - 21, 357
     - -
     - 47, 799
   * - worst setup at SS
     - +14.5 ps
     - +18.8 ps
     - +46.2 ps
     - -32.9 ps
   * - worst hold at SS / FF
     - +36.5 / +11.6 ps
     - +41.8 / +13.7 ps
     - +38.7 / +15.0 ps
     - +37.7 / +15.0 ps
   * - overflow
     - 0
     - 0
     - 0
     - 0
   * - hold buffers added at global route
     - 143
     - 90
     - 298
     - 359

The partition was clean. At the top the ``apb_pclk`` tree grew from 9 to 102
buffers to reach spares across the die, its latency rose from about 82 ps to
260 to 273 ps, and the joint build with the register tree put the root 23 um
further west. The branch gate stacked on the root then took the setup miss on
its test enable. The top's clock stage had first stopped on the restitch,
which counted the spare flops as scan flops.

Steering and the bank column gaps held no group, because the pin bands were
kept 3 um wider than the hold buffer space, and 730 sample points there were
up to 74.9 um from a spare. In the partition 15 points were out of reach.

Tied clocks (run ``release13-tied-flop``)
-----------------------------------------

A copy of the release 1.2 partition's final layout with one SDFHx1 spare whose
CLK, D, SI and SE sit on a TIELO cell, and a NAND2 spare on the same tie, was
given to ``signoff run --only constrained,structure``::

    PASS  structure    6 of 6 items passed, 20 s
    PASS  constrained  19 of 19 items passed, 156 s

The timer's own ``check_setup`` lists such a flop as an unclocked register pin.
The spare flops are tied from here on.
