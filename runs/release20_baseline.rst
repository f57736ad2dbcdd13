Release 2.0 baseline: the 1.4 layouts at 833 ps
===============================================

Release 2.0 moves ``clk_smp`` from 909 ps to 833 ps. The routed release 1.4
layouts were timed at the new period, before any change to the RTL, so that
every later step can be measured against them. The layouts are those of the
clean release 1.4 build of commit 0af8949 (runs
``release14-chan-signoff-record`` and ``release14-eco-signoff-record``): the
partition ``nile_chan`` and the 1.4 top ``nile_idm_eco``, each with its
sign-off netlist and parasitics. The 1.3 top of the same build was not timed.

Three views were timed at SS in functional mode, with the constraints of this
commit (``nile_chan.func.sdc`` and ``nile_idm.func.sdc``, which set 833 ps):

.. list-table::
   :header-rows: 1

   * - run
     - view
     - netlists and parasitics
   * - ``release20-baseline-chan``
     - partition alone
     - ``signoff/nile_chan/layout/final.v``, ``parasitics/SS.spef``
   * - ``release20-baseline-top``
     - top alone, partitions as their SS timing view
     - ``signoff/nile_idm_eco/layout/final.v``, ``parasitics/SS.spef``,
       ``nile_chan/views/nile_chan_ss.lib``
   * - ``release20-baseline-flat``
     - top with the four partition copies
     - both netlists, the top's SPEF and the partition's SPEF read under
       ``u_chan0`` to ``u_chan3``

The setup matches sign-off: propagated clocks, on-chip variation with 5% early
and late derates on cells and nets and 10% on the SRAM macros, uncertainty of
30 ps for setup and 10 ps for hold, and the sign-off run's own copies of the
kit's sequential Liberty files. The parasitics are read again after the
constraints, as sign-off does. The same sessions give hold at SS, and hold at
FF comes from a second session per view with the FF parasitics and views.

Repeating the run
-----------------

To repeat the run, include ``scripts/baseline.mk`` and call::

   make baseline-833 BASELINE_RUN=/var/cache/nile-idm/clean14

``BASELINE_RUN`` is the root of a clean build (its ``signoff/`` and
``nile_chan/views/`` folders are read). The target runs
``scripts/baseline_timing.tcl`` six times in the layout tool's timer with 4
threads (three views, SS and FF) and writes to ``build/baseline/`` alone. The
whole run takes about 15 s. Each session folder holds ``setup.rpt`` (every
failing setup endpoint, worst path to each), ``hold.rpt``,
``setup_endpoints.tsv`` (every failing endpoint with its class, logic depth and
delay split), ``setup_classes.tsv`` and, for the partition and the top,
``sram_clocks.tsv``.

Slack by view
-------------

.. list-table::
   :header-rows: 1

   * - view
     - setup WNS (ps)
     - setup TNS (ps)
     - failing endpoints
     - hold SS (ps)
     - hold FF (ps)
   * - partition
     - -53.4
     - -9,683.7
     - 453
     - +40.0
     - +11.5
   * - top
     - -5.3
     - -11.9
     - 3
     - +37.8
     - +12.9
   * - flat
     - -51.7
     - -38,068.0
     - 1,811
     - +37.8
     - +5.2

Hold is the same as at sign-off (+11.5 and +12.9 ps at FF, flat +5.2 ps in
``release14-checks``), since it does not depend on the period. No hold endpoint
fails.

The partition's worst path is the sign-off worst path, 76.5 ps worse::

   Startpoint: u_coef_ram.u_macro
   Endpoint: u_capture.fft_data_q[19]$_DFF_P_
                         251.7  251.7   clock network delay (propagated)
                  54.3    0.0  251.7 ^ u_coef_ram.u_macro/clk (fakeram7_256x32)
       7    8.9   10.7  239.8  491.5 v u_coef_ram.u_macro/rd_out[4] (fakeram7_256x32)
                        183.3 1016.3   clock network delay (propagated)
                               -53.4   slack (VIOLATED)

