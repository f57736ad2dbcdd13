Release 2.0: release 1.4 folded into the sources
================================================

Release 1.4 was built as a metal-only change on the routed 1.3 top, with its
RTL, bench and model as patches applied to a copy of the sources. Release 2.0
starts from that function, so the patches were applied to the sources
themselves at commit 7f62f1e: the one changed line of ``idm_frame`` (every
refused trigger after the hold-off counted in ``TRIG_IGNORED``) and the
release 1.4 model. The bench is the locked release 1.4 bench. The ECO stages,
the patches and the release 1.4 configuration left the sources, and stay at
commit 0af8949, from which release 1.4 is rebuilt.

Before any other change, the folded RTL was proved equal to the routed 1.4
top's netlist (``nile_idm_eco/final/nile_idm.v`` of the clean 1.4 build), with
the partition as its SS timing view and the release 1.4 synthesis stages as
hints, by the same equivalence job that ``make equiv-chan`` runs (run
``release20-fold``). The proof passed with ``scan_en`` held at 0. The 172
spare flops of the top reach no compared point and stay unpaired. The
checker's own log lines are kept with the tools' log excerpts.

The locked bench passed on the folded RTL at 833 ps (``signoff run
signoff/nile_idm.toml --only lock,design,bench``, run ``release20-fold-bench``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 7 s
    PASS  bench        16 of 16 items passed, 48 s
    figures: bench_line_cycles=256 bench_cycles=1.4068e+05 bench_line_latency_cycles=283

Frame end
---------

The bench accepts a trigger from 540 cycles after the last line's strobe and
refuses one up to 510 cycles after it. A probe bound into ``idm_frame`` in the
``workload`` run read the cycle at which the frame state returns to idle, in
the frame's own cycles, where the trigger and the strobe each pass one input
register, so the count holds at the pins too::

    PROBE frame_end 3 lines, idle 534 cycles after the last line's strobe
    PROBE frame_end 32 lines, idle 534 cycles after the last line's strobe

Release 1.4 therefore ends its frame 534 cycles after the last line's strobe,
and at most 6 cycles can be added ahead of the steering flops. The probe was a
scratch file of the build folder and is not kept.
