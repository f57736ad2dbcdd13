Nile-IDM interface and behaviour
================================

Nile-IDM takes four channels of 12-bit photodetector samples at 1.2 GS/s and
produces image lines. Each 256-sample pixel period of each channel is windowed,
transformed by a 256-point FFT, and the power of each tagged bin is turned into
a 16-bit pixel value. The four channels of one pixel are stored together in a
ring of 32 line slots, and complete lines leave in raster order on a 256-bit
valid/ready stream. This document gives what you see at the ports and in the
registers, with enough detail to build a checking testbench and reference model.

Everything on ``clk_smp`` is described in cycles of that clock. A cycle is named
by the rising edge at which the ports are sampled.

Top-level ports (``nile_idm``)
------------------------------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 1.2 GHz (833 ps), 1.1 GHz (909 ps) up to release 1.4
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - sample-domain reset, active low, synchronized inside
   * - ``smp_data0`` to ``smp_data3``
     - in
     - 12
     - ``clk_smp``
     - signed two's-complement sample of channel 0 to 3
   * - ``smp_period``
     - in
     - 1
     - ``clk_smp``
     - pixel-period strobe, high in the cycle that carries sample 0 of a period
   * - ``trig_event``
     - in
     - 1
     - ``clk_smp``
     - cell-event trigger, a pulse of one cycle
   * - ``out_valid``
     - out
     - 1
     - ``clk_smp``
     - raster stream beat valid
   * - ``out_ready``
     - in
     - 1
     - ``clk_smp``
     - classifier accepts the beat
   * - ``out_data``
     - out
     - 256
     - ``clk_smp``
     - four pixels of 64 bits (lane i in bits 64i+63 to 64i)
   * - ``out_tag``
     - out
     - 16
     - ``clk_smp``
     - line tag, frame number in bits 15:5 and line number in bits 4:0
   * - ``out_last``
     - out
     - 1
     - ``clk_smp``
     - last beat (beat 15) of a line
   * - ``apb_pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz, asynchronous to ``clk_smp``
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1
     - ``apb_pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 16
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``, ``apb_prdata``
     - in, out
     - 32
     - ``apb_pclk``
     - write and read data
   * - ``apb_pstrb``
     - in
     - 4
     - ``apb_pclk``
     - write strobes, must be 4'b1111 on a write
   * - ``apb_pprot``
     - in
     - 3
     - ``apb_pclk``
     - ignored
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1
     - ``apb_pclk``
     - APB4 completion and error
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - scan shift enable and test mode, both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 72
     - both
     - scan chains; bits 63:0 are the partitions' (16 for each, channel c at
       16c+15 to 16c), bits 69:64 the top's ``clk_smp`` chains and bits 71:70
       its ``apb_pclk`` chains

In RTL the top's own ``scan_out`` bits are tied low and the partition chains are
wired straight through. Chains are stitched by the layout flow.

Sample stream and pixel periods
-------------------------------

The ADC interface delivers one sample per channel in every cycle and raises
``smp_period`` every 256 cycles, in the cycle of sample 0 of each period. Call
that cycle t0. Sample n of the period (0 to 255) is at the ports in cycle t0 + n.
All four channels share the strobe. The first strobe after a sample reset may
come in any cycle, and a frame accepted before it waits for it. From then the
strobe is expected to be exactly periodic. A strobe that comes early restarts
the period count, and the design is only specified for a periodic strobe.

Per-channel signal chain
------------------------

The arithmetic below is exact. ``W`` is the FFT word width ``FFT_WIDTH``, 20 in
this block (the partition allows 16 to 20). ``>>>`` is an arithmetic shift right
(floor division by a power of two), and ``sat_W(v)`` clamps v to the signed
W-bit range -2^(W-1) to 2^(W-1)-1.

Window
   s is the signed 12-bit sample and c bits 17:0 of coefficient word n (unsigned).
   The windowed real input is x[n] = (s * c + 2^(29-W)) >>> (30-W), with a zero
   imaginary part. It always fits W bits.