Sign-off read +23.1 ps on this path at 909 ps. The 0.5 ps beyond the change
of period was not traced. Note that sign-off reads its own database where this
run reads the netlist.

Failing paths by class
----------------------

Every failing endpoint of the partition lies in the FFT, the capture, the
power or the bins. The flat view has exactly four times the partition's
endpoints in each class, with the same worst slack, except the coefficient
read (see below), and three endpoints of its own. The split columns are in
ps: skew is the capture clock's early arrival, plus the reconvergence credit,
less the launch clock's late arrival (negative costs slack). Launch is the
clock to output of the start flop, or the access time of the SRAM. Every row
also carries the 30 ps setup uncertainty.

.. list-table:: Partition (``release20-baseline-chan``), flat counts in parentheses
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - startpoint
     - endpoint
     - cells
     - skew
     - launch
     - logic
     - setup
   * - coefficient SRAM read into the window multiply
     - 16 (60)
     - -53.4
     - ``u_coef_ram.u_macro/rd_out[4]``
     - ``u_capture.fft_data_q[19]``
     - 16
     - -63.5
     - 239.8
     - 521.4
     - 31.7
   * - twiddle multiply
     - 226 (904)
     - -51.7
     - ``u_fft.u_twiddle_2.cosine[2]``
     - ``u_fft.u_twiddle_2.im_cosine[27]``
     - 26
     - -12.2
     - 59.7
     - 759.9
     - 22.9
   * - twiddle combine (add, round, saturate)
     - 30 (120)
     - -17.1
     - ``u_fft.u_twiddle_0.im_cosine[0]``
     - ``u_fft.u_twiddle_0.out_im[4]``
     - 20
     - -7.6
     - 94.0
     - 686.7
     - 31.8
   * - butterfly 1 loop, delay 128 (SRAM)
     - 16 (64)
     - -43.7
     - ``u_capture.fft_data_q[0]``
     - ``u_fft.u_delay_1...u_macro/wdata_in[13]``
     - 25
     - -5.6
     - 70.7
     - 720.4
     - 50.0
   * - butterfly 1 outputs
     - 2 (8)
     - -11.7
     - ``u_fft.u_delay_1.out_data[1]``
     - ``u_fft.u_butterfly_1.out_re[18]``
     - 28
     - -12.6
     - 80.9
     - 699.1
     - 22.0
   * - butterfly 2 loop, delay 64 (SRAM)
     - 11 (44)
     - -31.5
     - ``u_fft.u_butterfly_1.out_re[0]``
     - ``u_fft.u_delay_2...u_macro/wdata_in[27]``
     - 20
     - +2.8
     - 79.2
     - 708.1
     - 50.0
   * - butterfly 2 outputs
     - 3 (12)
     - -24.7
     - ``u_fft.u_butterfly_1.out_re[0]``
     - ``u_fft.u_butterfly_2.out_re[19]``
     - 25
     - -10.7
     - 82.5
     - 708.5
     - 26.0
   * - butterfly 3 loop, delay 32 (SRAM)
     - 25 (100)
     - -46.9
     - ``u_fft.u_twiddle_0.out_re[0]``
     - ``u_fft.u_delay_3...u_macro/wdata_in[22]``
     - 25
     - +4.0
     - 74.7
     - 729.2
     - 50.0
   * - butterfly 3 outputs
     - 6 (24)
     - -35.8
     - ``u_fft.u_delay_3.out_data[21]``
     - ``u_fft.u_butterfly_3.out_re[18]``
     - 23
     - -9.1
     - 70.6
     - 728.5
     - 30.6
   * - butterfly 4 loop, delay 16 (flops)
     - 1 (4)
     - -14.5
     - ``u_fft.rotate_4``
     - ``u_fft.u_delay_4.taps[0][18]``
     - 20
     - -8.8
     - 68.6
     - 708.2
     - 31.9
   * - butterfly 4 outputs
     - 2 (8)
     - -21.9
     - ``u_fft.u_butterfly_3.out_re[1]``
     - ``u_fft.u_butterfly_4.out_re[19]``
     - 25
     - -13.5
     - 99.2
     - 695.1
     - 17.2
   * - butterfly 5 loop, delay 8 (flops)
     - 24 (96)
     - -23.4
     - ``u_fft.u_delay_5.taps[7][22]``
     - ``u_fft.u_delay_5.taps[0][23]``
     - 24
     - -7.6
     - 81.2
     - 704.9
     - 32.8
   * - butterfly 5 outputs
     - 5 (20)
     - -41.9
     - ``u_fft.u_twiddle_1.out_im[0]``
     - ``u_fft.u_butterfly_5.out_im[18]``
     - 23
     - -8.2
     - 75.0
     - 730.8
     - 30.9
   * - butterfly 6 outputs
     - 2 (8)
     - -29.0
     - ``u_fft.u_butterfly_5.out_im[0]``
     - ``u_fft.u_butterfly_6.out_re[19]``
     - 24
     - -16.7
     - 76.4
     - 715.4
     - 23.6
   * - butterfly 7 loop, delay 2 (flops)
     - 26 (104)
     - -13.5
     - ``u_fft.u_twiddle_2.out_im[1]``
     - ``u_fft.u_delay_7.taps[0][14]``
     - 23
     - -8.8
     - 81.9
     - 693.4
     - 32.5
   * - butterfly 7 outputs
     - 6 (24)
     - -25.3
     - ``u_fft.u_twiddle_2.out_im[0]``
     - ``u_fft.u_butterfly_7.out_im[18]``
     - 23
     - -7.6
     - 76.2
     - 711.5
     - 33.0
   * - butterfly 8 outputs
     - 2 (8)
     - -23.5
     - ``u_fft.u_butterfly_7.out_im[0]``
     - ``u_fft.u_butterfly_8.out_re[18]``
     - 25
     - -7.8
     - 74.8
     - 726.2
     - 17.7
   * - power, square
     - 23 (92)
     - -44.3
     - ``u_fft.u_butterfly_8.out_im[3]``
     - ``u_power.im_square_q[27]``
     - 17
     - -6.7
     - 71.7
     - 729.8
     - 39.1
   * - power, sum
     - 5 (20)
     - -30.4
     - ``u_power.im_square_q[0]``
     - ``u_power.power_q[38]``
     - 27
     - -9.4
     - 79.8
     - 705.8
     - 38.4
   * - bin gain and offset
     - 22 (88)
     - -35.1
     - ``u_bins.gain_q[0]``
     - ``u_bins.offset_q[27]``
     - 23
     - -9.2
     - 67.2
     - 732.7
     - 29.0

