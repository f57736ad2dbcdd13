Partition IR drop at the SRAMs
==============================

The first whole sign-off of the partition at an FFT width of 20 bits failed
the static drop against the partition's share of 0.5% on both rails::

    fail drop/VDD: 1.1173 % (at most 0.5), 7.82 mV at u_fft.u_delay_3.g_32.u_sram.u_macro (64.924, 9.936)
    fail drop/VSS: 1.6653 % (at most 0.5), 11.7 mV at u_fft.u_delay_3.g_32.u_sram.u_macro (64.924, 9.168)

The drop at the standard cells stayed under 0.9 mV. It was confined to the
SRAMs, worst at the delay-32 register file, which is 6.08 um wide and is
counted at 3 mW. Its M4 supply pins reached the M6 supply pins only through the
core's M5 straps, which stand 5.4 um apart for each net, so a single thin strap
of each net crossed it.

Each SRAM now has M5 straps of its own, 0.12 um wide at a pitch of 1.08 um in
the partition (2.16 um over the top's banks), joined to its M4 pins and to
the M6 straps above. The partition still routed without a violation, and the
kit's DRC deck passed.

.. list-table::
   :header-rows: 1

   * - run
     - VDD drop
     - VSS drop
     - router violations
     - setup WNS, SS (ps)
     - hold WNS, FF (ps)
   * - core straps only
     - 1.117% (7.8 mV)
     - 1.665% (11.7 mV)
     - 0
     - +13.6
     - +11.0
   * - SRAM straps at 1.08 um
     - 0.314% (2.2 mV)
     - 0.344% (2.4 mV)
     - 0
     - +12.8
     - +11.6

The timing figures are the flow's own on extracted wires. The top's drop over
its banks, fed at the bump sites of the integration notes, was not measured,
since the top's configuration lists no feed points yet.