FFT
   A radix-2² decimation-in-frequency FFT in four stages p = 0 to 3. Stage p works
   on blocks of M = 256 / 4^p consecutive positions, each block independently.
   It applies two butterflies and, for p = 0 to 2, a twiddle multiply. Position j
   inside a block is written j = q*(M/4) + r with q = 0 to 3 and r = 0 to M/4-1.

   Butterfly I (span M/2): for j < M/2, with a = v[j] and b = v[j+M/2],
   v'[j] = rnd(a + b) and v'[j+M/2] = rnd(a - b).

   Butterfly II (span M/4): for each half h = 0, 1 of the block and j < M/4, with
   a = v[hM/2 + j] and b = v[hM/2 + j + M/4]. In the second half (h = 1), b is first
   multiplied by -j: the pair (b_re, b_im) becomes (b_im, -b_re), exactly. Then
   v'[hM/2 + j] = rnd(a + b) and v'[hM/2 + j + M/4] = rnd(a - b).

   ``rnd(v) = sat_W((v + 1) >>> 1)`` on the real and imaginary parts separately,
   so every butterfly halves its result with rounding half up.

   Twiddle (stages 0, 1 and 2, after butterfly II): the value at position
   j = q*(M/4) + r is multiplied by w = exp(-i*2*pi*r*m/M), where
   m = (0, 2, 1, 3)[q]. The coefficient is quantized as
   C = floor(cos(theta) * 2^14 + 0.5) and S = floor(-sin(theta) * 2^14 + 0.5),
   theta = 2*pi*r*m/M, so that w = C + iS in units of 2^-14. The product is
   re = sat_W((a_re*C - a_im*S + 2^13) >>> 14) and
   im = sat_W((a_re*S + a_im*C + 2^13) >>> 14).

   After stage 3, output position i (0 to 255) holds bin k = bitrev8(i) of the
   period, scaled by 1/256 against a plain DFT. Positions leave in order 0 to 255.

Power
   P = re² + im² of the output, unsigned, 2W bits.

Bins and pixels
   Only bins 0 to 127 carry pixels, and they leave at the even positions. The bin
   table word of bin k decides the pixel:

   .. list-table::
      :header-rows: 1

      * - bits
        - field
      * - 0
        - ``valid``
      * - 6:1
        - ``pixel``, the pixel index 0 to 63
      * - 11:7
        - ``shift``, 0 to 31
      * - 27:12
        - ``gain``, unsigned, 8 fraction bits
      * - 43:28
        - ``background``, unsigned
      * - 63:44
        - stored and read back, otherwise unused

   The pixel value is computed as:
   q = min(P >> shift, 2^20 - 1); m = (q * gain) >> 8; value = m - background,
   clamped to 0 to 65535.

Coefficient word
   Bits 17:0 hold the window coefficient (unsigned, 2^17 is 0.5). Bits 31:18 are
   stored and read back but unused.

Channel partition ports (``nile_chan``)
---------------------------------------

The partition is placed four times (``u_chan0`` to ``u_chan3``). Every output is
driven straight from a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk_smp``
     - in
     - 1
     - sample clock
   * - ``rst_smp_n``
     - in
     - 1
     - reset from the top, already synchronous to ``clk_smp``, active low.
       ``pix_*``, ``mem_ack`` and ``mem_rdata`` take their reset values by the
       fourth rising edge that samples it low
   * - ``smp_data``, ``smp_period``
     - in
     - 12, 1
     - the channel's samples and the strobe, registered in the top's edge ring
   * - ``ctl_run``
     - in
     - 1
     - run enable from ``idm_frame``
   * - ``mem_req``, ``mem_write``, ``mem_sel``
     - in
     - 1
     - table request, write, select (0 coefficient table, 1 bin table)
   * - ``mem_addr``
     - in
     - 8
     - coefficient word 0 to 255, or bin 0 to 127 in bits 6:0 (bit 7 ignored)
   * - ``mem_wdata``
     - in
     - 64
     - write data (coefficient in bits 31:0)
   * - ``mem_ack``, ``mem_rdata``
     - out
     - 1, 64
     - acknowledge and read data (bits 63:32 read 0 for a coefficient)
   * - ``pix_valid``, ``pix_index``, ``pix_value``, ``pix_last``
     - out
     - 1, 6, 16, 1
     - pixel output
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 16, 16
     - scan