A loop row counts the endpoints at the write pins of a delay SRAM or at the
first tap of a delay's flops, and an outputs row those at the butterfly's own
``out_re`` and ``out_im`` flops. The butterflies 6 and 8 loops (delays 4 and
1) have no failing endpoint. Neither have these classes, in any view: window
multiply apart from the coefficient read, bin lookup (bin SRAM read into gain
and offset), pixel hop, bank write, read mux, input ports, output ports and
other.

The top fails at three endpoints:

.. list-table:: Top (``release20-baseline-top``, flat in parentheses)
   :header-rows: 1

   * - class
     - endpoints
     - worst (ps)
     - startpoint
     - endpoint
     - cells
     - skew
     - launch
     - logic
     - setup
   * - APB and crossings (table handshake, ``clk_smp`` side)
     - 2 (2)
     - -5.3 (-5.2)
     - ``u_handshake.state[2]``
     - ``u_handshake.response[11]``
     - 18
     - -6.4
     - 78.3
     - 693.2
     - 30.4
   * - ``out_ready`` into ``u_frame``/``u_readout``
     - 1 (1)
     - -4.7 (-0.4)
     - ``out_ready``
     - ``u_frame.read_pointer[2]``
     - 10
     - -54.2
     - 451.4
     - 284.6
     - 17.6

