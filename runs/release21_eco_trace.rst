Release 2.1: the ECO's hold timing against sign-off
===================================================

The first release 2.1 build (``release21-clean-top``) signed off hold at FF
with +10.8 ps on ``smp_data0[4]`` to ``u_ingress.data0[4]/D``, an end that its
timing ECO had timed above the 12 ps margin and left alone. The ECO loaded SS
and FF in one session, read the constraints before sign-off's parasitics and
timed only ``func``.

Trace
-----

Every session below timed the ECO's final layout of that build on sign-off's
FF parasitics of the same layout (run ``release21b-eco-trace``). The port
budgets take their reference register from the clock arrivals at the moment
that the constraints are read, so the order of the two reads moves the launch
time of every input port.

.. list-table::
   :header-rows: 1

   * - session
     - ``clk_smp`` reference register, arrival at FF (mean 216.97 ps)
     - hold on ``smp_data0[4]``
     - step
   * - the ECO's: SS and FF, constraints before parasitics
     - ``u_readout.out_data[100]``, 221.07 ps
     - +14.34 ps
     -
   * - SS and FF, parasitics first
     - ``u_frame.tag_store[17][0]``, 216.76 ps
     - +10.60 ps
     - -3.74 ps from the order of the reads
   * - FF alone, parasitics first
     - ``u_frame.tag_store[28][5]``, 216.96 ps
     - +10.74 ps
     - +0.14 ps from one pick for both corners
   * - sign-off
     - ``u_frame.tag_store[28][13]``
     - +10.79 ps
     - +0.05 ps, another register within 0.01 ps of the mean

Every sample input read 3.53 to 3.55 ps more hold in the ECO than in sign-off,
and none was padded. With FF alone and the wrong order the pick falls on
``u_frame.frame_number[9]`` instead (+8.88 ps), so the error has no fixed
sign. Derates and OCV, the corner's libraries, the clock arrivals, the input
delay and the driver cost nothing measurable: register-to-register ends agreed
within 0.03 ps in every session. ``func`` and ``shift`` gave the same worst 20
ends in every session and in sign-off.

After its routing the ECO timed the layout on the layout tool's own
extraction, which read 5.6% more wire capacitance than sign-off's (37.20
against 35.21 pF over 16,994 nets) and left the ingress flops' clock branch
11 ps earlier, so the sample inputs read up to 7.4 ps more hold there than in
sign-off. OpenROAD's extraction from the DEF with the kit's via resistances
equals sign-off's net for net.

Fix
---

The ECO repairs setup in a session of SS alone, with the parasitics read
before the constraints. It finds its hold ends in sessions of FF alone, one
for each mode with that mode's constraints, loaded as sign-off loads them, and
pads every end under the 12 ps margin in either mode once. After its routing
it extracts the layout from its DEF with OpenROAD, as sign-off does, times
both modes at FF again in sessions of one corner, and writes every end under
16 ps, its worst 40 and every padded end. ``make hold-agreement`` compares
those figures with sign-off's of the same run, for every end of the ECO's
tables and sign-off's worst 20 and ends under 15 ps, and fails on a difference
over 1 ps or an end that one side lacks. ``make hold-agreement-bad`` raises
the ECO's worst end by 2 ps in a copy of its tables and must see the check
fail::

    hold-agreement-bad: func   14.68   12.72    1.96  FAIL   u_readout.data_tag[2]$_DFF_P_/D
    hold-agreement-bad: PASS, the raised slack failed the check

Agreement
---------

.. list-table::
   :header-rows: 1

   * - build
     - ECO's worst hold at FF after routing
     - sign-off's, ``func`` / ``shift``
     - largest difference
   * - first 2.1 build, the ECO's own session (``release21-clean-top``)
     - above +12 ps on ``smp_data0[4]``
     - +10.79 / +10.79 ps
     - 3.55 ps
   * - first build with the 2.0 pins (``release21b-pins-a``)
     - +12.79 ps
     - +12.77 / +12.77 ps
     - 0.91 ps, on ``u_linebuf.bank[13].u_bank.u_macro/wen_in``
   * - with the corridor and partition matches (``release21b-pins-d``)
     - +12.68 ps
     - +12.72 / +12.72 ps
     - 0.06 ps over 44 ends

The release build's figures are in run record Release 2.1 with the pins of
release 2.0.

The one end class that stays near the bound is the banks' write enable. On
``release21b-pins-d`` the ECO read ``wen_in`` of 9 of the 16 banks 0.84 to
0.94 ps above sign-off, and every other end within 0.06 ps. The full paths
of ``u_linebuf.bank[9].u_bank.u_macro/wen_in`` differ only at the bank's write
clock gate, whose CLK to GCLK arc the layout tool's timer reads 26.51 ps at
FF and OpenSTA, sign-off's timer, 27.40 ps on the same layout, parasitics and
constraints (+19.53 against +18.59 ps). These ends read +13.6 ps and more in
sign-off in both builds, above the ECO's 12 ps margin, so the difference moved
no buffer. It was not removed: the ECO keeps the layout tool's timer, which
agrees within 1 ps, and an end of this class that reads over 1 ps fails the
hold agreement.
