Clock trunks on the clock layers
================================

The clock-layer rule (``scripts/rule_clock_layers.py``) failed on the layouts
from b7e643b: 8 pieces below M5 in ``nile_chan`` (longest 0.729 um from a pin)
and 39 in ``nile_idm`` (longest 3.554 um).

Cause
-----

- ``set_routing_layers -clock`` holds a clock net to M5 and up only while it
  reaches no clock pin of a register or macro, and an ICG's ``CLK`` pin counts
  as one. The top hangs its 32 macro clock gates on nets one level above the
  register leaves, so those trunk nets were routed as leaves, with M4 runs of
  up to 3.5 um between the bank columns.
- Where two stages of a trunk net stand a few rows apart, the global router's
  pin guides on M1 to M4 overlap and the detailed router joins the pins there
  (``clknet_5_0__f_clk_smp``: 0.729 um of M2 and M3; ``clknet_0_clk_smp`` and
  ``_098_`` beside the fixed root gates: 0.51 to 0.55 um).

Change
------

- ``hang_macro_gates`` (``flow/common/clock.tcl``) feeds each macro gate
  through a buffer of its own (``clock_macro_buffer``) placed beside the gate,
  driven from the same net as before. The trunk net then reaches only buffer
  inputs and is held to M5 and up; the short net from the buffer to the gate
  stays within the stub length.
- ``gather_close_clock_stages 3.0`` moves each tree buffer whose input lies
  within 3 um of its driver's output up against the driver (``nile_chan``: 8
  moved, ``nile_idm``: 2), so the router's join on the lower layers stays
  within the stub length.
- Both are called in ``flow/9_clock_tree.tcl``. Driving the gate buffers from
  two levels above the leaves instead put up to 24 loads on a level-2 net;
  the top then missed setup by 4.1 ps at SS (``u_handshake``) and was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - level
     - clock-layer rule
     - setup SS, before / after
     - hold FF, before / after
     - sign-off slack, electrical, clocks, routing, drc
   * - ``nile_chan``
     - PASS, 19 trunks, longest stub 0.448 um
     - +15.4 / +17.1 ps
     - +10.8 / +8.9 ps
     - all pass (``build/signoff/clk_chan``)
   * - ``nile_idm``
     - PASS, 60 trunks, longest stub 0.364 um
     - +84.7 / +74.9 ps
     - +10.9 / +5.0 ps
     - all pass (``build/signoff/clk_top``)

``make -k check-rules`` gives PASS overall (padding and reserved tracks still
pass). The ``before`` figures are those of the recorded sign-off runs. The
whole sign-off has not been run again on these layouts.