The second handshake endpoint of the top alone is the partition pin
``u_chan0/mem_wdata[3]`` (-1.9 ps), checked against the partition's timing
view. In the flat view the same path ends at
``u_chan0/u_table.write_data_q[3]`` and fails by 1.5 ps. For ``out_ready`` the launch column holds the 450 ps input budget and
1.4 ps to the port, counted from the reference arrival of 396.1 ps, and the
skew is the capture clock (341.9 ps) against that reference. The flat view
takes its reference from every register of the hierarchy, which moves the
``out_ready`` budget and gives -0.4 ps.

The flat view reads the partitions' SRAMs with 5% derate, not 10%, because
``nile_idm.sdc`` derates only ``fakeregfile_128x64``. The coefficient read in
the flat view therefore shows 228.9 ps of access and -42.5 ps. The partition
view (-53.4 ps) is the figure to use for it.

SRAM clock arrival
------------------

The table gives the late arrival at SS at each SRAM clock pin, and the late
clock arrival at the flops whose paths end at the macro's inputs on that port
(feeding) and those that its read data reaches (fed), as min, mean and max.

.. list-table:: Partition (``release20-baseline-chan``), ps
   :header-rows: 1

   * - macro
     - pin
     - arrival
     - feeding flops
     - fed flops
   * - ``u_coef_ram``
     - ``clk``
     - 251.7
     - 218.4 / 226.5 / 230.1 (57)
     - 220.4 / 225.7 / 229.4 (52)
   * - ``u_bin_ram``
     - ``clk``
     - 241.3
     - 218.8 / 227.8 / 230.1 (85)
     - 217.4 / 224.1 / 230.2 (123)
   * - ``u_fft.u_delay_1`` (128)
     - ``wclk`` / ``rclk``
     - 230.6 / 230.3
     - 215.8 / 220.2 / 222.0 (50) / 215.8 / 217.2 / 217.8 (7)
     - 218.6 / 221.0 / 222.0 (20)
   * - ``u_fft.u_delay_2`` (64)
     - ``wclk`` / ``rclk``
     - 232.0 / 231.7
     - 217.4 / 219.4 / 221.3 (68) / 217.5 / 217.8 / 218.5 (6)
     - 218.2 / 219.9 / 221.1 (40)
   * - ``u_fft.u_delay_3`` (32)
     - ``wclk`` / ``rclk``
     - 231.8 / 231.6
     - 219.3 / 220.8 / 222.5 (86) / 220.7 / 221.0 / 221.4 (5)
     - 219.5 / 221.3 / 222.5 (40)

Every partition SRAM is clocked later than its flops. The coefficient SRAM,
which hangs on the table clock gate behind ``clock_macro_buffer_1``, is
clocked 26 ps after the mean of the flops it feeds, and the bin SRAM 17 ps
after. The delay SRAMs are 9 to 13 ps late. A late macro clock costs the read
paths and helps the write paths. The worst coefficient read loses 31 ps to it
before on-chip variation (251.7 ps at the macro against 220.8 ps at
``u_capture.fft_data_q[19]``, both late arrivals).

.. list-table:: Top (``release20-baseline-top``), ps
   :header-rows: 1

   * - macro
     - ``wclk``
     - ``rclk``
     - feeding flops (write port)
     - fed flops
   * - 16 banks ``u_linebuf.bank[0..15]``
     - 383.1 to 389.7
     - 383.4 to 389.9
     - 391.5 / 397.2 / 401.7 (72 per bank)
     - 387.9 / 393.6 / 398.1 (128 per bank)

The banks are clocked 8 to 14 ps before the steering and write flops that
feed them, and 3 to 11 ps before the mean of the read flops that they feed. No bank path
fails at 833 ps. Per-bank rows are in ``build/baseline/top_SS/sram_clocks.tsv``.

What was not timed
------------------

TT, scan shift mode and the 1.3 top were not timed. The SRAM figures rest on
the kit's typical-only views of the macros, with the 10% derate, so they are
estimates. The APB crossings are still bounded at 909 ps in
``nile_idm.sdc`` (``crossing_bound``), so those paths were judged against the
old period.
