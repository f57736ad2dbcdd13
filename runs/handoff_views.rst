Top timing views against the layout
===================================

Run ``release11-handoff-views`` wrote the top's hand-off views of release 1.1
(commit 664f3e9, stage ``16_eco_final``, sign-off runs ``nile_idm_eco`` and
``nile_chan``) and compared them with flat timing in ``make handoff-arcs``.
Every figure is in ps, and optimism is the amount by which a view promises
more than the flat layout delivers. The limit is 5 ps.

How the views are written
-------------------------

The abstract of the top is written from its final database, as before. Each
timing view (``func`` and ``shift`` mode, SS, TT and FF corner) is written in
a session of its own from the flat layout. The session links the top's final
netlist with the partition's, reads sign-off's SPEF of the corner for the top
and, with ``read_spef -path``, for each of ``u_chan0`` to ``u_chan3``, and
takes the views constraints. The clock-to-output arcs are then scaled by the
constraints' derates, since the model writer leaves them out of these arcs
alone. The partition's own views are not read, and they are written as before.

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

The min clock-to-output arcs of ``scan_out[3]``, ``[19]``, ``[35]`` and
``[51]`` were reported optimistic by up to 12.3 at SS and 5.0 at FF, but the
error lay mostly in the flat timing. Their paths leave each partition through
the buffer ``_319_``, whose net carries 1.98 fF of coupling on the partition's
port node in the partition's SPEF. When OpenSTA reads that SPEF with
``-path``, it drops every coupling cap on a port node, so the flat session saw
3.57 fF on ``_319_`` where the layout has 5.56 fF:

=======================================  ====  ==========  ========
Session on the same netlists and SPEF    Load  Slew _319_  Arrival
=======================================  ====  ==========  ========
OpenSTA, ``read_spef -path``             3.57  32.8        520.3
OpenSTA, ``-keep_capacitive_coupling``   5.56  48.0        531.8
Layout tool, ``read_spef -path``         5.56  48.0        531.7
=======================================  ====  ==========  ========

Arrival is at ``scan_out[3]``, rising, with the early derate and a clock slew
of 20. The flat timing now reads every SPEF with
``-keep_capacitive_coupling``, and no coupling cap is lost at a boundary.
Against that timing the views written from the partitions' views still left
the min clock-to-output of ``scan_out[0]`` and ``scan_out[16]`` 4.9
optimistic at SS and the hold of ``scan_in[32]`` into ``u_chan2`` 3.7
optimistic. Writing the
views from the flat layout takes the partition's view out of these paths.

Results
-------

Largest optimism over both modes, before (partitions' views, flat timing that
drops boundary coupling) and after (flat-written views, flat timing that keeps
it):

================  =====  =================  =================
Arc               Delay  Before (SS / FF)   After (SS / FF)
================  =====  =================  =================
setup             max    0.7 / 0.2          0.5 / 0.2
hold              min    3.7 / 1.8          0.8 / 0.3
clock-to-output   max    0.9 / 0.4          0.9 / 0.4
clock-to-output   min    12.3 / 5.0         -0.3 / -0.1
================  =====  =================  =================

The comparison passes 2224 arcs in each mode and corner, and the largest
optimism is the same in ``func`` and ``shift`` mode. Its verdict reads::

  PASS: 8896 arcs are compared and none is optimistic by more than 5 ps.

The flat-written views hold the same 567 pins and 1120 timing arcs as those
written from the partitions' views, with no pin attribute changed. Their clock tree path arcs
of ``clk_smp`` are within 1 of the old ones (SS min 332.2 to 390.9, max
398.1 to 463.3 over the table), and those of ``apb_pclk`` are unchanged.
``make handoff-arcs-bad`` still fails both bad views (``trig_event`` setup
20.4 optimistic, and the cut view cannot be compared). OpenSTA and the layout
tool read all six views, the latter with the abstract. The partition's views
and abstract, written again at every corner, are byte for byte the same as
before.

A flat view session took 12 to 18 s, against 4 to 5 s from the partitions'
views, and the abstract session took 3 s.

What is not checked
-------------------

The TT views were not compared, since flat timing runs at SS and FF only. The
clock tree path arcs were compared with the old views and not with flat
timing. The checks' flat timing and idle power also read the partition's SPEF
with ``-path``, but in the layout tool, which keeps these caps as the table
shows.