Run and pixel output
   While ``ctl_run`` is low the partition's datapath clock is stopped. When
   ``ctl_run`` rises, the valid and position state is cleared, and the partition
   waits for the next strobe. Each period that starts at a strobe seen with
   ``ctl_run`` high is transformed. For the period with strobe at t0, output
   position i appears on ``pix_*`` in cycle t0 + LAT_CHAN + i. LAT_CHAN is a fixed
   number of at most 279 cycles (changed in release 2.0), given in the plan. At
   an even position i with a valid bin, ``pix_valid`` is high with that bin's
   pixel index and value. At position 254 (bin 127), ``pix_last`` is high,
   whether or not the bin is valid.
   In all other cycles ``pix_valid`` and ``pix_last`` are low, and ``pix_index`` and
   ``pix_value`` are 0 whenever ``pix_valid`` is low. Both flags clear on the edge
   at which ``ctl_run`` is first seen low, so they stay low while the partition
   is stopped. ``ctl_run`` must rise
   at least four cycles before the strobe of the first period to be transformed,
   and may fall in any cycle after the last wanted ``pix_last``.

Table port
   A four-phase handshake inside ``clk_smp``. The top raises ``mem_req`` with
   ``mem_write``, ``mem_sel``, ``mem_addr`` and ``mem_wdata`` stable, the partition
   performs one SRAM access and raises ``mem_ack`` with ``mem_rdata`` valid, the top
   lowers ``mem_req``, and the partition lowers ``mem_ack``. ``mem_rdata`` resets to 0,
   holds until the next read and is not changed by a write. ``mem_req`` is only raised while ``ctl_run`` is low. After its
   reset the partition ignores ``mem_req`` until it has seen it low, so the top
   keeps ``mem_req`` low for at least two cycles after the partition's reset ends. ``mem_ack``
   rises within 8 cycles of ``mem_req`` rising and falls within 8 cycles of
   ``mem_req`` falling.

Pixels, lines and the line ring
-------------------------------

A pixel is 64 bits, channel c's value in bits 16c+15 to 16c. The top takes
``pix_valid``, ``pix_index`` and ``pix_last`` from ``u_chan0`` and the values from all
four. A partition that disagrees with ``u_chan0`` on ``pix_valid``, ``pix_index`` or
``pix_last`` in a cycle of a frame line sets the sticky ``STATUS.MISMATCH``.

Channel mask (new in release 1.1)
   While bit n of the frame's copy of ``CHAN_MASK`` is set, channel n's 16-bit
   field is written as 0 in every pixel of the frame's lines, so it reads 0 at
   ``out_data``. The other channels' fields, the pixel index, ``STATUS.MISMATCH``,
   ``out_tag``, the valid/ready behaviour, throughput and line latency do not
   change. With ``CHAN_MASK`` at 0 the block behaves exactly as release 1.0,
   except at address 0x001C, where release 1.0 answered every access with
   ``apb_pslverr``.

Each line is written into one of 32 slots of the ring. Pixel p of a line in slot
s is stored in bank p mod 16 at word 4s + p/16. Two valid bins that map to the
same pixel are written in output order, so the bin that leaves later (the higher
even position) wins. A pixel that no valid bin maps to reads as zero.

The slot for a line is chosen in the cycle in which the line's first pixel write,
or its ``pix_last`` if it has no valid bin, reaches the steering flops. If no
cleared slot is free then, the whole line is dropped and ``LINES_DROPPED``
increments in that cycle. A slot is free again after its 16 beats have been accepted and it
has been cleared (four cycles of zero writes, taken in cycles without a pixel
write). After every sample-domain reset all 128 words of every bank are written
with zero (128 cycles), and no slot is given out before that ends.

