Release 2.0: first full pass at 833 ps
======================================

The frozen 2.0 RTL (commit 3cd6369) was taken through scan, clock trees,
routing, GDS and a whole ``signoff run --record`` at both levels, at 833 ps in
``func`` and 5 ns in ``shift``, followed by every own check (``make -k
checks``), on the flow of commit 964f878 (runs ``release20-pass1-chan``,
``release20-pass1-top`` and ``release20-pass1-checks``).

Verdicts
--------

::

    SIGNOFF PASS nile_chan: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    FAIL  crossings    8 of 9 items passed, 60 s
            fail synchroniser/u_regs.enable: u_regs.chan_mask[0] to u_frame.u_settings_sync.first_stage[15]:
            stage 1 of 2 (u_frame.u_settings_sync.first_stage[15]) must feed one flip-flop of its own clock
            and nothing else, and feeds scan_out[66], u_frame.u_settings_sync.sync_out[15]
    SIGNOFF FAIL nile_idm (not signed off): 29 passed; failed: crossings; not applicable: frozen, antenna, rebuilt, record

.. list-table:: Failing checks by class
   :header-rows: 1

   * - class
     - level
     - figure
     - cause
     - fix
   * - crossings (scan)
     - top
     - 1 synchronizer stage ends a chain
     - the chain-end rule followed D only through one-input cells, and the
       settings synchronizer's first stage takes D through its synchronous
       reset's AND gate
     - the rule follows every input of a small cone (``flow/common/scan.tcl``)
   * - flat hold at FF
     - both
     - -1.5 ps, ``smp_data0[0]`` to ``u_ingress.data0[0]``, both modes
     - flat timing reads the ingress registers' port hold against the mean
       arrival of every register, the partitions' included, which the top's
       own repair does not see
     - 15 ps of hold margin on the sample inputs in the flow, from 10
   * - clock layer rule
     - partition, top
     - 2 and 14 shapes below M5 beyond the 0.5 um stub; longest 0.55 and
       3.17 um
     - the router reaches some leaf-buffer pins of trunk nets at the edges of
       the bank columns along M4 (``clknet_3_7__f_clock_branch_top_net``
       near ``clkbuf_leaf_146`` and the column of leaves at x = 244.5 um)
     - open

Everything else passed. Setup at SS, hold at SS and FF, ports, slew,
capacitance, fanout, IR, DRC and LVS passed at both levels in sign-off.

.. list-table:: Figures of the first pass
   :header-rows: 1

   * - figure
     - partition
     - top
   * - setup SS / hold FF (sign-off)
     - +13.8 / +10.9 ps
     - +44.7 / +12.7 ps
   * - power at TT, workload
     - 18.123 mW
     - 131.53 mW
   * - static IR, VDD / VSS
     - 0.338 / 0.370%
     - 1.458 / 1.341% (sum 1.796 / 1.711%)
   * - clock insertion / spread over every ``clk_smp`` sink, SS
     - 260.8 / 51.9 ps
     - 433.6 / 53.8 ps (FF 265.4 / 39.4 ps)
   * - SLVT share
     - 4.18%
     - 3.56% of 113,812 cells
   * - hold buffers at the top
     -
     - 619
   * - idle power of the top's own cells and banks
     -
     - 6.163 mW (at most 6.49)
   * - scan shift
     - 1,025 compares
     - 12,295 compares
   * - spare reach, worst kind
     - 21.3 um (flop)
     - within 24 um
   * - DRC
     - 0 (13,837 stock markers)
     - 0 (44,352 stock markers)

The sign-off figures rest on the SRAMs' typical-only views and are estimates
where a path, the power or the IR drop involves an SRAM.
