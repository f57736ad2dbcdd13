Long bench run
==============

``FRAME_COUNT``, ``TRIG_IGNORED`` and ``LINES_DROPPED`` wrap at 65,536 and the
frame field of ``out_tag`` at 2,048 frames. The twelve bench runs stop long
before that (the longest takes about 400,000 cycles), so the ``counter_wrap`` run of
the testbench takes the block past every wrap. It is too slow for the sign-off
bench and for CI, so it has a make target of its own, ``make bench-long``.

A one-line frame with ``FRAME_DELAY`` 0 is the shortest frame there is. It
ends within 540 cycles of its line's strobe, so the next trigger can still
catch the strobe 768 cycles after the last one, and 65,536 frames take 50.3
million cycles. The frames run in windows of 512 with ``out_ready`` low, so the
ring fills with the first 32 lines of a window and the later ones are dropped.
The last four frames of each window run with ``out_ready`` high, so the frames
on both sides of each wrap of the frame field come out. Two triggers inside
each frame are ignored and counted, so ``TRIG_IGNORED`` wraps at frame 32,768.
After ``FRAME_COUNT`` has wrapped, 32-line frames drop 480 lines in 16 frames
until ``LINES_DROPPED`` wraps too.

At the end of every window all three counters are read and compared with the
bench's count modulo 65,536. ``LINES_DROPPED`` must have grown by exactly the
lines that never came out, and each line that came out is compared with the
model and its tag.

Result
------

Run ``long-bench-1`` passed in 114 s of wall time for 51,889,351 cycles, with
the simulator's four threads. Lines from its log::

    [1693285] window 3, frames 1536 to 2047: tags c000 to ffe0
    [2086758] window 4, frames 2048 to 2559: tags 0000 to 3fe0
    [25301736] window 63, frames 32256 to 32767: FRAME_COUNT 32768, TRIG_IGNORED 0
    [50483945] window 127, frames 65024 to 65535: FRAME_COUNT 0, TRIG_IGNORED 0
    [51889219] window 137, 16 frames of 32 lines: 32 lines out and equal to the model, 480 dropped, LINES_DROPPED 192
    [51889351] 65696 frames accepted, 65728 lines dropped, 4928 lines out and equal to the model
    BENCH PASS

.. list-table::
   :header-rows: 1

   * - counter
     - wrapped in window
     - bench count at the end
     - read at the end
   * - ``FRAME_COUNT``
     - 127
     - 65,696 frames
     - 160
   * - ``TRIG_IGNORED``
     - 63
     - 131,392 triggers
     - 320
   * - ``LINES_DROPPED``
     - 137
     - 65,728 lines
     - 192
   * - frame field of ``out_tag``
     - 3 to 4, and 127 to 128
     - last line out from frame 65,680
     - ``121f`` (frame 144, line 31)

Each check was seen to fail once on a copy of the RTL with the counter or the
frame field made to stop at its highest value: ``FRAME_COUNT 65535, expected 0``
in window 127, ``TRIG_IGNORED 65535, expected 0 to 0`` in window 63,
``480 lines missing, LINES_DROPPED went from 65248 to 65535`` in window 137, and
``line ffe0 came out twice`` in window 4.

Not checked
-----------

Of the 70,656 lines only 4,928 leave the block, so the model is compared on
those alone. Ignored triggers come at two fixed points of each frame. The
period counter of the frame control stops at 511 when no strobe comes, which
needs a strobe gap that the specification does not allow, so that case is
still not simulated. The clock gate probes are not compiled into this run.