Raster output
-------------

Complete lines leave in the order in which they completed, each as 16 beats.
Beat j (0 to 15) carries pixels 4j to 4j+3, pixel 4j+i in lane i. ``out_last`` is
high on beat 15. ``out_tag`` is the same for all beats of a line: bits 4:0 hold the
line number within its frame and bits 15:5 the frame number (accepted triggers
since the sample-domain reset, first frame 0, modulo 2048). While ``out_valid`` is
high and ``out_ready`` low, ``out_valid``, ``out_data``, ``out_tag`` and ``out_last`` hold.
At a sample-domain reset a beat can still be shown and taken, with its line's
data, up to the fifth rising edge that samples ``rst_smp_n`` low. From that edge
``out_valid`` is low until a line is complete after the reset, and a line being
sent is cut there without its last beat. ``out_valid`` never depends on
``out_ready`` in the same cycle, and it is low for one cycle after every
accepted beat, so a line takes at least 32 cycles at the port. This keeps
``out_ready`` off the enables of the 273 output flops and still gives eight
times the line rate that the block needs (section Throughput).

Line latency
   For a line whose last sample (sample 255) is at the ports in cycle t, with
   ``out_ready`` high and every earlier line sent by the time this line is
   complete, the first beat is at ``out_valid`` by cycle t + 300.

Throughput
   One line, which carries all four channels, every 256 cycles, sustained for a
   frame of 32 lines with ``out_ready`` high.

Frames
------

While ``CTRL.ENABLE`` is set, a ``trig_event`` pulse in a cycle outside a frame is
accepted and starts a frame. ``FRAME_LINES``, ``FRAME_DELAY`` and ``CHAN_MASK`` are
copied at acceptance, and the frame runs on the copy. A change of these registers,
including their return to reset values on an APB reset, takes effect from the
next accepted trigger.

- Line 0 is the period that comes ``FRAME_DELAY`` periods after the first period
  whose strobe is at least eight cycles after the trigger. For a trigger in cycle
  c and FRAME_DELAY = 0, a strobe in cycle c + 8 starts line 0 and one in cycle
  c + 7 does not.
- Lines 0 to ``FRAME_LINES`` - 1 are consecutive periods.
- A frame lasts from the accepted trigger, through its delay and its lines,
  until ``ctl_run`` has fallen after the last line has left the partitions. Every
  trigger in that time is ignored and counted in ``TRIG_IGNORED``. A trigger while
  ``CTRL.ENABLE`` is clear (as seen in the sample domain) is ignored and counted
  in ``TRIG_IGNORED`` too (changed in release 1.4).
- Clearing ``CTRL.ENABLE`` lets a frame in flight finish. Triggers after the
  sample domain has seen the clear are not accepted and are counted in
  ``TRIG_IGNORED``, including those while the frame in flight finishes.
- ``ctl_run`` rises at least four cycles before the strobe of line 0 and falls
  in the cycle after the last line's ``pix_last`` from ``u_chan0`` reaches the
  steering flops. The frame ends with that edge. At the ports, a trigger 535 or
  more cycles after the strobe of the frame's last line is outside the frame,
  and one in an earlier cycle is inside it. A trigger before the first
  strobe after a sample reset can give a short run pulse before the one that
  carries line 0, so a partition must restart cleanly after any run length.

