Top timing views against the layout
===================================

Run ``release11-handoff-views`` wrote the top's hand-off views of release 1.1
(commit 664f3e9, stage ``16_eco_final``, sign-off runs ``nile_idm_eco`` and
``nile_chan``) and compared them with flat timing in ``make handoff-arcs``.
Every figure is in ps, and optimism is the amount by which a view promises
more than the flat layout delivers. The limit is 5 ps.

Causes and fixes
----------------

The model writer leaves the on-chip variation derates (late 1.05, early 0.95)
out of clock-to-output arcs, while the timer in the same session applies them.
On ``out_valid`` at SS the session timed 680.9 max and 588.5 min with its own
extraction, and the old view held 648.8 and 620.3. The written Liberty marks
early arcs with an ``sdf_cond``, as its header says. The views now have the
delay tables of these arcs scaled by the derates of the constraints, and their
transition tables are kept. No output is reached through a line-buffer SRAM
(20 instances, 1280 output pins, no constrained path in any mode or corner),
so the SRAM derate of 0.90 and 1.10 needs no factor of its own.

The hold arcs were optimistic because the view session extracted its own
parasitics. For ``smp_period`` to ``u_ingress.frame_period`` at SS the capture
clock arrived at 385.9 with that extraction, at 394.8 with sign-off's SPEF
in the same tool and at 394.9 in flat timing, and the hold requirement was
215.7, 226.9 and 227.1. The top's view sessions now read sign-off's SPEF of
their corner.

Results
-------

================  =====  =================  =================
Arc               Delay  Before (SS / FF)   After (SS / FF)
================  =====  =================  =================
setup             max    1.1 / 0.2          0.7 / 0.2
hold              min    18.8 / 10.1        3.7 / 1.8
clock-to-output   max    42.1 / 25.8        0.9 / 0.4
clock-to-output   min    40.9 / 20.8        12.3 / 5.0
================  =====  =================  =================

The largest optimism is the same in ``func`` and ``shift`` mode. Writing the
six views took 4 to 5 s each.

What is left
------------

Eight arcs still fail at SS, the min clock-to-output of ``scan_out[3]``,
``scan_out[19]``, ``scan_out[35]`` and ``scan_out[51]`` (10.5 to 12.3). Their
paths start at ``u_fft.u_delay_1.write_address[3]`` inside each partition, and
the error lies in the partition's own view. With sign-off's SPEF the top
reaches ``u_chan0/scan_out[3]`` 303.5 after ``u_chan0/clk_smp`` with a slew of
50.2, while flat timing reaches the partition's output buffer ``_319_`` after
298.4 with a slew of 32.8, which also slows the next top buffer ``hold13646``
from 30.5 to 33.7. The max arcs of these ports are pessimistic by about 12.6.
The partition's views must stay as they are, so this class is not fixed here.

The clock tree path arcs of the views were not compared, nor were the TT
views, since flat timing runs at SS and FF only.
