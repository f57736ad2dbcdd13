Release 2.1: partition area
===========================

The 2.0 partition read 58.0% at global placement, 1.5 points over release
1.4's 56.5% in the same outline (core 8,009.9 um², one point 80.1 um²). The
cause was traced by synthesizing and placing three cases, and the recovery
was made in three RTL steps, each placed and judged with setup at SS.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case (run)
     - RTL and synthesis script
     - synthesized
     - utilization
     - placed setup at SS
   * - 1.4 RTL at 909 ps (``release21-area-rtl14``)
     - commit 0af8949, no derate figure
     - 4,059.1 um², 19,812 cells
     - 56.5%
     - +17.4 ps at 909 ps
   * - 1.4 RTL at the derated 833 ps (``release21-area-rtl14-833``)
     - ``rtl/chan`` of 0af8949 with the 2.0 script
     - 4,175.5 um², 20,856 cells
     - 57.6%
     - +19.7 ps
   * - 2.0 RTL at 833 ps (``release21-area-rtl20``)
     - commit 8c33da0
     - 4,178.5 um², 20,935 cells
     - 58.0%
     - +4.8 ps

Each case was built with ``make synth-chan place-chan floorplan-check`` in a
scratch work tree. The sub-unit areas of the plan's table come from a second
synthesis run of the same RTL and script that keeps the FFT's sub-modules
apart, which costs some optimization across their edges, so its totals lie
up to 20 um² from the normal run (4,173.2 against 4,178.5 um² for the 2.0
RTL). The operator figures are synthesis's plans of its 40 largest operators
before mapping. Placed areas were summed by instance path on the global
placement database. All three cases give the recorded utilization exactly.

Of the 118 um² that the 2.0 partition places over release 1.4, 90 um²
(1.1 points) come from synthesis at the derated 833 ps on the unchanged RTL,
mostly the twelve 20x16 twiddle multipliers built for speed (+68 um²), the
butterflies (+14), the bin gain multiply (+8) and the power squares (+5). The
other 28 um² come from the 2.0 RTL: the coefficient stage's 31 flops (11 um²)
and 17 um² more placement buffers on the twiddle and power paths, which were
the partition's tightest at +4.8 and +5.5 ps.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step (run)
     - change
     - synthesized
     - utilization
     - placed setup
     - evidence
   * - 1 (``release21-area-step1``)
     - twiddle tables folded into one 33-entry first-octant table, with swap
       and sign by octant ahead of the ``cosine`` and ``sine`` registers;
       the generator checks every position of the three stages against the
       full table
     - 4,165.5 um² (tables 77.7 to 50.9)
     - 57.4%
     - +21.9 ps
     - placed netlist proved equal to the 2.0 RTL by the equivalence checker
   * - 2 (``release21-area-step2``)
     - the sine register holds +sin, so both coefficients lie in -16,383 to
       16,384 and each product with its rounding half fits WIDTH + 14 bits;
       the clamp reads the top two bits of the shifted sum
     - 4,093.9 um²
     - 56.8%
     - +21.3 ps
     - FFT unit bench at 16, 18 and 20 bits and all twelve bench runs
   * - 3 (``release21-area-step3``)
     - the low 14 bits of each product pair are added in the multiply cycle
       and only their carry or borrow is registered beside the high words,
       162 flops fewer
     - 4,047.1 um², 2,725 registers
     - 55.9%
     - +20.0 ps
     - FFT unit bench at every width and all twelve bench runs

For steps 2 and 3 the equivalence checker could not relate the changed
product registers and ended without an answer, so these steps rest on the
unit bench and the locked bench, not on a proof. A scratch simulation of the
2.0 twiddle unit beside the new one at every width and stage, with corner and
random inputs, found no difference in over 200,000 outputs a case, and it
caught a deliberately broken copy. That scratch bench is not kept.

The routed partition of step 3 (``release21-area-route3``, ``--only
slack,electrical,power``) read setup +26.6 ps at SS (2.0: +12.3 ps), hold
+8.2 ps at FF on the ``ctl_run`` input into ``u_capture.run_q`` (2.0:
+9.9 ps, a path the steps did not touch) and own-cell power 1.307 mW
(2.0: 1.334 mW).

Mutants
-------

Coverage passed on both levels at every step. The partition caught 27 of 30
over all and 15 of 20 in control at every step. The top caught 26 of 30 and
18 of 20 at step 1, and 25 of 30 and 18 of 20 from step 2 on: step 2 rewrote
the clamp of the twiddle outputs, and the draw moved onto it. The new
survivor inverts bit 1 of the clamp constant in ``u_chan0.u_fft.u_twiddle_1``
and acts only when a twiddle product saturates, which no run of the locked
bench does (coverage shows both arms of the clamp's select unreached; the
2.0 clamp's arms were never reached either, but the draw did not land on
them). Neither the design nor the bench was changed for it. It stands in
``signoff/pending`` as ``nile_idm:mutants`` for the lock to take a bench case
(verification guide, section Mutants that survive).