Trigger count (changed in release 1.4)
   Every ``trig_event`` pulse that the sample domain sees after its hold-off
   (section Clock domains and resets, First cycles after a reset) is either accepted,
   and counted in ``FRAME_COUNT``, or refused, and counted in ``TRIG_IGNORED``.
   A trigger is refused when a frame is in progress or when the sample domain
   sees ``CTRL.ENABLE`` clear. ``FRAME_COUNT`` plus ``TRIG_IGNORED`` therefore
   equals the number of trigger pulses since the hold-off, modulo 2^16, and you
   can hold it against the sorter's own event count. A trigger during the
   hold-off is neither accepted nor counted. Releases 1.0 to 1.3 counted only
   the triggers refused during a frame, and left out those while the block was
   disabled.

   ``CTRL.ENABLE`` reaches the sample domain through a two-flop synchronizer.
   A write to ``CTRL`` takes effect at the ``apb_pclk`` edge at which the
   access is decided. That is the edge that ends its setup phase, or edge 6
   for an access that waits in the first cycles after an APB reset (section
   Clock domains and resets, First cycles after a reset). Call E the first
   ``clk_smp`` rising edge after the ``apb_pclk`` edge at which a write changes
   ``ENABLE``. An APB reset clears ``ENABLE`` at the third rising edge of
   ``apb_pclk`` that samples ``apb_presetn`` low, and E counts from that edge. A ``trig_event`` pulse
   sampled at edge E or earlier is decided with the old value, one sampled at
   E + 2 or later with the new value, and one sampled at E + 1 with either, so
   it can land in either counter. It is counted in exactly one of them.

``STATUS.BUSY`` is set while the sample domain is in reset, sees ``CTRL.ENABLE``
set, or has a frame in progress. After ``CTRL.ENABLE`` is cleared, ``STATUS.BUSY``
therefore stays set until the sample domain has seen the clear and no frame
remains. The ``STATUS`` bits cross to the APB side through two-flop
synchronizers. A ``STATUS`` read shows the sample domain as it was one to three
``apb_pclk`` cycles before the edge at which the access is decided (Trigger
count), and an access is refused for ``BUSY`` or ``SMP_RESET`` on the same
values.

Registers
---------

The APB address is 16 bits. Registers answer in the access phase with no wait
state, except the counters and the tables, which are reached in the sample
domain through the table handshake and take wait states, and except in the
first cycles after an APB reset (section Clock domains and resets, First
cycles after a reset). A table or counter access takes at most five wait
states, and up to five more when it starts while ``apb_pready`` is held low
after an APB reset.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``CTRL``
     - rw
     - 0
     - bit 0 ``ENABLE``
   * - 0x0004
     - ``STATUS``
     - ro
     - 0x3
     - bit 0 ``BUSY``, bit 1 ``SMP_RESET`` (sample domain in reset), bit 2
       ``MISMATCH`` (sticky, cleared by an accepted trigger and by a sample reset;
       ``pix_index`` is compared only where ``u_chan0`` has ``pix_valid`` high)
   * - 0x0008
     - ``FRAME_LINES``
     - rw
     - 1
     - bits 5:0, lines per frame, 1 to 32
   * - 0x000C
     - ``FRAME_DELAY``
     - rw
     - 0
     - bits 7:0, periods from the first eligible period to line 0
   * - 0x0010
     - ``FRAME_COUNT``
     - ro, waits
     - 0
     - bits 15:0, accepted triggers since the sample reset, wrapping
   * - 0x0014
     - ``TRIG_IGNORED``
     - ro, waits
     - 0
     - bits 15:0, triggers refused after the hold-off, during a frame or while
       disabled, wrapping (changed in release 1.4)
   * - 0x0018
     - ``LINES_DROPPED``
     - ro, waits
     - 0
     - bits 15:0, lines dropped for want of a slot, wrapping
   * - 0x001C
     - ``CHAN_MASK``
     - rw
     - 0
     - bits 3:0, bit n masks channel n (new in release 1.1)
   * - 0x1000 to 0x1FFF
     - coefficient tables
     - rw, waits
     - kept
     - channel in address bits 11:10, word n in bits 9:2
   * - 0x2000 to 0x2FFF
     - bin tables
     - rw, waits
     - kept
     - channel in bits 11:10, bin k in bits 9:3, bit 2 selects the upper half

