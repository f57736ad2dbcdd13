Nile-IDM verification
=====================

The design is checked by one self-checking testbench at the top, written from
the interface specification, with its own bit-accurate model of both levels.
The partition is tested where it stands, as the four instances under the top.
A Python model of the same arithmetic writes golden vectors, so the bench's
model, the Python model and the RTL are compared with each other in the
``golden`` run.

Bench runs
----------

Every line that leaves the block is compared with the model for its tag, in
order, and no extra line may appear. Every APB access is compared with a model
of the registers and error rules.

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
   * - ``workload``
     - a sustained 32-line frame (``line_cycles``, ``line_latency_cycles``),
       triggers during the frame and during the last line's drain, a frame with
       ``FRAME_DELAY`` = 2
   * - ``backpressure``
     - ring filled until a whole line is dropped, random ``out_ready``, held
       outputs, lines out plus ``LINES_DROPPED`` equal to lines expected
   * - ``tables``
     - reset values, every PSLVERR rule, the held lower half, complementary
       rewrites of every word of every table, accesses swept over the cycles
       after a disable
   * - ``smp_reset``
     - sample reset at line 3 of a frame and during readout of a full ring,
       triggers and a table access in the first cycles after it
   * - ``apb_reset``
     - APB reset in mid-frame and mid-handshake, disable at line 4 with
       refused writes until busy clears, an access in the first cycle after reset
   * - ``resets_both``
     - both resets at their minimum length at random moments and in each cycle
       of a table write
   * - ``reset_sweep``
     - each reset swept from four cycles before a table request to twelve after
       its acknowledge, over seven access kinds
   * - ``trigger_phase``
     - every trigger phase around the eight-cycle rule for line 0, with
       ``FRAME_DELAY`` 0 and 1
   * - ``clear_walk``
     - the zero walk after a reset during readout, unmapped pixels read zero
   * - ``table_idle``
     - every word of one channel rewritten and read back while disabled, then a
       frame with no mismatch
   * - ``unmap``
     - a frame that unmaps pixels mapped by the frame before
   * - ``golden``
     - the Python model's vectors

Separate checks are the FFT unit bench (``make unit-fft``, 5,416 outputs at 16,
18 and 20 bits against the specified arithmetic), the four-state reset check
(``make four-state``), the macro model pin check and, after layout, the scan
shift through every chain.

Mutants that survive
--------------------

The sign-off mutant check passes at both levels. The mutants below still
survive. Each was run on all twelve runs from zero, all-ones and random start
states without a failure, and none of them changes behaviour at the ports that
the specification defines. The reason is given for each.

.. list-table::
   :header-rows: 1

   * - mutant
     - why no port-level test can catch it
   * - root or table clock gate enable stuck open (``chan_clock``,
       ``clock_gate``), or ``test_mode`` inverted at a gate's test enable
     - an open gate only clocks stopped logic whose outputs are qualified by
       ``ctl_run`` and flushed at the start pulse; the table port then answers
       one cycle earlier, and the specification sets no table-access latency.
       The cost is power
   * - ``armed_q`` loads ``mem_req`` instead of its inverse in reset
       (``chan_table``)
     - the top holds ``mem_req`` low during the partition's reset and for two
       cycles after it, so both forms arm the port
   * - ``fft_valid_q`` stuck at 1 (``chan_capture``)
     - with a periodic strobe the valid is continuous from the first strobe of
       a run, and the FFT ignores it before that strobe
   * - ``last_out`` not qualified by ``ctl_run`` (``chan_bins``)
     - ``ctl_run`` falls only after ``pix_last``, and the next last flag is 256
       cycles later
   * - FFT sample counter reset to 32 (``chan_fft``)
     - the counter is loaded at the first strobe before any output depends on it
   * - ``pix_last_q`` without reset (``chan_bins``)
     - the datapath clock runs in reset with ``ctl_run`` low, which clears it
   * - bank read select bit inverted for one bank of 8 to 15 (``idm_linebuf``)
     - the bank is read two beats early at the same word, which cannot change
       before the slot's 16 beats are accepted
   * - handshake fields captured outside IDLE (``idm_handshake``)
     - the held fields change only with a new request, which waits for the
       acknowledge to fall; the ``mem_sel`` case is an unqualified crossing in
       silicon, which simulation cannot show

These are listed as weaknesses of the bench: a survivor may still hide a fault
that the arguments above do not foresee.