Unused register bits read 0 and ignore writes. A bin word is written as two
halves: a write of the lower half (bit 2 = 0) is held in the APB domain and
changes no table, and the write of the upper half commits the whole 64-bit word
(upper half from this write, lower half from the held value). The held value is
shared by all bins and channels. It is kept until the next lower-half write or
an APB reset, which sets it to 0. A read of either half reads the whole word
from the table and returns that half.

Errors
   The access ends with ``apb_pslverr`` high, changes nothing and reads 0 when:

   - the address is not listed above (registers 0x0000 to 0x00FF included);
   - it is a write to a read-only register;
   - it is a write with ``apb_pstrb`` other than 4'b1111;
   - it is a table access (either table, either half, read or write), or a write
     to ``FRAME_LINES``, ``FRAME_DELAY`` or ``CHAN_MASK``, while ``CTRL.ENABLE`` or
     ``STATUS.BUSY`` is set;
   - it writes ``FRAME_LINES`` with bits 5:0 outside 1 to 32;
   - it is a table access or counter read while ``STATUS.SMP_RESET`` is set.

   If the sample domain enters reset after a table or counter request has been
   raised and before it is acknowledged, the access ends with ``apb_pslverr``. A
   write may or may not have reached the table, and a read returns 0. A table
   write in progress when ``apb_presetn`` falls may or may not have reached the
   table either. Any other access to the sample domain that ends OKAY took
   effect exactly once.

Read data
   ``apb_prdata`` is 0 in every ``apb_pclk`` cycle except one in which
   ``apb_pready`` is high and completes a read. A fabric that ORs the read
   data of its completers can rely on this. Writes, accesses that end with
   ``apb_pslverr``, setup phases, wait states (a table or counter access waits
   for ``clk_smp``), idle cycles and back-to-back transfers all leave it at 0,
   and a sample-domain reset does not change it.

   .. list-table::
      :header-rows: 1

      * - ``apb_pclk`` cycle
        - ``apb_prdata``
      * - completion of a read that ends OKAY
        - the register, counter or table data
      * - completion of a read that ends with ``apb_pslverr``
        - 0
      * - completion of a write
        - 0
      * - any other cycle
        - 0
      * - after the first and second rising edges that sample ``apb_presetn``
          low
        - as in operation (unknown after power-up)
      * - from the third rising edge that samples ``apb_presetn`` low
        - 0, through the release of the reset and until the first read
          completes, at the earliest in the cycle after edge 6 (section
          Clock domains and resets, First cycles after a reset)

   A read that is in progress when ``apb_presetn`` falls can still complete at
   the first or second edge of the reset, with its data on ``apb_prdata`` and
   ``apb_pready`` high for one cycle, although the master has already dropped
   ``apb_psel``. If you reset the block alone while the bus carries
   transfers to other completers, qualify its ``apb_prdata`` with its
   ``apb_psel`` in an OR fabric, because of that cycle.

Order
   APB accesses are served one at a time in bus order, so two accesses never meet
   on one address. Table accesses and the datapath never meet, because a table
   access is refused while the block is enabled or busy.

Clock domains and resets
------------------------

``rst_smp_n`` and ``apb_presetn`` are asynchronous, active-low inputs, each
synchronized in its own domain. All flops reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - clears
     - keeps
   * - ``rst_smp_n``
     - 48 ``clk_smp`` cycles
     - partition pipelines and table ports, frame control, counters, line ring
       (followed by the zero walk), ``out_valid``, ``STATUS.MISMATCH``
     - coefficient and bin tables, APB registers
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - APB registers to their reset values (which clears ``CTRL.ENABLE``), the
       held lower half, an access in progress
     - everything in the sample domain, so a frame in flight finishes

On an APB reset ``CTRL.ENABLE`` is cleared one ``apb_pclk`` cycle before
``FRAME_LINES``, ``FRAME_DELAY`` and ``CHAN_MASK`` return to their defaults, so the
sample domain sees the disable before any frame register bit moves.

First cycles after a reset
   While its reset synchronizer holds the APB logic in reset, and for three
   ``apb_pclk`` cycles after, ``apb_pready`` is low. Count the first rising edge
   of ``apb_pclk`` that samples ``apb_presetn`` high as edge 1. An access whose
   setup phase ends at edges 1 to 5 takes wait states, is decided at edge 6 and
   then completes normally. A transfer that the master keeps open through the
   block's APB reset is served once after the reset, decided at edge 6 too, and
   ``apb_pready`` stays low until then. The three cycles let
   ``STATUS.BUSY`` and ``STATUS.SMP_RESET`` leave their reset value (set) before
   the first access is decided. Counting from the first cycle that samples
   ``rst_smp_n`` high as cycle 0, a trigger in cycles 0 to 7 is ignored and not
   counted, and one in cycle 8 or later is handled normally. ``STATUS.SMP_RESET`` falls within four
   ``apb_pclk`` cycles after ``rst_smp_n`` rises, and from then table accesses are
   served.

Resets alone and together
   A sample reset alone, in mid-frame, ends the frame; lines not yet complete are
   lost, complete lines not yet read are lost, and the next accepted trigger
   starts frame 0. An APB access in progress to the sample domain ends with
   PSLVERR. An APB reset alone leaves the sample domain running: the frame in
   flight finishes, and further triggers are refused and counted in
   ``TRIG_IGNORED``, because the block is now disabled. Both resets together return the block to its power-up state,
   tables excepted.

Clock gating
------------

The partitions and the line buffer idle between cells, so their clocks are
gated. Each partition gates two clocks of its own, and each of the 16 line
buffer banks has a gated write clock and a gated read clock. A clock must have
no edge in a cycle for which the table below says it is stopped.

.. list-table::
   :header-rows: 1

   * - gated clock
     - what it clocks
     - stopped in cycle n when
   * - partition datapath clock
     - capture, window, FFT, power and bins
     - ``ctl_run`` was low in cycle n-1
   * - partition table clock
     - table port and the coefficient and bin SRAMs
     - ``ctl_run``, ``mem_req`` and ``mem_ack`` were all low in cycle n-1
   * - bank write clock
     - one line buffer bank's write port
     - the bank is not written in cycle n
   * - bank read clock
     - one line buffer bank's read port
     - the bank is not read in cycle n
   * - bank branch clock
     - the clock pins of all 32 bank gates
     - no bank is written or read in cycle n

The partition clocks follow their ports one cycle late. The datapath therefore
sees the edge at which ``ctl_run`` is first seen low, which clears ``pix_valid``
and ``pix_last``, and then no edge until the cycle after ``ctl_run`` is seen high
again. Between frames and in the delay periods of a frame both partition clocks
are stopped, except for the cycles of a table access. The latency of the table
port from ``mem_req`` to ``mem_ack`` is not fixed, because the top waits for the
acknowledge.

A bank is written in a cycle of a pixel write to that bank, and in every cycle
of the zero walk and of a slot clear, which write all 16 banks. It is read in
the cycles in which it gives pixels for a beat (banks 4q to 4q+3 for beats j
with j mod 4 = q).

From release 1.2 the 32 bank gates hang below one branch gate, so the whole
bank branch stops while the line buffer idles. The branch gate runs in exactly
the cycles in which at least one bank gate below it is open, which are the
cycles of a pixel write, a zero walk or slot clear, and a beat's read. A bank
clock pin therefore never has an edge in a cycle in which the branch gate is
stopped, and the branch gate is never stopped in a cycle in which a bank is
written or read. Between cells and in the delay periods of a frame the branch
and every gate and buffer below it have no edge.

Two cases open the gates outside these rules:

- While a partition's reset acts, both of its clocks may run, so that every
  flop behind the gates sees the reset. This lasts from the cycle in which
  ``rst_smp_n`` of the partition is first seen low to the third cycle after
  the last cycle in which it is seen low.
- In every cycle in which ``test_mode`` or ``scan_en`` is high, every gated
  clock has an edge.
