// Nile-IDM top-level testbench

`timescale 1ns / 1ps

module nile_tb;

  import nile_ref_pkg::*;

  // Bench sizes and limits
  localparam int HISTORY = 65536;
  localparam int RECORDS = 1024;
  localparam int FRAMES = 1024;
  localparam int LATENCY_LIMIT = 300;
  localparam int LINE_PERIOD = 256;
  localparam int RESET_SMP_CYCLES = 48;
  localparam int RESET_APB_CYCLES = 4;
  localparam int OUT_RESET_GRACE = 16;
  localparam int ENABLE_SETTLE = 16;
  localparam longint FRAME_END_EARLIEST = 510;
  localparam longint FRAME_END_LATEST = 540;
  localparam int APB_TIMEOUT = 2000;
  localparam int GOLDEN_PERIODS = 3;
  localparam longint WATCHDOG_CYCLES = 800000;
  localparam int COUNTER_WRAP = 65536;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Drive offsets after the rising edges
  localparam realtime SMP_DRIVE = 0.1;
  localparam realtime SMP_RESET_DRIVE = 0.2;
  localparam realtime APB_DRIVE = 1.0;
  localparam realtime APB_RESET_DRIVE = 2.0;

  // Register map
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] FRAME_LINES = 16'h0008;
  localparam logic [15:0] FRAME_DELAY = 16'h000C;
  localparam logic [15:0] FRAME_COUNT = 16'h0010;
  localparam logic [15:0] TRIG_IGNORED = 16'h0014;
  localparam logic [15:0] LINES_DROPPED = 16'h0018;
  localparam logic [15:0] CHAN_MASK = 16'h001C;

  // Access kinds
  localparam int ACCESS_CTRL = 0;
  localparam int ACCESS_STATUS = 1;
  localparam int ACCESS_LINES = 2;
  localparam int ACCESS_DELAY = 3;
  localparam int ACCESS_MASK = 4;
  localparam int ACCESS_COUNTER = 5;
  localparam int ACCESS_COEF = 6;
  localparam int ACCESS_BIN_LOW = 7;
  localparam int ACCESS_BIN_HIGH = 8;
  localparam int ACCESS_UNLISTED = 9;

  // Responses
  localparam int RESPONSE_OKAY = 0;
  localparam int RESPONSE_ERROR = 1;
  localparam int RESPONSE_EITHER = 2;

  // Line record states
  localparam int LINE_WAITING = 1;
  localparam int LINE_COMPUTED = 2;
  localparam int LINE_RECEIVED = 3;
  localparam int LINE_LOST = 4;
  localparam int LINE_DROPPED = 5;

  // Trigger classes
  localparam int TRIG_ACCEPT = 0;
  localparam int TRIG_COUNTED = 1;
  localparam int TRIG_HOLDOFF = 2;
  localparam int TRIG_AMBIGUOUS = 3;
  localparam int TRIG_ANY = 4;

  // Ready modes
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_RANDOM = 2;

  // Ports
  logic         clk_smp;
  logic         rst_smp_n;
  logic [11:0]  smp_data0;
  logic [11:0]  smp_data1;
  logic [11:0]  smp_data2;
  logic [11:0]  smp_data3;
  logic         smp_period;
  logic         trig_event;
  logic         out_valid;
  logic         out_ready;
  logic [255:0] out_data;
  logic [15:0]  out_tag;
  logic         out_last;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en;
  logic         test_mode;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;

  nile_idm dut (
    .clk_smp     (clk_smp),
    .rst_smp_n   (rst_smp_n),
    .smp_data0   (smp_data0),
    .smp_data1   (smp_data1),
    .smp_data2   (smp_data2),
    .smp_data3   (smp_data3),
    .smp_period  (smp_period),
    .trig_event  (trig_event),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_tag     (out_tag),
    .out_last    (out_last),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run state
  string test_name;
  int unsigned run_seed;
  int errors = 0;
  real smp_period_ns;
  real apb_period_ns;
  real apb_phase_ns;
  longint pclk_cycles = 11;
  longint watchdog_cycles = WATCHDOG_CYCLES;
  bit frame_notes = 1;

  // Sample-domain stimulus
  longint cycle = 0;
  int strobe_phase = 37;
  int sample_mode = 0;
  int ready_mode = READY_HIGH;
  int ready_percent = 50;
  int unsigned ready_state = 1;
  longint ready_low_last = 0;
  shortint history [CHANNELS][HISTORY];
  real cos_table [POINTS];
  int trig_expect [longint];
  longint trig_fired = -1;

  // Golden vectors
  logic [11:0] golden_samples [GOLDEN_PERIODS * CHANNELS * POINTS];
  logic [31:0] golden_coef [CHANNELS * POINTS];
  logic [63:0] golden_bins [CHANNELS * BINS];
  logic [63:0] golden_lines [(WIDTH_MAX - WIDTH_MIN + 1) * GOLDEN_PERIODS * PIXELS];

  // Shadow of the registers and tables
  coef_table_t coef_shadow;
  bin_table_t bin_shadow;
  bit coef_known [CHANNELS][POINTS];
  bit bin_known [CHANNELS][BINS];
  logic [31:0] held_shadow = '0;
  bit enable_shadow = 0;
  bit enable_before = 0;
  longint enable_settled_cycle = 0;
  int frame_lines_shadow = 1;
  int frame_delay_shadow = 0;
  logic [3:0] chan_mask_shadow = '0;
  longint apb_release_cycle = 0;

  // ENABLE as the trigger logic sees it: the old value for a trigger before
  // cycle enable_seen_from, the new one from enable_seen_to, either between
  bit enable_seen_old = 0;
  bit enable_seen_new = 0;
  longint enable_seen_from = 0;
  longint enable_seen_to = 0;
  bit enable_write_exact;
  realtime enable_write_time;
  event enable_write_event;
  longint enable_edge_cycle = -1;

  // A table word that an interrupted write may or may not have changed
  bit uncertain_valid = 0;
  bit uncertain_bin;
  int uncertain_channel;
  int uncertain_index;
  logic [63:0] uncertain_old;
  logic [63:0] uncertain_new;

  // Frame-control model
  int epoch = 0;
  bit smp_in_reset = 0;
  longint reset_fall_cycle = -1000;
  longint reset_release_cycle = 0;
  int frames_accepted = 0;
  int ignored_expected = 0;
  int triggers_seen = 0;
  int dropped_base = 0;
  int last_drain_dropped = 0;
  bit mismatch_expected = 0;
  longint busy_until_min = -1;
  longint busy_until_max = -1;
  longint last_trigger_taken = -1;
  int maybe_frame = -1;
  int frame_count_total = 0;
  int frame_number [FRAMES];
  longint frame_first_strobe [FRAMES];
  int frame_length [FRAMES];
  int frame_first_record [FRAMES];

  // Expected lines
  int record_count = 0;
  int record_state [RECORDS];
  int record_epoch [RECORDS];
  logic [15:0] record_tag [RECORDS];
  longint record_t0 [RECORDS];
  longint record_first_beat [RECORDS];
  logic [3:0] record_mask [RECORDS];
  logic [63:0] record_pixels [RECORDS][WIDTH_MAX - WIDTH_MIN + 1][PIXELS];
  int record_of_key [int];
  int compute_queue [$];
  bit tags_seen = 0;
  logic [15:0] tag_first_seen;
  logic [15:0] tag_last_seen;
  int width_locked = 0;
  int width_low = WIDTH_MIN;
  int width_high = WIDTH_MAX;
  int width_forced = 0;
  int masked_pixels = 0;

  // Output monitor state
  longint rx_ignore_until = OUT_RESET_GRACE;
  int rx_beat = 0;
  logic [15:0] rx_tag;
  longint rx_first_cycle;
  logic [255:0] rx_beats [16];
  longint last_rx_t0 = -1;
  longint last_rx_done = -1;
  int lines_received = 0;
  int latency_worst = -1;
  int latency_lines = 0;
  bit prev_stall = 0;
  bit prev_accept = 0;
  logic [255:0] prev_data;
  logic [15:0] prev_tag;
  logic prev_last;
  logic valid_before_ready;
  longint out_quiet_cycles = 0;
  bit apb_controls_checked = 0;

  // APB master state
  logic [31:0] apb_rdata;
  bit apb_error;
  int apb_waits;
  bit apb_aborted;
  bit apb_chained = 0;
  longint apb_setup_cycle;
  logic [31:0] apb_held;
  longint apb_done_cycle;
  event apb_setup_event;
  int apb_accesses = 0;

  // Helpers
  function automatic int unsigned hash(input int unsigned x);
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int unsigned next_random(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  int unsigned bench_state = 32'h1234_5678;

  function automatic int unsigned bench_random();
    return next_random(bench_state);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("ERROR [%0d] %s", cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  // Plusargs
  initial begin
    smp_period_ns = 0.909;
    apb_period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", smp_period_ns));
    void'($value$plusargs("apb_period_ns=%f", apb_period_ns));
    if (!$value$plusargs("seed=%d", run_seed)) begin
      run_seed = 1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    for (int i = 0; i < test_name.len(); i++) begin
      run_seed = hash(run_seed ^ (32'(test_name[i]) << (8 * (i % 4))));
    end
    bench_state = hash(run_seed) | 1;
    apb_phase_ns = 0.137 + real'(hash(run_seed ^ 32'h55) % 9000) / 1000.0;
    pclk_cycles = longint'($ceil(apb_period_ns / smp_period_ns));
  end

  // Clocks
  initial begin
    clk_smp = 0;
    #(0.5);
    forever begin
      clk_smp = 1;
      #(smp_period_ns / 2.0);
      clk_smp = 0;
      #(smp_period_ns - smp_period_ns / 2.0);
    end
  end

  initial begin
    apb_pclk = 0;
    #(0.5 + apb_phase_ns);
    forever begin
      apb_pclk = 1;
      #(apb_period_ns / 2.0);
      apb_pclk = 0;
      #(apb_period_ns / 2.0);
    end
  end

  // Sample stream
  function automatic int clamp12(input real v);
    int r;
    r = $rtoi(v >= 0.0 ? v + 0.5 : v - 0.5);
    if (r > 2047) begin
      return 2047;
    end
    if (r < -2048) begin
      return -2048;
    end
    return r;
  endfunction

  // Build the 256 samples of each channel for the period that starts at t0
  // Most periods carry tones and noise. One in eight is full-scale noise, a
  // full-scale square wave or a quiet period, to reach the clamps and zero.
  function automatic void generate_period(input longint t0);
    longint period;
    int unsigned state;
    int kind;
    int tones;
    int bin;
    int phase;
    real amplitude;
    real level;
    real peak;
    real value [POINTS];
    int golden_period;
    period = (t0 - longint'(strobe_phase)) >>> 8;
    for (int c = 0; c < CHANNELS; c++) begin
      state = hash(run_seed ^ hash(32'(period) * 8 + c)) | 1;
      kind = int'(hash(run_seed ^ 32'(period) ^ 32'h5a5a) % 8);
      for (int n = 0; n < POINTS; n++) begin
        value[n] = 0.0;
      end
      if (kind <= 4) begin
        tones = 6 + int'(next_random(state) % 10);
        for (int t = 0; t < tones; t++) begin
          bin = int'(next_random(state) % 128);
          phase = int'(next_random(state) % POINTS);
          amplitude = 0.2 + real'(next_random(state) % 1000) / 1250.0;
          for (int n = 0; n < POINTS; n++) begin
            value[n] += amplitude * cos_table[(bin * n + phase) % POINTS];
          end
        end
        peak = 1.0e-6;
        for (int n = 0; n < POINTS; n++) begin
          peak = (value[n] > peak) ? value[n] : ((-value[n] > peak) ? -value[n] : peak);
        end
        level = real'(300 + next_random(state) % 1800) / peak;
        for (int n = 0; n < POINTS; n++) begin
          value[n] = value[n] * level + real'(int'(next_random(state) % 17) - 8);
        end
      end else if (kind == 5) begin
        for (int n = 0; n < POINTS; n++) begin
          value[n] = real'(int'(next_random(state) % 4096) - 2048);
        end
      end else if (kind == 6) begin
        bin = 1 + int'(next_random(state) % 7);
        for (int n = 0; n < POINTS; n++) begin
          value[n] = ((n / bin) % 2 == 0) ? 2047.0 : -2048.0;
        end
        value[next_random(state) % POINTS] = -2048.0;
      end else begin
        for (int n = 0; n < POINTS; n++) begin
          value[n] = real'(int'(next_random(state) % 9) - 4) + 40.0 * cos_table[(5 * c * n + 3) % POINTS];
        end
      end

      if (sample_mode == 1) begin
        golden_period = int'(((period % GOLDEN_PERIODS) + GOLDEN_PERIODS) % GOLDEN_PERIODS);
        for (int n = 0; n < POINTS; n++) begin
          value[n] = real'($signed(golden_samples[(golden_period * CHANNELS + c) * POINTS + n]));
        end
      end

      for (int n = 0; n < POINTS; n++) begin
        if (t0 + n >= 0) begin
          history[c][(t0 + n) % HISTORY] = shortint'(clamp12(value[n]));
        end
      end
    end
  endfunction

  function automatic bit is_strobe(input longint at);
    return ((at - longint'(strobe_phase)) & 255) == 0;
  endfunction

  function automatic longint next_strobe(input longint from);
    longint at;
    at = from;
    while (!is_strobe(at)) begin
      at++;
    end
    return at;
  endfunction

  function automatic longint first_line_strobe(input longint trigger, input int delay);
    return next_strobe(trigger + 8) + LINE_PERIOD * longint'(delay);
  endfunction

  // Expected lines
  function automatic int record_key(input int at_epoch, input logic [15:0] tag);
    return at_epoch * 65536 + int'(tag);
  endfunction

  function automatic int golden_period_of(input longint t0);
    longint period;
    period = (t0 - longint'(strobe_phase)) >>> 8;
    return int'(((period % GOLDEN_PERIODS) + GOLDEN_PERIODS) % GOLDEN_PERIODS);
  endfunction

  // Lanes of the channels that a CHAN_MASK value zeroes
  function automatic logic [63:0] masked_lanes(input logic [3:0] mask);
    logic [63:0] lanes;
    for (int c = 0; c < CHANNELS; c++) begin
      lanes[16 * c +: 16] = {16{mask[c]}};
    end
    return lanes;
  endfunction

  function automatic void compute_record(input int id);
    int slot;
    int golden_index;
    logic [63:0] keep;
    slot = id % RECORDS;
    keep = ~masked_lanes(record_mask[slot]);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < POINTS; n++) begin
        line_samples[c][n] = int'(history[c][(record_t0[slot] + n) % HISTORY]);
        line_coefs[c][n] = coef_shadow[c][n];
      end
      for (int k = 0; k < BINS; k++) begin
        line_bins[c][k] = bin_shadow[c][k];
      end
    end
    for (int w = width_low; w <= width_high; w++) begin
      if (width_locked != 0 && w != width_locked) begin
        continue;
      end
      line(w);
      for (int i = 0; i < PIXELS; i++) begin
        record_pixels[slot][w - WIDTH_MIN][i] = line_pixels[i] & keep;
        if (w == width_locked && (line_pixels[i] & ~keep) != 0) begin
          masked_pixels++;
        end
      end

      // Hold the bench model to the golden vectors
      if (sample_mode == 1) begin
        golden_index = ((w - WIDTH_MIN) * GOLDEN_PERIODS + golden_period_of(record_t0[slot])) * PIXELS;
        for (int i = 0; i < PIXELS; i++) begin
          if (line_pixels[i] !== golden_lines[golden_index + i]) begin
            fail($sformatf("bench model and golden vectors differ at W=%0d, pixel %0d: %h against %h", w, i,
                           line_pixels[i], golden_lines[golden_index + i]));
            break;
          end
        end
      end
    end
    record_state[slot] = LINE_COMPUTED;
  endfunction

  function automatic void add_frame(input longint trigger, input bit maybe);
    int f;
    int id;
    longint first;
    f = frame_count_total % FRAMES;
    first = first_line_strobe(trigger, frame_delay_shadow);
    frame_number[f] = frames_accepted % 2048;
    frame_first_strobe[f] = first;
    frame_length[f] = frame_lines_shadow;
    frame_first_record[f] = record_count;
    for (int l = 0; l < frame_lines_shadow; l++) begin
      id = record_count % RECORDS;
      if (record_state[id] == LINE_WAITING || record_state[id] == LINE_COMPUTED) begin
        fail("bench record ring overflow");
      end
      record_state[id] = LINE_WAITING;
      record_epoch[id] = epoch;
      record_tag[id] = {11'(frames_accepted), 5'(l)};
      record_t0[id] = first + LINE_PERIOD * l;
      record_first_beat[id] = -1;
      record_mask[id] = chan_mask_shadow;
      record_of_key[record_key(epoch, {11'(frames_accepted), 5'(l)})] = record_count;
      compute_queue.push_back(record_count);
      record_count++;
    end
    last_trigger_taken = trigger;
    busy_until_min = maybe ? trigger : first + LINE_PERIOD * (frame_lines_shadow - 1) + FRAME_END_EARLIEST;
    busy_until_max = first + LINE_PERIOD * (frame_lines_shadow - 1) + FRAME_END_LATEST;
    if (maybe) begin
      maybe_frame = f;
    end else begin
      frames_accepted++;
      mismatch_expected = tables_mismatch(bin_shadow);
    end
    frame_count_total++;
    if (frame_notes) begin
      note($sformatf("frame %0d %s: trigger at %0d, line 0 strobe at %0d, %0d lines%s", frame_number[f],
                     maybe ? "may start" : "accepted", trigger, first, frame_length[f],
                     chan_mask_shadow != 0 ? $sformatf(", channel mask %h", chan_mask_shadow) : ""));
    end
  endfunction

  // Settle a frame that may or may not have started
  function automatic void resolve_maybe(input bit accepted);
    int f;
    int id;
    if (maybe_frame < 0) begin
      return;
    end
    f = maybe_frame;
    maybe_frame = -1;
    if (accepted) begin
      frames_accepted++;
      mismatch_expected = tables_mismatch(bin_shadow);
      busy_until_min = frame_first_strobe[f] + LINE_PERIOD * (frame_length[f] - 1) + FRAME_END_EARLIEST;
      note($sformatf("frame %0d started", frame_number[f]));
    end else begin
      for (int l = 0; l < frame_length[f]; l++) begin
        id = (frame_first_record[f] + l) % RECORDS;
        if (record_state[id] == LINE_RECEIVED) begin
          fail($sformatf("line %h came out of a frame that FRAME_COUNT says never started", record_tag[id]));
        end
        record_state[id] = LINE_LOST;
      end
      busy_until_min = -1;
      busy_until_max = -1;
      ignored_expected++;
      note($sformatf("frame %0d did not start, its trigger is counted in TRIG_IGNORED", frame_number[f]));
    end
  endfunction

  function automatic bit in_holdoff(input longint at);
    return smp_in_reset || at < reset_release_cycle + 8;
  endfunction

  // ENABLE for a trigger, with 2 where either value may decide it
  function automatic int enable_seen_at(input longint at);
    if (at < enable_seen_from) begin
      return enable_seen_old;
    end
    if (at >= enable_seen_to) begin
      return enable_seen_new;
    end
    return 2;
  endfunction

  // Open a change of ENABLE whose edge in the sample domain is not known yet
  // A change that has not settled keeps its window open.
  function automatic void enable_seen_change(input bit value);
    if (cycle >= enable_seen_to) begin
      enable_seen_old = enable_seen_new;
      enable_seen_from = NEVER;
    end
    enable_seen_new = value;
    enable_seen_to = NEVER;
  endfunction

  // Find edge E of an ENABLE write, the first clk_smp edge after the APB edge
  // that takes the write, as the bench cycle whose trigger E samples
  always begin
    @(enable_write_event);
    do begin
      @(posedge clk_smp);
    end while ($realtime <= enable_write_time);
    enable_edge_cycle = cycle;
    if (enable_seen_from > cycle + 1) begin
      enable_seen_from = cycle + 1;
    end
    if (enable_write_exact && enable_seen_to == NEVER) begin
      enable_seen_to = cycle + 2;
    end
  end

  // Trigger classification, made one cycle after the trigger so that an
  // APB write that completed before that edge is already in the shadow
  // Every trigger after the hold-off is accepted or counted in TRIG_IGNORED.
  function automatic int classify_trigger(input longint at);
    int enable_now;
    if (in_holdoff(at)) begin
      return TRIG_HOLDOFF;
    end
    if (maybe_frame >= 0) begin
      return TRIG_AMBIGUOUS;
    end
    if (at <= busy_until_min) begin
      return TRIG_COUNTED;
    end
    enable_now = enable_seen_at(at);
    if (enable_now == 0) begin
      return TRIG_COUNTED;
    end
    if (enable_now == 2 || at < busy_until_max) begin
      return TRIG_AMBIGUOUS;
    end
    return TRIG_ACCEPT;
  endfunction

  function automatic string class_name(input int kind);
    case (kind)
      TRIG_ACCEPT: return "accepted";
      TRIG_COUNTED: return "refused and counted";
      TRIG_HOLDOFF: return "in the hold-off, not counted";
      TRIG_AMBIGUOUS: return "accepted or counted";
      default: return "any";
    endcase
  endfunction

  function automatic void take_trigger(input longint at);
    int kind;
    if (!in_holdoff(at)) begin
      triggers_seen++;
    end
    kind = classify_trigger(at);
    if (trig_expect[at] != TRIG_ANY && trig_expect[at] != kind) begin
      fail($sformatf("bench schedule: trigger at %0d is %s, the test wanted %s", at, class_name(kind),
                     class_name(trig_expect[at])));
    end
    case (kind)
      TRIG_ACCEPT: add_frame(at, 0);
      TRIG_COUNTED: begin
        ignored_expected++;
        if (frame_notes) begin
          note($sformatf("trigger at %0d: %s", at, class_name(kind)));
        end
      end
      TRIG_AMBIGUOUS: begin
        if (maybe_frame >= 0 || at < busy_until_max) begin
          fail("bench schedule: trigger while a frame start is still unresolved");
        end
        add_frame(at, 1);
      end
      default: note($sformatf("trigger at %0d: %s", at, class_name(kind)));
    endcase
    trig_expect.delete(at);
  endfunction

  function automatic void schedule_trigger(input longint at, input int expect_kind);
    if (at <= cycle) begin
      fail($sformatf("bench schedule: trigger at %0d is not in the future", at));
    end
    if (trig_expect.exists(at - 1) || trig_expect.exists(at + 1)) begin
      fail($sformatf("bench schedule: trigger at %0d next to another, trig_event is a one-cycle pulse", at));
    end
    trig_expect[at] = expect_kind;
  endfunction

  // Drive the sample-domain inputs for the next rising edge
  always @(posedge clk_smp) begin
    #(SMP_DRIVE);
    cycle = cycle + 1;
    if (trig_fired >= 0) begin
      take_trigger(trig_fired);
      trig_fired = -1;
    end
    if (cycle == 1 || is_strobe(cycle)) begin
      generate_period(cycle - ((cycle - longint'(strobe_phase)) & 255));
    end
    smp_period = is_strobe(cycle);
    smp_data0 = 12'(history[0][cycle % HISTORY]);
    smp_data1 = 12'(history[1][cycle % HISTORY]);
    smp_data2 = 12'(history[2][cycle % HISTORY]);
    smp_data3 = 12'(history[3][cycle % HISTORY]);
    trig_event = trig_expect.exists(cycle);
    if (trig_event) begin
      trig_fired = cycle;
    end

    while (compute_queue.size() > 0 && record_t0[compute_queue[0] % RECORDS] + 255 <= cycle) begin
      if (record_state[compute_queue[0] % RECORDS] == LINE_WAITING) begin
        compute_record(compute_queue[0]);
      end
      void'(compute_queue.pop_front());
    end

    valid_before_ready = out_valid;
    case (ready_mode)
      READY_LOW: out_ready = 0;
      READY_HIGH: out_ready = 1;
      default: out_ready = (next_random(ready_state) % 100) < ready_percent;
    endcase
    if (!out_ready) begin
      ready_low_last = cycle;
    end
    if (cycle > watchdog_cycles) begin
      fail("watchdog: run too long");
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Raster stream checks
  function automatic bit line_matches(input int slot, input int width, input logic [255:0] beats [16]);
    for (int p = 0; p < PIXELS; p++) begin
      if (beats[p / 4][64 * (p % 4) +: 64] !== record_pixels[slot][width - WIDTH_MIN][p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void report_difference(input int slot, input int width, input logic [255:0] beats [16]);
    logic [63:0] got;
    int shown;
    shown = 0;
    for (int p = 0; p < PIXELS && shown < 4; p++) begin
      got = beats[p / 4][64 * (p % 4) +: 64];
      if (got !== record_pixels[slot][width - WIDTH_MIN][p]) begin
        $display("    pixel %0d: got %h, model %h", p, got, record_pixels[slot][width - WIDTH_MIN][p]);
        shown++;
      end
    end
  endfunction

  function automatic void receive_line(input logic [15:0] tag, input longint first_beat,
                                       input logic [255:0] beats [16]);
    int key;
    int slot;
    int latency;
    int order [5];
    key = record_key(epoch, tag);
    if (!record_of_key.exists(key)) begin
      fail($sformatf("line with tag %h (frame %0d line %0d) was not expected", tag, tag[15:5], tag[4:0]));
      return;
    end
    slot = record_of_key[key] % RECORDS;
    if (record_state[slot] != LINE_COMPUTED) begin
      fail($sformatf("line %h came out %s", tag,
                     record_state[slot] == LINE_RECEIVED ? "twice" :
                     record_state[slot] == LINE_WAITING ? "before its last sample" : "after it was lost"));
      return;
    end
    if (record_t0[slot] <= last_rx_t0) begin
      fail($sformatf("line %h came out of order", tag));
    end
    last_rx_t0 = record_t0[slot];

    // Lock the FFT width on the first line that matches one
    if (width_locked == 0) begin
      order = '{18, 16, 17, 19, 20};
      for (int i = 0; i < 5; i++) begin
        if (line_matches(slot, order[i], beats)) begin
          width_locked = order[i];
          note($sformatf("FFT width seen as %0d bits", width_locked));
          break;
        end
      end
      if (width_locked == 0) begin
        fail($sformatf("line %h matches the model at no FFT width", tag));
        report_difference(slot, 18, beats);
      end
    end else if (!line_matches(slot, width_locked, beats)) begin
      fail($sformatf("line %h differs from the model", tag));
      report_difference(slot, width_locked, beats);
    end
    if (width_forced != 0 && width_locked != 0 && width_locked != width_forced) begin
      fail($sformatf("FFT width %0d, expected %0d", width_locked, width_forced));
    end

    record_state[slot] = LINE_RECEIVED;
    record_first_beat[slot] = first_beat;
    lines_received++;
    if (!tags_seen) begin
      tag_first_seen = tag;
    end
    tag_last_seen = tag;
    tags_seen = 1;

    // Latency, for lines with nothing ahead and out_ready high throughout
    latency = int'(first_beat - (record_t0[slot] + 255));
    if (ready_low_last < record_t0[slot] + 255 && last_rx_done <= record_t0[slot] + 255 + LINE_PERIOD) begin
      latency_lines++;
      if (latency > latency_worst) begin
        latency_worst = latency;
      end
      if (latency > LATENCY_LIMIT) begin
        fail($sformatf("line %h latency %0d cycles, limit %0d", tag, latency, LATENCY_LIMIT));
      end
    end
  endfunction

  always @(negedge clk_smp) begin
    // Controls known once reset has acted
    if (cycle > RESET_SMP_CYCLES) begin
      if ($isunknown(out_valid) || $isunknown(out_last)) begin
        fail("out_valid or out_last is unknown");
      end
      if (out_valid === 1'b1 && ($isunknown(out_tag) || $isunknown(out_data))) begin
        fail("out_tag or out_data unknown while out_valid");
      end
    end
    if (cycle > 2 && out_valid !== valid_before_ready) begin
      fail("out_valid changed with out_ready in the same cycle");
    end

    // Nothing leaves during a sample reset
    if (smp_in_reset && cycle >= reset_fall_cycle + OUT_RESET_GRACE && out_valid === 1'b1) begin
      fail("out_valid high during a sample reset");
    end

    // Held beat under backpressure
    if (prev_stall && cycle > rx_ignore_until) begin
      if (out_valid !== 1'b1 || out_data !== prev_data || out_tag !== prev_tag || out_last !== prev_last) begin
        fail("out_valid, out_data, out_tag or out_last moved while out_ready was low");
      end
    end
    if (prev_accept && out_valid !== 1'b0 && cycle > rx_ignore_until) begin
      fail("out_valid high in the cycle after an accepted beat");
    end
    prev_accept = (out_valid === 1'b1) && out_ready;
    prev_stall = (out_valid === 1'b1) && !out_ready;
    prev_data = out_data;
    prev_tag = out_tag;
    prev_last = out_last;
    out_quiet_cycles = (out_valid === 1'b1) ? 0 : out_quiet_cycles + 1;

    // Collect beats
    if (cycle < rx_ignore_until) begin
      rx_beat = 0;
    end else if (out_valid === 1'b1 && out_ready) begin
      if (rx_beat == 0) begin
        rx_tag = out_tag;
        rx_first_cycle = cycle;
      end else if (out_tag !== rx_tag) begin
        fail($sformatf("out_tag changed inside a line: %h then %h", rx_tag, out_tag));
      end
      rx_beats[rx_beat] = out_data;
      if (out_last !== (rx_beat == 15)) begin
        fail($sformatf("out_last is %b on beat %0d", out_last, rx_beat));
      end
      if (rx_beat == 15) begin
        receive_line(rx_tag, rx_first_cycle, rx_beats);
        last_rx_done = cycle;
        rx_beat = 0;
      end else begin
        rx_beat++;
      end
    end
  end

  // APB controls known once the APB reset has acted
  always @(negedge apb_pclk) begin
    if (apb_controls_checked && apb_presetn === 1'b1) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr)) begin
        fail("apb_pready or apb_pslverr is unknown");
      end
    end
  end

  // Read data outside reads
  // A read still in flight when apb_presetn falls can complete after the
  // bench has dropped apb_psel, so the direction is taken from the last
  // transfer presented rather than from the bus in that cycle.
  localparam int PRDATA_RESET_EDGES = 3;
  localparam longint PRDATA_REPORT_CYCLES = 10000;
  bit prdata_watch = 0;
  bit prdata_armed = 0;
  bit prdata_last_read = 0;
  int prdata_reset_edges = 0;
  longint prdata_cycles = 0;
  longint prdata_reads = 0;
  longint prdata_failures = 0;

  always @(posedge apb_pclk) begin
    if (prdata_watch && !prdata_armed && apb_presetn === 1'b0) begin
      prdata_reset_edges++;
      if (prdata_reset_edges == PRDATA_RESET_EDGES) begin
        prdata_armed = 1;
        note($sformatf("read data outside reads: checked from apb_pclk edge %0d of the APB reset",
                       PRDATA_RESET_EDGES));
      end
    end
  end

  always @(negedge apb_pclk) begin
    if (prdata_armed) begin
      if (apb_psel === 1'b1) begin
        prdata_last_read = (apb_pwrite === 1'b0);
      end
      prdata_cycles++;
      if (apb_pready === 1'b1 && prdata_last_read) begin
        prdata_reads++;
      end else if (apb_prdata !== '0) begin
        prdata_failures++;
        fail($sformatf("apb_prdata %h outside a read's completion (apb_pready %b, apb_psel %b, apb_pwrite %b)",
                       apb_prdata, apb_pready, apb_psel, apb_pwrite));
      end
      if (prdata_cycles % PRDATA_REPORT_CYCLES == 0) begin
        note($sformatf("read data outside reads: %0d apb_pclk cycles checked", prdata_cycles));
      end
    end
  end

  function automatic void report_prdata();
    if (!prdata_armed) begin
      fail("read data outside reads: the check never started");
      return;
    end
    note($sformatf("read data outside reads: %0d apb_pclk cycles checked, %0d read completions, %0d failures",
                   prdata_cycles, prdata_reads, prdata_failures));
  endfunction

  // Register model
  function automatic int decode(input logic [15:0] address);
    if (address[15:12] == 4'h1) begin
      return ACCESS_COEF;
    end
    if (address[15:12] == 4'h2) begin
      return address[2] ? ACCESS_BIN_HIGH : ACCESS_BIN_LOW;
    end
    case ({address[15:2], 2'b00})
      CTRL: return ACCESS_CTRL;
      STATUS: return ACCESS_STATUS;
      FRAME_LINES: return ACCESS_LINES;
      FRAME_DELAY: return ACCESS_DELAY;
      CHAN_MASK: return ACCESS_MASK;
      FRAME_COUNT, TRIG_IGNORED, LINES_DROPPED: return ACCESS_COUNTER;
      default: return ACCESS_UNLISTED;
    endcase
  endfunction

  // STATUS.BUSY as the APB side must show it, with 2 where either value is allowed
  function automatic int busy_bit();
    int enable_part;
    int frame_part;
    if (cycle < apb_release_cycle + pclk_cycles) begin
      return 2;
    end
    if (smp_in_reset || cycle < reset_release_cycle + 5 * pclk_cycles) begin
      return 2;
    end
    if (enable_shadow) begin
      enable_part = (enable_before || cycle >= enable_settled_cycle + 4 * pclk_cycles) ? 1 : 2;
    end else begin
      enable_part = (!enable_before || cycle >= enable_settled_cycle + 5 * pclk_cycles) ? 0 : 2;
    end
    if (maybe_frame >= 0) begin
      frame_part = 2;
    end else if (busy_until_max < 0 || cycle >= busy_until_max + 5 * pclk_cycles) begin
      frame_part = 0;
    end else if (cycle >= last_trigger_taken + 4 * pclk_cycles && cycle <= busy_until_min) begin
      frame_part = 1;
    end else begin
      frame_part = 2;
    end
    if (enable_part == 1 || frame_part == 1) begin
      return 1;
    end
    if (enable_part == 2 || frame_part == 2) begin
      return 2;
    end
    return 0;
  endfunction

  // STATUS.SMP_RESET as the APB side must show it
  function automatic int smp_reset_bit();
    if (cycle < apb_release_cycle + pclk_cycles) begin
      return 2;
    end
    if (smp_in_reset) begin
      return (cycle >= reset_fall_cycle + 7 * pclk_cycles) ? 1 : 2;
    end
    return (cycle < reset_release_cycle + 5 * pclk_cycles) ? 2 : 0;
  endfunction

  function automatic int expected_response(input bit write, input logic [15:0] address, input logic [31:0] data,
                                           input logic [3:0] strobe);
    int kind;
    int result;
    int state;
    kind = decode(address);
    result = RESPONSE_OKAY;
    if (kind == ACCESS_UNLISTED) begin
      return RESPONSE_ERROR;
    end
    if (write && (kind == ACCESS_STATUS || kind == ACCESS_COUNTER)) begin
      return RESPONSE_ERROR;
    end
    if (write && strobe != 4'hF) begin
      return RESPONSE_ERROR;
    end
    if (write && kind == ACCESS_LINES && (data[5:0] == 0 || data[5:0] > 32)) begin
      return RESPONSE_ERROR;
    end
    if (kind >= ACCESS_COEF
        || (write && (kind == ACCESS_LINES || kind == ACCESS_DELAY || kind == ACCESS_MASK))) begin
      if (enable_shadow) begin
        return RESPONSE_ERROR;
      end
      state = busy_bit();
      if (state == 1) begin
        return RESPONSE_ERROR;
      end
      if (state == 2) begin
        result = RESPONSE_EITHER;
      end
    end
    if (kind >= ACCESS_COUNTER) begin
      state = smp_reset_bit();
      if (state == 1) begin
        return RESPONSE_ERROR;
      end
      if (state == 2 || reset_fall_cycle >= apb_setup_cycle - 2 * pclk_cycles) begin
        result = RESPONSE_EITHER;
      end
    end
    return result;
  endfunction

  function automatic void mark_uncertain(input bit is_bin, input int channel, input int index,
                                         input logic [63:0] new_word);
    uncertain_valid = 1;
    uncertain_bin = is_bin;
    uncertain_channel = channel;
    uncertain_index = index;
    uncertain_old = is_bin ? bin_shadow[channel][index] : {32'h0, coef_shadow[channel][index]};
    uncertain_new = new_word;
  endfunction

  // Compare a table read with the shadow, settling an uncertain word
  function automatic void check_table_read(input bit is_bin, input int channel, input int index, input bit upper,
                                           input logic [31:0] data);
    logic [31:0] old_half;
    logic [31:0] new_half;
    logic [63:0] shadow;
    if (uncertain_valid && uncertain_bin == is_bin && uncertain_channel == channel && uncertain_index == index) begin
      old_half = upper ? uncertain_old[63:32] : uncertain_old[31:0];
      new_half = upper ? uncertain_new[63:32] : uncertain_new[31:0];
      if (data !== old_half && data !== new_half) begin
        fail($sformatf("%s ch%0d %0d reads %h after an interrupted write, neither old %h nor new %h",
                       is_bin ? "bin" : "coefficient", channel, index, data, old_half, new_half));
        return;
      end
      if (old_half != new_half) begin
        uncertain_valid = 0;
        if (is_bin) begin
          bin_shadow[channel][index] = (data === old_half) ? uncertain_old : uncertain_new;
          bin_known[channel][index] = 1;
        end else begin
          coef_shadow[channel][index] = (data === old_half) ? uncertain_old[31:0] : uncertain_new[31:0];
          coef_known[channel][index] = 1;
        end
        note($sformatf("interrupted write left the %s word", (data === old_half) ? "old" : "new"));
      end
      return;
    end
    if (is_bin ? !bin_known[channel][index] : !coef_known[channel][index]) begin
      return;
    end
    shadow = is_bin ? bin_shadow[channel][index] : {32'h0, coef_shadow[channel][index]};
    if (data !== (upper ? shadow[63:32] : shadow[31:0])) begin
      fail($sformatf("%s ch%0d %0d%s reads %h, expected %h", is_bin ? "bin" : "coefficient", channel, index,
                     is_bin ? (upper ? " upper" : " lower") : "", data, upper ? shadow[63:32] : shadow[31:0]));
    end
  endfunction

  function automatic void check_register_read(input int kind, input logic [15:0] address, input logic [31:0] data);
    int state;
    case (kind)
      ACCESS_CTRL: begin
        if (data !== {31'h0, enable_shadow}) begin
          fail($sformatf("CTRL reads %h, expected %h", data, enable_shadow));
        end
      end
      ACCESS_LINES: begin
        if (data !== 32'(frame_lines_shadow)) begin
          fail($sformatf("FRAME_LINES reads %h, expected %0d", data, frame_lines_shadow));
        end
      end
      ACCESS_DELAY: begin
        if (data !== 32'(frame_delay_shadow)) begin
          fail($sformatf("FRAME_DELAY reads %h, expected %0d", data, frame_delay_shadow));
        end
      end
      ACCESS_MASK: begin
        if (data !== {28'h0, chan_mask_shadow}) begin
          fail($sformatf("CHAN_MASK reads %h, expected %h", data, chan_mask_shadow));
        end
      end
      ACCESS_STATUS: begin
        if (data[31:3] !== '0) begin
          fail($sformatf("STATUS reads %h, unused bits set", data));
        end
        state = busy_bit();
        if (state != 2 && data[0] !== state[0]) begin
          fail($sformatf("STATUS.BUSY reads %b, expected %0d", data[0], state));
        end
        state = smp_reset_bit();
        if (state != 2 && data[1] !== state[0]) begin
          fail($sformatf("STATUS.SMP_RESET reads %b, expected %0d", data[1], state));
        end
      end
      ACCESS_COUNTER: begin
        if (data[31:16] !== '0) begin
          fail($sformatf("counter %h reads %h, unused bits set", address, data));
        end
      end
      default: ;
    endcase
  endfunction

  // Check an access at its completing edge and update the shadow
  function automatic void finish_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                                        input logic [3:0] strobe, input int expected, input bit aborted);
    int kind;
    int channel;
    int index;
    kind = decode(address);
    channel = int'(address[11:10]);
    index = (kind == ACCESS_COEF) ? int'(address[9:2]) : int'(address[9:3]);

    // Interrupted table writes may or may not have landed
    if (aborted || (apb_error && expected == RESPONSE_EITHER)) begin
      if (write && kind == ACCESS_COEF) begin
        mark_uncertain(0, channel, index, {32'h0, data});
      end else if (write && kind == ACCESS_BIN_HIGH) begin
        mark_uncertain(1, channel, index, {data, apb_held});
      end
    end
    if (aborted) begin
      return;
    end

    if (expected != RESPONSE_EITHER && apb_error != expected[0]) begin
      fail($sformatf("%s %h%s: %s, expected %s", write ? "write to" : "read of", address,
                     write ? $sformatf(" (%h, strobes %b)", data, strobe) : "", apb_error ? "PSLVERR" : "OKAY",
                     expected[0] ? "PSLVERR" : "OKAY"));
    end
    if (!write && apb_error && apb_rdata !== '0) begin
      fail($sformatf("read of %h ended with PSLVERR and data %h, not 0", address, apb_rdata));
    end
    if (kind <= ACCESS_MASK && apb_waits != 0 && apb_setup_cycle > apb_release_cycle + 4 * pclk_cycles) begin
      fail($sformatf("register access to %h took %0d wait states", address, apb_waits));
    end
    if (apb_error) begin
      return;
    end

    if (write) begin
      case (kind)
        ACCESS_CTRL: begin
          if (data[0] != enable_shadow) begin
            enable_before = enable_shadow;
            enable_shadow = data[0];
            enable_settled_cycle = cycle + ENABLE_SETTLE;
            if (!enable_write_exact) begin
              enable_seen_to = cycle + 3;
            end
          end
        end
        ACCESS_LINES: frame_lines_shadow = int'(data[5:0]);
        ACCESS_DELAY: frame_delay_shadow = int'(data[7:0]);
        ACCESS_MASK: chan_mask_shadow = data[3:0];
        ACCESS_COEF: begin
          coef_shadow[channel][index] = data;
          coef_known[channel][index] = 1;
          if (uncertain_valid && !uncertain_bin && uncertain_channel == channel && uncertain_index == index) begin
            uncertain_valid = 0;
          end
        end
        ACCESS_BIN_LOW: held_shadow = data;
        ACCESS_BIN_HIGH: begin
          bin_shadow[channel][index] = {data, apb_held};
          bin_known[channel][index] = 1;
          if (uncertain_valid && uncertain_bin && uncertain_channel == channel && uncertain_index == index) begin
            uncertain_valid = 0;
          end
        end
        default: ;
      endcase
    end else begin
      case (kind)
        ACCESS_COEF: check_table_read(0, channel, index, 0, apb_rdata);
        ACCESS_BIN_LOW: check_table_read(1, channel, index, 0, apb_rdata);
        ACCESS_BIN_HIGH: check_table_read(1, channel, index, 1, apb_rdata);
        default: check_register_read(kind, address, apb_rdata);
      endcase
    end
  endfunction

  // One APB transfer; chain leaves the bus ready for a back-to-back transfer
  // Every transfer runs in the one driver process below, so that the
  // simulator expands its body once rather than at every call.
  bit request_pending = 0;
  bit request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0] request_strobe;
  bit request_chain;

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] data,
                              input logic [3:0] strobe, input bit chain = 0);
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_chain = chain;
    request_pending = 1;
    wait (!request_pending);
  endtask

  initial begin
    forever begin
      wait (request_pending);
      apb_drive(request_write, request_address, request_data, request_strobe, request_chain);
      request_pending = 0;
    end
  end

  task automatic apb_drive(input bit write, input logic [15:0] address, input logic [31:0] data,
                           input logic [3:0] strobe, input bit chain);
    int expected;
    apb_aborted = 0;
    apb_error = 0;
    apb_rdata = '0;
    apb_waits = 0;
    apb_held = held_shadow;
    if (!apb_chained) begin
      @(posedge apb_pclk);
      #(APB_DRIVE);
    end
    apb_chained = 0;
    if (apb_presetn !== 1'b1) begin
      apb_aborted = 1;
      apb_psel = 0;
      apb_penable = 0;
      return;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : bench_random();
    apb_pstrb = strobe;
    apb_pprot = 3'(bench_random());
    @(posedge apb_pclk);
    apb_setup_cycle = cycle;

    // Take a CTRL write at the edge that starts its access phase, the first at
    // which the register can take it. A write in the wait states after an APB
    // reset may land at any edge up to the one that completes it.
    if (write && decode(address) == ACCESS_CTRL && strobe == 4'hF && data[0] != enable_shadow) begin
      enable_seen_change(data[0]);
      enable_write_exact = apb_setup_cycle > apb_release_cycle + 4 * pclk_cycles;
      enable_write_time = $realtime;
      ->enable_write_event;
    end
    ->apb_setup_event;
    #(APB_DRIVE);
    if (apb_presetn !== 1'b1) begin
      apb_aborted = 1;
    end else begin
      apb_penable = 1;
      forever begin
        @(negedge apb_pclk);
        if (apb_presetn !== 1'b1) begin
          apb_aborted = 1;
          break;
        end
        if (apb_pready === 1'b1) begin
          break;
        end
        apb_waits++;
        if (apb_waits > APB_TIMEOUT) begin
          fail($sformatf("APB access to %h hangs", address));
          $display("BENCH FAIL");
          $finish;
        end
      end
    end
    if (apb_aborted) begin
      apb_psel = 0;
      apb_penable = 0;
      finish_access(write, address, data, strobe, RESPONSE_EITHER, 1);
      return;
    end
    apb_rdata = apb_prdata;
    apb_error = apb_pslverr;
    if (!write && $isunknown(apb_prdata)) begin
      fail($sformatf("apb_prdata unknown on a read of %h", address));
    end
    @(posedge apb_pclk);
    apb_done_cycle = cycle;
    apb_accesses++;
    expected = expected_response(write, address, data, strobe);
    finish_access(write, address, data, strobe, expected, 0);
    #(APB_DRIVE);
    if (chain) begin
      apb_chained = 1;
    end else begin
      apb_psel = 0;
      apb_penable = 0;
      apb_paddr = 16'(bench_random());
      apb_pwrite = 1'(bench_random());
    end
  endtask

  function automatic logic [15:0] scramble(input logic [15:0] address);
    return {address[15:2], 2'(bench_random())};
  endfunction

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data, input bit chain = 0);
    apb_transfer(0, scramble(address), '0, 4'h0, chain);
    data = apb_rdata;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe = 4'hF,
                           input bit chain = 0);
    apb_transfer(1, scramble(address), data, strobe, chain);
  endtask

  // Table accesses
  function automatic logic [15:0] coef_address(input int channel, input int word);
    return 16'h1000 | 16'(channel << 10) | 16'(word << 2);
  endfunction

  function automatic logic [15:0] bin_address(input int channel, input int bin, input bit upper);
    return 16'h2000 | 16'(channel << 10) | 16'(bin << 3) | (upper ? 16'h4 : 16'h0);
  endfunction

  task automatic coef_write(input int channel, input int word, input logic [31:0] value, input bit chain = 0);
    apb_transfer(1, scramble(coef_address(channel, word)), value, 4'hF, chain);
  endtask

  task automatic coef_read(input int channel, input int word, output logic [31:0] value, input bit chain = 0);
    apb_transfer(0, scramble(coef_address(channel, word)), '0, 4'h0, chain);
    value = apb_rdata;
  endtask

  task automatic bin_half_write(input int channel, input int bin, input bit upper, input logic [31:0] value);
    apb_transfer(1, scramble(bin_address(channel, bin, upper)), value, 4'hF);
  endtask

  task automatic bin_half_read(input int channel, input int bin, input bit upper, output logic [31:0] value);
    apb_transfer(0, scramble(bin_address(channel, bin, upper)), '0, 4'h0);
    value = apb_rdata;
  endtask

  task automatic bin_write(input int channel, input int bin, input logic [63:0] value);
    if (held_shadow !== value[31:0]) begin
      bin_half_write(channel, bin, 0, value[31:0]);
      if (apb_error || apb_aborted) begin
        return;
      end
    end
    bin_half_write(channel, bin, 1, value[63:32]);
  endtask

  task automatic bin_read(input int channel, input int bin);
    logic [31:0] value;
    bin_half_read(channel, bin, 1, value);
    bin_half_read(channel, bin, 0, value);
  endtask

  task automatic coef_write_ok(input int channel, input int word, input logic [31:0] value, input bit chain = 0);
    coef_write(channel, word, value, chain);
    if (apb_error || apb_aborted) begin
      fail($sformatf("coefficient write ch%0d %0d failed", channel, word));
    end
  endtask

  task automatic bin_write_ok(input int channel, input int bin, input logic [63:0] value);
    bin_write(channel, bin, value);
    if (apb_error || apb_aborted) begin
      fail($sformatf("bin write ch%0d %0d failed", channel, bin));
    end
  endtask

  // Keep retrying an access that ends with PSLVERR, for at most 20,000 cycles
  function automatic bit retry(input longint since, input string what);
    if (!apb_error) begin
      return 0;
    end
    if (cycle > since + 20000) begin
      fail($sformatf("%s still ends with PSLVERR after 20000 cycles", what));
      return 0;
    end
    return 1;
  endfunction

  task automatic expect_error(input string what);
    if (!apb_error) begin
      fail($sformatf("%s ended OKAY, expected PSLVERR", what));
    end
  endtask

  // Standard tables
  function automatic logic [31:0] window_word(input int channel, input int n);
    real shape;
    real pi;
    pi = 3.14159265358979;
    case (channel)
      0: shape = 0.5 - 0.5 * $cos(2.0 * pi * n / 256.0);
      1: shape = 0.54 - 0.46 * $cos(2.0 * pi * n / 256.0);
      2: shape = 0.42 - 0.5 * $cos(2.0 * pi * n / 256.0) + 0.08 * $cos(4.0 * pi * n / 256.0);
      default: shape = 1.0 - real'(n % 5) * 0.01;
    endcase
    return {14'(hash(channel * 256 + n)), 18'($rtoi(shape * 262143.0))};
  endfunction

  // Map 0: even bins to pixels 0 to 57, pixels 5, 17 and 40 hit twice, 58 to 63 unmapped
  // Map 1: every bin valid, two bins per pixel
  // Map 2 and 3: map 0 with every third pixel unmapped, and map 3 also pixels 4k+1
  // Map 4: even bins to pixels 0 to 63 at unit gain, with no shift or background
  function automatic logic [63:0] bin_word(input int channel, input int bin, input int map);
    int unsigned h;
    logic valid;
    logic [5:0] pixel;
    logic [4:0] shift;
    logic [15:0] gain;
    logic [15:0] background;
    h = hash(32'h9e37 + bin * 4 + channel + map * 1024);
    valid = (bin % 2 == 0) || bin == 11 || bin == 35 || bin == 81 || bin == 127;
    pixel = 6'((bin / 2) % 58);
    if (bin == 11) begin
      pixel = 6'd5;
    end else if (bin == 35) begin
      pixel = 6'd17;
    end else if (bin == 81) begin
      pixel = 6'd40;
    end
    if (map == 1) begin
      valid = 1;
      pixel = 6'(bin / 2);
    end else if (map == 2) begin
      valid = valid && (pixel % 3 != 0);
    end else if (map == 3) begin
      valid = valid && (pixel % 3 != 0) && (pixel % 4 != 1);
    end
    // Mostly mid-range pixel values, with some saturated powers, small
    // gains and large backgrounds to reach every clamp
    case (h % 8)
      0: begin
        shift = 5'(h % 6);
        gain = 16'(1 + hash(h) % 15);
      end
      1: begin
        shift = 5'(hash(h) % 32);
        gain = 16'(hash(h + 5));
      end
      default: begin
        shift = 5'(14 + h % 12);
        gain = 16'(16 + hash(h) % 4000);
      end
    endcase
    background = (h % 5 == 0) ? 16'(hash(h + 1)) : 16'(hash(h + 2) % 512);
    if (map == 4) begin
      valid = (bin % 2 == 0);
      pixel = 6'(bin / 2);
      shift = 5'd0;
      gain = 16'h0100;
      background = 16'd0;
    end
    if (!valid) begin
      return {20'(hash(h + 3)), 44'h0};
    end
    return {20'(hash(h + 3)), background, gain, shift, pixel, valid};
  endfunction

  task automatic load_tables(input int map);
    note($sformatf("load coefficient and bin tables, map %0d", map));
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < POINTS; n++) begin
        coef_write_ok(c, n, window_word(c, n), n != POINTS - 1);
      end
      for (int k = 0; k < BINS; k++) begin
        bin_write_ok(c, k, bin_word(c, k, map));
      end
    end
  endtask

  // Windows at 1/256 of their size, so that most bin powers fit in a pixel
  task automatic load_quiet_windows();
    logic [31:0] word;
    note("load coefficient tables at 1/256 of the standard windows");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < POINTS; n++) begin
        word = window_word(c, n);
        coef_write_ok(c, n, {word[31:18], word[17:0] >> 8}, n != POINTS - 1);
      end
    end
  endtask

  task automatic load_bins(input int map);
    note($sformatf("load bin tables, map %0d", map));
    for (int c = 0; c < CHANNELS; c++) begin
      for (int k = 0; k < BINS; k++) begin
        if (bin_shadow[c][k] !== bin_word(c, k, map)) begin
          bin_write_ok(c, k, bin_word(c, k, map));
        end
      end
    end
  endtask

  // Waits
  task automatic wait_cycle(input longint target);
    while (cycle < target) begin
      @(negedge clk_smp);
    end
  endtask

  task automatic wait_cycles(input longint count);
    wait_cycle(cycle + count);
  endtask

  // Let every scheduled trigger happen, then the frame end
  task automatic wait_frame_end();
    while (trig_expect.size() > 0 || trig_fired >= 0) begin
      @(negedge clk_smp);
    end
    wait_cycle(busy_until_max);
  endtask

  task automatic set_enable(input bit value);
    reg_write(CTRL, {31'(bench_random()), value});
    wait_cycle(enable_settled_cycle);
  endtask

  task automatic wait_not_busy();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if (polls > 4000) begin
        fail("STATUS.BUSY never clears");
        $display("BENCH FAIL");
        $finish;
      end
    end while (status[0] !== 1'b0);
  endtask

  task automatic wait_smp_running();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(STATUS, status);
      polls++;
      if (polls > 400) begin
        fail("STATUS.SMP_RESET never clears");
        $display("BENCH FAIL");
        $finish;
      end
    end while (status[1] !== 1'b0);
  endtask

  task automatic set_frame(input int lines, input int delay);
    if (enable_shadow) begin
      set_enable(0);
    end
    wait_not_busy();
    reg_write(FRAME_LINES, 32'(lines));
    reg_write(FRAME_DELAY, 32'(delay));
  endtask

  // Trigger that puts the first eligible strobe at the given phase from the eight-cycle point
  function automatic longint trigger_for(input longint after, input int phase);
    longint at;
    at = next_strobe(after + 8) - 8 + phase;
    while (at <= after) begin
      at += LINE_PERIOD;
    end
    return at;
  endfunction

  function automatic longint frame_last_sample(input longint trigger, input int lines, input int delay);
    return first_line_strobe(trigger, delay) + LINE_PERIOD * (lines - 1) + 255;
  endfunction

  // Settle every line of the epoch once the frame and the ring are done
  task automatic drain(input bit allow_drops, input string what, input int received_from = -1);
    logic [31:0] dropped;
    int outstanding;
    int growth;
    int received_before;
    longint limit;
    received_before = (received_from >= 0) ? received_from : lines_received;
    wait_frame_end();
    limit = cycle + 40000;
    out_quiet_cycles = 0;
    while (out_quiet_cycles < 48) begin
      @(negedge clk_smp);
      if (cycle > limit) begin
        fail("ring never drains");
        break;
      end
    end
    outstanding = 0;
    for (int i = 0; i < RECORDS; i++) begin
      if (record_epoch[i] == epoch && record_state[i] == LINE_COMPUTED) begin
        outstanding++;
        record_state[i] = LINE_DROPPED;
      end
    end

    // Compare the growth modulo the counter's wrap
    reg_read(LINES_DROPPED, dropped);
    growth = (int'(dropped[15:0]) - dropped_base + COUNTER_WRAP) % COUNTER_WRAP;
    if (dropped[31:16] !== '0 || growth != outstanding) begin
      fail($sformatf("%s: %0d lines missing, LINES_DROPPED went from %0d to %0d", what, outstanding, dropped_base,
                     dropped));
    end
    if (!allow_drops && outstanding != 0) begin
      fail($sformatf("%s: %0d lines lost with out_ready high", what, outstanding));
    end
    dropped_base = int'(dropped[15:0]);
    last_drain_dropped = outstanding;
    note($sformatf("%s: %0d lines out and equal to the model, %0d dropped, LINES_DROPPED %0d", what,
                   lines_received - received_before, outstanding, dropped_base));
  endtask

  task automatic check_counters(input string what);
    logic [31:0] frames;
    logic [31:0] ignored;
    int sum;
    reg_read(FRAME_COUNT, frames);
    if (frames !== 32'(frames_accepted % COUNTER_WRAP)) begin
      fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, frames, frames_accepted % COUNTER_WRAP));
    end
    reg_read(TRIG_IGNORED, ignored);
    if (ignored !== 32'(ignored_expected % COUNTER_WRAP)) begin
      fail($sformatf("%s: TRIG_IGNORED %0d, expected %0d", what, ignored, ignored_expected % COUNTER_WRAP));
    end

    // Hold the sum against the pulses, counted apart from their classes
    sum = (int'(frames[15:0]) + int'(ignored[15:0])) % COUNTER_WRAP;
    if (sum != triggers_seen % COUNTER_WRAP) begin
      fail($sformatf("%s: FRAME_COUNT plus TRIG_IGNORED is %0d after %0d triggers past the hold-off", what, sum,
                     triggers_seen));
    end
    note($sformatf("%s: FRAME_COUNT %0d, TRIG_IGNORED %0d, %0d triggers after the hold-off", what, frames, ignored,
                   triggers_seen));
  endtask

  task automatic check_mismatch(input string what);
    logic [31:0] status;
    reg_read(STATUS, status);
    if (status[2] !== mismatch_expected) begin
      fail($sformatf("%s: STATUS.MISMATCH %b, expected %b", what, status[2], mismatch_expected));
    end
  endtask

  // Resets
  function automatic void smp_reset_started();
    smp_in_reset = 1;
    reset_fall_cycle = cycle;
    rx_ignore_until = cycle + OUT_RESET_GRACE;
    epoch++;
    for (int i = 0; i < RECORDS; i++) begin
      if (record_state[i] == LINE_WAITING || record_state[i] == LINE_COMPUTED) begin
        record_state[i] = LINE_LOST;
      end
    end
    compute_queue.delete();
    maybe_frame = -1;
    frames_accepted = 0;
    ignored_expected = 0;
    triggers_seen = 0;
    dropped_base = 0;
    mismatch_expected = 0;
    busy_until_min = -1;
    busy_until_max = -1;
    last_rx_t0 = -1;
  endfunction

  task automatic smp_reset(input int length = RESET_SMP_CYCLES);
    rst_smp_n = 0;
    smp_reset_started();
    #(smp_period_ns * length);
    rst_smp_n = 1;
    reset_release_cycle = cycle;
    smp_in_reset = 0;
  endtask

  task automatic smp_reset_aligned(input int length = RESET_SMP_CYCLES);
    @(posedge clk_smp);
    #(SMP_RESET_DRIVE);
    note($sformatf("rst_smp_n low for %0d cycles", length));
    smp_reset(length);
  endtask

  function automatic void apb_reset_started();
    if (enable_shadow || enable_seen_new) begin
      enable_seen_change(0);
      enable_seen_from = (enable_seen_from < cycle) ? enable_seen_from : cycle;
      enable_seen_to = cycle + 12 * pclk_cycles + ENABLE_SETTLE;
    end
    if (enable_shadow) begin
      enable_before = 1;
      enable_shadow = 0;
      enable_settled_cycle = cycle + 12 * pclk_cycles + ENABLE_SETTLE;
    end
    frame_lines_shadow = 1;
    frame_delay_shadow = 0;
    chan_mask_shadow = '0;
    held_shadow = '0;
    apb_chained = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_release_cycle = cycle + 100 * pclk_cycles;
  endfunction

  task automatic apb_reset(input int length = RESET_APB_CYCLES);
    apb_presetn = 0;
    apb_reset_started();
    #(apb_period_ns * length);
    apb_presetn = 1;
    apb_release_cycle = cycle;
  endtask

  task automatic apb_reset_aligned(input int length = RESET_APB_CYCLES);
    @(posedge apb_pclk);
    #(APB_RESET_DRIVE);
    note($sformatf("apb_presetn low for %0d cycles", length));
    apb_reset(length);
  endtask

  // Both resets at their minimum lengths
  task automatic start_run();
    note($sformatf("start %s: clk_smp %0.3f ns, apb_pclk %0.3f ns, both resets at minimum length", test_name,
                   smp_period_ns, apb_period_ns));
    prdata_watch = 1;
    fork
      smp_reset(RESET_SMP_CYCLES);
      apb_reset(RESET_APB_CYCLES);
    join
    apb_controls_checked = 1;
    repeat (8) @(posedge apb_pclk);
    #(APB_DRIVE);
    wait_smp_running();
    wait_not_busy();
  endtask

  task automatic run_frame(input int lines, input int delay, input int phase, input string what);
    longint at;
    set_frame(lines, delay);
    set_enable(1);
    at = trigger_for(cycle + 4, phase);
    schedule_trigger(at, TRIG_ACCEPT);
    drain(0, what);
  endtask

  // Runs

  // Sustained 32-line frame with out_ready high for rate, latency and activity
  task automatic test_workload();
    longint at;
    longint last;
    longint span;
    int f;
    int first;
    int line_cycles;
    start_run();
    load_tables(0);
    set_frame(32, 0);
    set_enable(1);

    note("32-line frame, out_ready high, triggers inside the frame and in the drain of the last line");
    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
    last = frame_last_sample(at, 32, 0);
    f = frame_count_total % FRAMES;
    schedule_trigger(at, TRIG_ACCEPT);
    schedule_trigger(at + 5 * LINE_PERIOD + 17, TRIG_COUNTED);
    schedule_trigger(at + 20 * LINE_PERIOD + 3, TRIG_COUNTED);
    schedule_trigger(last + 10, TRIG_COUNTED);
    drain(0, "32-line frame");
    check_counters("32-line frame");
    check_mismatch("32-line frame");

    first = frame_first_record[f];
    span = record_first_beat[(first + 31) % RECORDS] - record_first_beat[first % RECORDS];
    line_cycles = int'((span + 30) / 31);
    $display("FIGURE line_cycles %0d", line_cycles);
    if (line_cycles > LINE_PERIOD) begin
      fail($sformatf("sustained rate %0d cycles per line, limit %0d", line_cycles, LINE_PERIOD));
    end

    note("frame registers refused while enabled");
    reg_write(FRAME_LINES, 3);
    expect_error("FRAME_LINES write while enabled");
    reg_write(FRAME_DELAY, 2);
    expect_error("FRAME_DELAY write while enabled");

    note("3-line frame after a delay of 2 periods");
    run_frame(3, 2, -1, "delayed frame");
    check_counters("delayed frame");
    $display("FIGURE cycles %0d", cycle);
  endtask

  // Ring full under backpressure, then random out_ready
  task automatic test_backpressure();
    longint at;
    start_run();
    load_tables(0);
    set_frame(32, 0);
    set_enable(1);

    note("out_ready low until the ring holds a 32-line frame");
    ready_mode = READY_LOW;
    at = trigger_for(cycle + 20, 0);
    schedule_trigger(at, TRIG_ACCEPT);
    wait_frame_end();

    note("6-line frame into the full ring");
    set_frame(6, 0);
    set_enable(1);
    at = trigger_for(cycle + 20, -3);
    schedule_trigger(at, TRIG_ACCEPT);
    wait_frame_end();
    ready_mode = READY_HIGH;
    drain(1, "full ring");
    if (last_drain_dropped != 6) begin
      fail($sformatf("full ring: %0d lines dropped, expected the 6 of the second frame", last_drain_dropped));
    end

    for (int i = 0; i < 3; i++) begin
      ready_percent = (i == 0) ? 4 : (i == 1) ? 30 : 85;
      note($sformatf("32-line frame, out_ready random %0d%% high", ready_percent));
      set_frame(32, i);
      set_enable(1);
      ready_mode = READY_RANDOM;
      at = trigger_for(cycle + 20, -int'(bench_random() % 100));
      schedule_trigger(at, TRIG_ACCEPT);
      wait_frame_end();
      ready_mode = READY_HIGH;
      drain(1, $sformatf("random out_ready %0d%%", ready_percent));
    end
    check_counters("backpressure");
  endtask

  // Register file, table load and read-back, every PSLVERR rule
  task automatic test_tables();
    longint start;
    logic [31:0] value;
    logic [15:0] unlisted [13];
    logic [3:0] strobes [5];
    logic [15:0] read_only [4];
    logic [31:0] bad_lines [6];
    logic [31:0] pattern;
    logic [63:0] word;
    longint ok_cycle;
    logic [31:0] count;
    start_run();

    note("reset values");
    reg_read(CTRL, value);
    reg_read(FRAME_LINES, value);
    reg_read(FRAME_DELAY, value);
    reg_read(STATUS, value);
    if (value !== 32'h0) begin
      fail($sformatf("STATUS reads %h when idle", value));
    end
    check_counters("after reset");
    reg_read(LINES_DROPPED, value);
    if (value !== 32'h0) begin
      fail("LINES_DROPPED not 0 after reset");
    end

    note("register fields, address bits 1:0 ignored");
    reg_write(CTRL, 32'hFFFF_FFFE);
    reg_read(CTRL, value);
    reg_write(FRAME_DELAY, 32'hFFFF_FF5A);
    reg_read(FRAME_DELAY, value);
    reg_write(FRAME_LINES, 32'hFFFF_FFE0);
    reg_read(FRAME_LINES, value);
    reg_write(FRAME_LINES, 32'h0000_0041);
    reg_read(FRAME_LINES, value);
    reg_write(FRAME_LINES, 32'd7);

    note("FRAME_LINES outside 1 to 32");
    bad_lines = '{32'd0, 32'd33, 32'd63, 32'h40, 32'hFFFF_FFC0, 32'd48};
    foreach (bad_lines[i]) begin
      reg_write(FRAME_LINES, bad_lines[i]);
      expect_error("FRAME_LINES out of range");
    end
    reg_read(FRAME_LINES, value);

    note("unlisted addresses");
    unlisted = '{16'h0020, 16'h0040, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h3000, 16'h4000, 16'h7FFC,
                 16'h8000, 16'hA000, 16'hF000, 16'hFFFC};
    foreach (unlisted[i]) begin
      apb_transfer(0, unlisted[i] | 16'(bench_random() % 4), '0, 4'h0);
      expect_error("read of an unlisted address");
      apb_transfer(1, unlisted[i], 32'hFFFF_FFFF, 4'hF);
      expect_error("write to an unlisted address");
    end
    reg_read(CTRL, value);
    reg_read(FRAME_LINES, value);
    reg_read(FRAME_DELAY, value);

    note("read-only registers");
    read_only = '{STATUS, FRAME_COUNT, TRIG_IGNORED, LINES_DROPPED};
    foreach (read_only[i]) begin
      reg_write(read_only[i], 32'hFFFF_FFFF);
      expect_error("write to a read-only register");
    end
    reg_read(STATUS, value);
    check_counters("read-only writes");

    note("write strobes other than 1111");
    strobes = '{4'b0000, 4'b0001, 4'b0111, 4'b1110, 4'b1011};
    coef_write_ok(1, 7, 32'h0001_2345);
    bin_write_ok(3, 9, 64'h1111_2222_3333_4445);
    foreach (strobes[i]) begin
      reg_write(CTRL, 32'h1, strobes[i]);
      reg_write(FRAME_DELAY, 32'h77, strobes[i]);
      reg_write(FRAME_LINES, 32'h3, strobes[i]);
      apb_transfer(1, coef_address(1, 7), 32'hDEAD_BEEF, strobes[i]);
      apb_transfer(1, bin_address(3, 9, 0), 32'hDEAD_BEEF, strobes[i]);
      apb_transfer(1, bin_address(3, 9, 1), 32'hDEAD_BEEF, strobes[i]);
      expect_error("table write with partial strobes");
    end
    reg_read(CTRL, value);
    reg_read(FRAME_DELAY, value);
    reg_read(FRAME_LINES, value);
    coef_read(1, 7, value);
    bin_read(3, 9);
    bin_half_write(3, 9, 1, 32'h5555_AAAA);
    bin_read(3, 9);

    note("complementary patterns in every table of every channel");
    for (int pass = 0; pass < 2; pass++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int n = 0; n < POINTS; n++) begin
          pattern = hash(c * 256 + n) ^ 32'hA5A5_5A5A;
          coef_write_ok(c, n, pass == 0 ? pattern : ~pattern);
        end
        for (int k = 0; k < BINS; k++) begin
          word = {hash(c * 128 + k + 4096), hash(c * 128 + k + 8192)};
          bin_write_ok(c, k, pass == 0 ? word : ~word);
        end
      end
      if (pass == 0) begin
        for (int c = 0; c < CHANNELS; c++) begin
          coef_read(c, c * 61, value);
          bin_read(c, c * 31);
        end
      end
    end
    note("read back every word, coefficients back to back");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < POINTS; n++) begin
        coef_read(c, n, value, n != POINTS - 1);
      end
      for (int k = 0; k < BINS; k++) begin
        bin_read(c, k);
      end
    end

    note("bin halves: the lower half is held, shared and commits nothing");
    bin_write_ok(0, 3, 64'h0123_4567_89AB_CDEF);
    bin_half_write(2, 9, 0, 32'hCAFE_F00D);
    bin_read(2, 9);
    bin_half_write(1, 100, 1, 32'h1357_9BDF);
    bin_half_write(3, 0, 1, 32'h2468_ACE0);
    bin_half_read(1, 100, 0, value);
    bin_half_read(1, 100, 1, value);
    bin_read(3, 0);
    bin_read(0, 3);
    apb_reset_aligned();
    apb_chained = 1;
    bin_half_write(0, 50, 1, 32'h0F0F_F0F0);
    bin_read(0, 50);
    reg_read(FRAME_LINES, value);
    reg_read(CTRL, value);

    note("table and frame-register accesses refused while enabled");
    bin_half_write(0, 20, 0, 32'h7777_8888);
    set_enable(1);
    coef_write(2, 40, 32'h0BAD_0BAD);
    expect_error("coefficient write while enabled");
    coef_read(2, 40, value);
    expect_error("coefficient read while enabled");
    bin_half_write(2, 40, 0, 32'h0BAD_0BAD);
    expect_error("lower-half write while enabled");
    bin_half_write(2, 40, 1, 32'h0BAD_0BAD);
    expect_error("upper-half write while enabled");
    bin_half_read(2, 40, 1, value);
    expect_error("bin read while enabled");
    reg_write(FRAME_LINES, 32'd9);
    reg_write(FRAME_DELAY, 32'd9);
    reg_read(FRAME_LINES, value);
    check_counters("while enabled");
    set_enable(0);
    wait_not_busy();
    coef_read(2, 40, value);
    bin_read(2, 40);
    bin_half_write(0, 20, 1, 32'h9999_AAAA);
    bin_read(0, 20);

    note("table accesses and counter reads refused while the sample domain is in reset");
    fork
      smp_reset_aligned(800);
      begin
        wait_cycles(8 * pclk_cycles);
        reg_read(STATUS, value);
        coef_write(0, 1, 32'h0BAD_0BAD);
        expect_error("coefficient write in sample reset");
        coef_read(0, 1, value);
        bin_half_write(1, 1, 0, 32'h0BAD_0BAD);
        expect_error("lower-half write in sample reset");
        bin_half_read(1, 1, 1, value);
        reg_read(FRAME_COUNT, value);
        expect_error("counter read in sample reset");
        reg_read(CTRL, value);
        reg_read(FRAME_LINES, value);
      end
    join
    note("SMP_RESET falls within four apb_pclk cycles, then tables are served");
    do begin
      reg_read(STATUS, value);
    end while (value[1] && cycle < reset_release_cycle + 6 * pclk_cycles);
    coef_write_ok(0, 1, 32'h0000_1111);
    coef_read(0, 1, value);
    bin_half_write(1, 1, 1, 32'h4444_5555);
    bin_read(1, 1);

    note("table access right after clearing ENABLE, triggers around the clear");
    set_frame(1, 0);
    for (int d = -8; d <= 22; d++) begin
      set_enable(1);
      fork
        reg_write(CTRL, 32'h0, 4'hF, 1);
        begin
          @(posedge apb_pclk);
          schedule_trigger(cycle + pclk_cycles + d, TRIG_ANY);
        end
      join
      coef_read(0, 2, value, 1);
      expect_error("table access right after clearing ENABLE");
      reg_read(STATUS, value);
      start = cycle;
      do begin
        wait_cycles(3 * pclk_cycles);
        coef_read(0, 2, value);
      end while (retry(start, "table read after the clear"));
      ok_cycle = apb_done_cycle;
      reg_read(FRAME_COUNT, count);
      resolve_maybe(int'(count) > frames_accepted);
      if (int'(count) != frames_accepted) begin
        fail($sformatf("FRAME_COUNT %0d, expected %0d", count, frames_accepted));
      end
      if (busy_until_min >= 0 && ok_cycle < busy_until_min) begin
        fail($sformatf("table access ended OKAY at %0d while a frame ran to at least %0d", ok_cycle,
                       busy_until_min));
      end
      drain(0, $sformatf("trigger %0d cycles from the setup edge of the clear", d));
    end
    check_counters("enable clear sweep");
  endtask

  // Python model vectors
  task automatic test_golden();
    string files [4];
    int handle;
    int nonzero;
    files = '{"tests/cases/golden_samples.hex", "tests/cases/golden_coef.hex", "tests/cases/golden_bins.hex",
              "tests/cases/golden_lines.hex"};
    foreach (files[i]) begin
      handle = $fopen(files[i], "r");
      if (handle == 0) begin
        fail($sformatf("cannot read %s", files[i]));
        return;
      end
      $fclose(handle);
    end
    golden_lines[$size(golden_lines) - 1] = 'x;
    $readmemh(files[0], golden_samples);
    $readmemh(files[1], golden_coef);
    $readmemh(files[2], golden_bins);
    $readmemh(files[3], golden_lines);
    nonzero = 0;
    foreach (golden_lines[i]) begin
      nonzero += (golden_lines[i] != 0) ? 1 : 0;
    end
    if (nonzero < $size(golden_lines) / 2 || golden_lines[$size(golden_lines) - 1] === 'x) begin
      fail("golden vectors short or empty");
      return;
    end
    start_run();
    note("load the golden tables");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < POINTS; n++) begin
        coef_write_ok(c, n, golden_coef[c * POINTS + n]);
      end
      for (int k = 0; k < BINS; k++) begin
        bin_write_ok(c, k, golden_bins[c * BINS + k]);
      end
    end
    sample_mode = 1;
    wait_cycles(2 * LINE_PERIOD);
    run_frame(3, 0, 0, "golden frame");
    run_frame(4, 1, -2, "golden frame, second phase");
  endtask

  // Sample reset alone in mid-frame, in readout, and the first cycles after it
  task automatic test_smp_reset();
    longint start;
    longint at;
    longint t0;
    logic [31:0] value;
    start_run();
    load_tables(0);
    set_frame(32, 0);
    set_enable(1);

    note("sample reset at line 3 of a 32-line frame");
    at = trigger_for(cycle + 20, -5);
    schedule_trigger(at, TRIG_ACCEPT);
    schedule_trigger(at + 300, TRIG_COUNTED);
    t0 = first_line_strobe(at, 0);
    wait_cycle(t0 + 3 * LINE_PERIOD + 100);
    check_counters("before the reset");
    smp_reset_aligned();
    note("triggers 3 and 6 cycles after the reset ends, in the hold-off, then 8 cycles after");
    schedule_trigger(reset_release_cycle + 3, TRIG_HOLDOFF);
    schedule_trigger(reset_release_cycle + 6, TRIG_HOLDOFF);
    schedule_trigger(reset_release_cycle + 8, TRIG_ACCEPT);
    drain(0, "32-line frame after the reset");
    check_counters("after a mid-frame sample reset");

    note("sample reset during readout of a full ring, after a dropped line");
    ready_mode = READY_LOW;
    at = trigger_for(cycle + 20, -40);
    schedule_trigger(at, TRIG_ACCEPT);
    wait_frame_end();
    set_frame(1, 0);
    set_enable(1);
    at = trigger_for(cycle + 20, 0);
    schedule_trigger(at, TRIG_ACCEPT);
    wait_frame_end();
    reg_read(LINES_DROPPED, value);
    if (value !== 32'd1) begin
      fail($sformatf("LINES_DROPPED %0d with the ring full, expected 1", value));
    end
    set_frame(32, 0);
    set_enable(1);
    ready_mode = READY_HIGH;
    wait_cycles(5 * 32 + 7);
    ready_mode = READY_LOW;
    wait_cycles(12);
    smp_reset_aligned();
    ready_mode = READY_HIGH;
    note("the same frame again");
    at = trigger_for(reset_release_cycle + 8, -3);
    schedule_trigger(at, TRIG_ACCEPT);
    drain(0, "32-line frame after a reset in readout");
    check_counters("after a reset in readout");

    note("table access in the first cycles after a sample reset");
    set_enable(0);
    wait_not_busy();
    smp_reset_aligned();
    start = cycle;
    coef_write(3, 200, 32'h0003_0303);
    while (retry(start, "table write after a sample reset")) begin
      coef_write(3, 200, 32'h0003_0303);
    end
    coef_read(3, 200, value);
    bin_half_write(3, 100, 1, 32'h3030_3030);
    bin_read(3, 100);

    note("long sample reset: STATUS.SMP_RESET and refused accesses");
    fork
      smp_reset_aligned(400);
      begin
        wait_cycles(8 * pclk_cycles);
        reg_read(STATUS, value);
        coef_read(3, 200, value);
        expect_error("table read in sample reset");
        reg_read(TRIG_IGNORED, value);
        expect_error("counter read in sample reset");
      end
    join
    wait_smp_running();
    set_frame(4, 0);
    set_enable(1);
    at = trigger_for(cycle + 10, 0);
    schedule_trigger(at, TRIG_ACCEPT);
    drain(0, "frame after the long reset");
    check_counters("after the long reset");
  endtask

  // APB reset alone in mid-frame and mid-handshake, and the disable-and-write case
  task automatic test_apb_reset();
    longint start;
    longint at;
    longint t0;
    logic [31:0] value;
    start_run();
    load_tables(0);
    set_frame(32, 0);
    set_enable(1);

    note("APB reset at line 4 of a running 32-line frame");
    at = trigger_for(cycle + 20, -9);
    schedule_trigger(at, TRIG_ACCEPT);
    t0 = first_line_strobe(at, 0);
    wait_cycle(t0 + 4 * LINE_PERIOD + 50);
    apb_reset_aligned();
    note("access in the first cycle after the APB reset");
    apb_chained = 1;
    reg_read(FRAME_LINES, value);
    reg_read(CTRL, value);
    reg_read(FRAME_DELAY, value);
    schedule_trigger(t0 + 10 * LINE_PERIOD, TRIG_COUNTED);
    note("coefficient and FRAME_LINES writes refused until the frame is done");
    wait_cycles(20 * pclk_cycles);
    start = cycle;
    do begin
      coef_write(1, 17, 32'h0001_7171);
      reg_write(FRAME_LINES, 32'd12);
      wait_cycles(200);
    end while (retry(start, "writes after an APB reset"));
    coef_read(1, 17, value);
    drain(0, "frame finished with the FRAME_LINES of its trigger");
    schedule_trigger(cycle + 20, TRIG_COUNTED);
    wait_cycles(1000);
    check_counters("after an APB reset in mid-frame");

    note("disable at line 4, then a coefficient and FRAME_LINES at once");
    set_frame(32, 0);
    set_enable(1);
    at = trigger_for(cycle + 20, 0);
    schedule_trigger(at, TRIG_ACCEPT);
    t0 = first_line_strobe(at, 0);
    wait_cycle(t0 + 4 * LINE_PERIOD + 30);
    reg_write(CTRL, 32'h0, 4'hF, 1);
    coef_write(0, 128, 32'h0002_0000, 1);
    expect_error("coefficient write after the disable");
    reg_write(FRAME_LINES, 32'd5);
    expect_error("FRAME_LINES write after the disable");
    start = cycle;
    do begin
      wait_cycles(300);
      coef_write(0, 128, 32'h0002_0000, 1);
      reg_write(FRAME_LINES, 32'd5);
    end while (retry(start, "writes after the disable"));
    coef_read(0, 128, value);
    reg_read(FRAME_LINES, value);
    drain(0, "frame with the old window");

    note("disable in the frame delay, then table writes");
    set_frame(2, 3);
    set_enable(1);
    at = trigger_for(cycle + 20, -100);
    schedule_trigger(at, TRIG_ACCEPT);
    wait_cycle(at + 40);
    reg_write(CTRL, 32'h0);
    start = cycle;
    do begin
      wait_cycles(4 * pclk_cycles);
      coef_write(3, 3, 32'h0000_3333);
    end while (retry(start, "table write after a disable in the delay"));
    drain(0, "frame disabled in its delay");

    note("APB reset during a table write");
    fork
      coef_write(1, 33, 32'h0003_3333);
      begin
        @(apb_setup_event);
        wait_cycles(2 * pclk_cycles + 3);
        apb_reset();
      end
    join
    apb_chained = 1;
    coef_read(1, 33, value);
    coef_read(1, 33, value);
    coef_write_ok(1, 34, 32'h0003_4444);
    coef_read(1, 34, value);

    note("APB reset during a counter read in a running frame");
    set_frame(4, 0);
    set_enable(1);
    at = trigger_for(cycle + 20, 0);
    schedule_trigger(at, TRIG_ACCEPT);
    wait_cycle(at + 300);
    fork
      reg_read(FRAME_COUNT, value);
      begin
        @(apb_setup_event);
        wait_cycles(pclk_cycles + 4);
        apb_reset();
      end
    join
    apb_chained = 1;
    check_counters("after an APB reset in a counter read");
    drain(0, "frame across the APB reset");
  endtask

  // Both resets together, from random states and in each cycle of a table write
  task automatic test_resets_both();
    longint at;
    longint base;
    longint span;
    logic [31:0] value;
    start_run();
    load_tables(0);

    for (int i = 0; i < 6; i++) begin
      set_frame(8, i % 3);
      set_enable(1);
      ready_mode = READY_RANDOM;
      ready_percent = 20 + 15 * i;
      at = trigger_for(cycle + 20, -int'(bench_random() % 256));
      schedule_trigger(at, TRIG_ACCEPT);
      wait_cycles(200 + bench_random() % 3000);
      note($sformatf("both resets, step %0d", i));
      @(posedge clk_smp);
      #(SMP_RESET_DRIVE);
      fork
        smp_reset();
        apb_reset();
      join
      ready_mode = READY_HIGH;
      apb_chained = 1;
      reg_read(CTRL, value);
      reg_read(FRAME_LINES, value);
      reg_read(FRAME_DELAY, value);
      wait_smp_running();
      wait_not_busy();
      check_counters("after both resets");
      reg_read(LINES_DROPPED, value);
      if (value !== 32'h0) begin
        fail("LINES_DROPPED not 0 after both resets");
      end
      coef_read(i % 4, 17 * i, value);
      bin_read(i % 4, 9 * i);
      run_frame(2, 0, -7, "frame after both resets");
    end

    note("both resets in each cycle of a table write");
    set_enable(0);
    wait_not_busy();
    @(posedge apb_pclk);
    #(APB_RESET_DRIVE);
    base = cycle;
    coef_write_ok(2, 5, 32'h0000_5555);
    span = apb_done_cycle - base + 12;
    for (longint x = 0; x <= span; x++) begin
      @(posedge apb_pclk);
      #(APB_RESET_DRIVE);
      base = cycle;
      fork
        coef_write(2, 5, 32'(hash(32'(x))));
        begin
          wait_cycle(base + x);
          @(posedge clk_smp);
          #(SMP_RESET_DRIVE);
          fork
            smp_reset();
            apb_reset();
          join
        end
      join
      apb_chained = 1;
      coef_read(2, 5, value);
      wait_smp_running();
      coef_read(2, 5, value);
      coef_read(2, 5, value);
    end
  endtask

  // Sample or APB reset swept across a table or counter access
  task automatic sweep_access(input int kind, input int step);
    logic [31:0] value;
    case (kind)
      0: coef_write(1, 77, 32'(hash(32'(step) + 32'h1000)));
      1: coef_read(1, 77, value);
      2: bin_half_write(2, 66, 1, 32'(hash(32'(step) + 32'h2000)));
      3: bin_half_read(2, 66, 1, value);
      4: reg_read(FRAME_COUNT, value);
      5: begin
        coef_write(1, 77, 32'(hash(32'(step) + 32'h3000)), 1);
        coef_read(1, 77, value);
      end
      default: coef_read(3, 30, value);
    endcase
  endtask

  task automatic test_reset_sweep();
    longint base;
    longint setup;
    longint span;
    logic [31:0] value;
    string kinds [7];
    kinds = '{"coefficient write", "coefficient read", "bin upper-half write", "bin read", "counter read",
              "coefficient write and read back to back", "channel 3 coefficient read"};
    start_run();
    coef_write_ok(1, 77, 32'h0000_7777);
    bin_write_ok(2, 66, 64'h6666_0000_0000_6666);
    coef_write_ok(3, 30, 32'h0003_0030);
    coef_write_ok(3, 31, 32'h0003_CFCF);

    for (int apb_side = 0; apb_side < 2; apb_side++) begin
      for (int kind = 0; kind < 7; kind++) begin
        if (apb_side == 1 && (kind == 1 || kind == 3 || kind >= 5)) begin
          continue;
        end

        // Time an undisturbed access
        if (kind == 2) begin
          bin_half_write(0, 0, 0, 32'h0000_0001);
        end
        @(posedge apb_pclk);
        #(APB_RESET_DRIVE);
        base = cycle;
        sweep_access(kind, 0);
        setup = apb_setup_cycle - base;
        span = apb_done_cycle - base;
        note($sformatf("%s reset swept over a %s: setup at %0d, done at %0d", apb_side ? "APB" : "sample",
                       kinds[kind], setup, span));

        for (longint x = setup - 4; x <= span + 12; x++) begin
          // Keep a fresh lower half held and both halves different from the old word
          if (kind == 2) begin
            bin_half_write(0, 0, 0, ~bin_shadow[2][66][31:0] ^ 32'(hash(32'(x))));
          end
          @(posedge apb_pclk);
          #(APB_RESET_DRIVE);
          base = cycle;
          fork
            sweep_access(kind, int'(x) + 100 * apb_side);
            begin
              wait_cycle(base + x);
              @(posedge clk_smp);
              #(SMP_RESET_DRIVE);
              if (apb_side == 1) begin
                apb_reset();
              end else begin
                smp_reset();
              end
            end
          join
          apb_chained = 1;
          if (apb_side == 0) begin
            wait_smp_running();
          end

          // The word is old or new, and stays so
          if (kind <= 1 || kind == 5) begin
            coef_read(1, 77, value);
            wait_cycles(60);
            coef_read(1, 77, value);
          end else if (kind <= 3) begin
            bin_read(2, 66);
            wait_cycles(60);
            bin_read(2, 66);
          end else if (kind == 6) begin
            // Read another word first, so that a read left pending by the reset shows
            coef_read(3, 31, value);
            coef_read(3, 30, value);
          end else begin
            check_counters("counter read across a reset");
          end
        end
      end
    end
  endtask

  // Every trigger phase around the eight-cycle point, FRAME_DELAY 0 and 1
  task automatic test_trigger_phase();
    longint at;
    longint strobe;
    start_run();
    load_tables(0);
    for (int delay = 0; delay < 2; delay++) begin
      set_frame(delay + 1, delay);
      set_enable(1);
      note($sformatf("trigger phases -12 to +16 around the eight-cycle point, FRAME_DELAY %0d", delay));
      for (int phase = -12; phase <= 16; phase++) begin
        at = trigger_for(cycle + 2 + int'(bench_random() % 3), phase);
        schedule_trigger(at, TRIG_ACCEPT);
        wait_frame_end();
      end
      drain(0, $sformatf("phase sweep, FRAME_DELAY %0d", delay));
    end
    check_counters("phase sweep");

    // The first trigger after a reset comes before any strobe, so the phase is unknown
    note("first trigger after a sample reset, 1 to 12 cycles before the first strobe");
    set_frame(1, 0);
    set_enable(1);
    for (int k = 1; k <= 12; k++) begin
      strobe = next_strobe(cycle + 120);
      wait_cycle(strobe - 40 - RESET_SMP_CYCLES - 1);
      smp_reset_aligned();
      schedule_trigger(strobe - k, TRIG_ACCEPT);
      drain(0, $sformatf("trigger %0d cycles before the first strobe after a reset", k));
    end
  endtask

  // Sample reset counted in clk_smp edges, so that its release is known ahead
  // and triggers can be set on the first cycles after it. They go on every
  // other cycle from first to last, those before cycle 8 in the hold-off.
  task automatic smp_reset_with_triggers(input int first, input int last, input int kind);
    longint release_cycle;
    @(posedge clk_smp);
    #(SMP_RESET_DRIVE);
    note($sformatf("rst_smp_n low for %0d cycles, triggers on cycles %0d to %0d after it", RESET_SMP_CYCLES, first,
                   last));
    rst_smp_n = 0;
    smp_reset_started();
    release_cycle = cycle + RESET_SMP_CYCLES;
    for (int k = first; k <= last; k += 2) begin
      schedule_trigger(release_cycle + k, k < 8 ? TRIG_HOLDOFF : kind);
    end
    repeat (RESET_SMP_CYCLES) @(posedge clk_smp);
    #(SMP_RESET_DRIVE);
    rst_smp_n = 1;
    reset_release_cycle = cycle;
    smp_in_reset = 0;
    if (reset_release_cycle != release_cycle) begin
      fail($sformatf("bench: sample reset released at %0d, planned at %0d", reset_release_cycle, release_cycle));
    end
  endtask

  // Triggers of one class from first up to last, two to gap cycles apart
  function automatic void trigger_train(input longint first, input longint last, input int gap, input int kind);
    longint at;
    at = first;
    while (at <= last) begin
      schedule_trigger(at, kind);
      at += 2 + bench_random() % (gap - 1);
    end
  endfunction

  // Refused triggers one low cycle apart, in batches that the schedule holds
  task automatic send_refused_triggers(input int count);
    int batch;
    int sent;
    sent = 0;
    while (sent < count) begin
      batch = (count - sent < 4096) ? count - sent : 4096;
      for (int i = 0; i < batch; i++) begin
        schedule_trigger(cycle + 2 + 2 * i, TRIG_COUNTED);
      end
      wait_frame_end();
      sent += batch;
      if (sent % 16384 == 0 || sent == count) begin
        note($sformatf("%0d of %0d refused triggers sent", sent, count));
      end
    end
  endtask

  // Trigger phases, then every rule of the trigger count
  task automatic test_trigger_count();
    longint at;
    longint t0;
    longint reset_at;
    logic [31:0] value;
    int offset;
    int frames_before;
    realtime edge_time;
    realtime smp_edge_period;
    test_trigger_phase();

    note("triggers while disabled, before any frame since a sample reset");
    set_enable(0);
    wait_not_busy();
    smp_reset_aligned();
    wait_smp_running();
    at = cycle + 2;
    for (int i = 0; i < 40; i++) begin
      schedule_trigger(at, TRIG_COUNTED);
      at += (i < 10) ? 2 : 2 + bench_random() % 40;
    end
    wait_frame_end();
    reg_read(STATUS, value);
    check_counters("triggers while disabled");

    note("hold-off: triggers on cycles 0 to 9 after a sample reset, even and odd cycles on separate resets");
    set_frame(1, 0);
    for (int enabled = 0; enabled < 2; enabled++) begin
      for (int first = 0; first < 2; first++) begin
        set_enable(0);
        wait_not_busy();
        set_enable(enabled[0]);
        smp_reset_with_triggers(first, 8 + first, enabled ? TRIG_ACCEPT : TRIG_COUNTED);
        wait_smp_running();
        drain(0, $sformatf("hold-off %s", enabled ? "enabled" : "disabled"));
        check_counters($sformatf("hold-off %s, triggers from cycle %0d", enabled ? "enabled" : "disabled", first));
      end
    end

    note("ENABLE cleared at line 1 of a 4-line frame, triggers until after the frame has ended");
    set_frame(4, 0);
    set_enable(1);
    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
    schedule_trigger(at, TRIG_ACCEPT);
    schedule_trigger(at + 2, TRIG_COUNTED);
    t0 = first_line_strobe(at, 0);
    wait_cycle(t0 + LINE_PERIOD + 20);
    trigger_train(cycle + 2, busy_until_min - 20, 50, TRIG_COUNTED);
    trigger_train(busy_until_min - 16, busy_until_max + 16, 2, TRIG_COUNTED);
    trigger_train(busy_until_max + 20, busy_until_max + 300, 50, TRIG_COUNTED);
    reg_write(CTRL, 32'h0);
    drain(0, "frame finished after the clear");
    check_counters("triggers after the clear");

    note("ENABLE cleared at line 1 and set again at line 2, then one trigger after the frame");
    set_enable(1);
    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
    schedule_trigger(at, TRIG_ACCEPT);
    t0 = first_line_strobe(at, 0);
    wait_cycle(t0 + LINE_PERIOD + 20);
    trigger_train(cycle + 2, busy_until_min, 30, TRIG_COUNTED);
    reg_write(CTRL, 32'h0);
    wait_cycle(t0 + 2 * LINE_PERIOD + 20);
    reg_write(CTRL, 32'h1);
    wait_frame_end();
    schedule_trigger(cycle + 10, TRIG_ACCEPT);
    drain(0, "frame cleared and set again, then the next frame");
    check_counters("ENABLE cleared and set in a frame");

    // Aim each trigger from the phase of the apb_pclk edge that the write starts
    // from, then judge it by edge E as found
    note("one trigger for each ENABLE write, on edges E - 2 to E + 3, set and cleared");
    set_frame(1, 0);
    @(posedge clk_smp);
    edge_time = $realtime;
    @(posedge clk_smp);
    smp_edge_period = $realtime - edge_time;
    for (int setting = 1; setting >= 0; setting--) begin
      for (int k = -2; k <= 3; k++) begin
        set_enable(0);
        wait_not_busy();
        set_enable(~setting[0]);
        frames_before = frames_accepted;
        fork
          reg_write(CTRL, 32'(setting));
          begin
            @(posedge apb_pclk);
            edge_time = $realtime;
            @(posedge clk_smp);
            at = cycle + longint'($floor((apb_period_ns - ($realtime - edge_time)) / smp_edge_period)) + 1 + k;
            schedule_trigger(at, TRIG_ANY);
          end
        join
        wait_frame_end();
        if (maybe_frame >= 0) begin
          reg_read(FRAME_COUNT, value);
          resolve_maybe(int'(value[15:0]) > frames_accepted % COUNTER_WRAP);
        end
        offset = int'(at - enable_edge_cycle);
        note($sformatf("ENABLE %s, trigger sampled at E %s %0d: %s", setting ? "set" : "cleared",
                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
                       frames_accepted > frames_before ? "accepted" : "refused and counted"));
        if (offset != k) begin
          fail($sformatf("bench: trigger aimed at E + %0d came at E + %0d", k, offset));
        end
        drain(0, "frame of the ENABLE sweep");
      end
      check_counters($sformatf("ENABLE %s around edge E", setting ? "set" : "cleared"));
    end

    note("APB reset at line 1 of a 4-line frame, triggers before, across and after it");
    set_frame(4, 0);
    set_enable(1);
    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
    schedule_trigger(at, TRIG_ACCEPT);
    t0 = first_line_strobe(at, 0);
    trigger_train(at + 2, busy_until_max + 200, 40, TRIG_COUNTED);
    wait_cycle(t0 + LINE_PERIOD + 40);
    apb_reset_aligned();
    apb_chained = 1;
    reg_read(CTRL, value);
    drain(0, "frame across the APB reset");
    check_counters("APB reset in mid-traffic");

    note("sample reset at line 1 of a 4-line frame, triggers before, across and after it");
    set_frame(4, 0);
    set_enable(1);
    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
    schedule_trigger(at, TRIG_ACCEPT);
    t0 = first_line_strobe(at, 0);
    reset_at = t0 + LINE_PERIOD + 40;
    trigger_train(at + 2, reset_at + RESET_SMP_CYCLES + 300, 24, TRIG_ANY);
    wait_cycle(reset_at);
    smp_reset_aligned();
    drain(0, "frame of the first trigger after the hold-off");
    check_counters("sample reset in mid-traffic");

    note($sformatf("TRIG_IGNORED past its wrap: %0d triggers while disabled, one low cycle apart", COUNTER_WRAP + 4));
    set_enable(0);
    wait_not_busy();
    smp_reset_aligned();
    wait_smp_running();
    frame_notes = 0;
    send_refused_triggers(COUNTER_WRAP - 2);
    check_counters("two below the wrap");
    send_refused_triggers(6);
    check_counters("past the wrap");
    frame_notes = 1;
    set_enable(1);
    schedule_trigger(trigger_for(cycle + 4, -5), TRIG_ACCEPT);
    drain(0, "frame after the wrap");
    check_counters("frame after the wrap");
  endtask

  // Unmapped pixels read zero in a frame right after a reset in readout
  task automatic test_clear_walk();
    longint at;
    start_run();
    load_tables(1);
    set_frame(32, 0);
    set_enable(1);

    note("fill the ring with a frame that maps every pixel");
    ready_mode = READY_LOW;
    at = trigger_for(cycle + 20, -30);
    schedule_trigger(at, TRIG_ACCEPT);
    wait_frame_end();
    set_enable(0);
    wait_not_busy();
    load_bins(2);
    set_enable(1);

    note("sample reset in readout, then a 32-line frame that leaves every third pixel unmapped");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    wait_cycles(3 * 32 + 5);
    smp_reset_aligned();
    ready_mode = READY_HIGH;
    schedule_trigger(reset_release_cycle + 8, TRIG_ACCEPT);
    drain(0, "frame right after the reset");
    check_counters("frame right after the reset");
  endtask

  // Frame that unmaps pixels the frame before it mapped
  task automatic test_unmap();
    start_run();
    load_tables(1);
    run_frame(32, 0, -5, "frame that maps every pixel");
    set_enable(0);
    wait_not_busy();
    load_bins(3);
    run_frame(32, 0, -17, "frame with pixels unmapped");
    set_enable(0);
    wait_not_busy();
    load_bins(1);
    run_frame(3, 1, 0, "frame that maps every pixel again");
    check_mismatch("matching bin maps");

    // Show the low bits of the powers in the pixels. A rounding fault of one
    // LSB in the FFT, such as bin 0 with an imaginary part of 1 in place of 0,
    // is lost under the shifts of the other maps.
    note("quiet windows and unit gain, so that pixels carry whole bin powers");
    set_enable(0);
    wait_not_busy();
    load_quiet_windows();
    load_bins(4);
    run_frame(4, 0, -9, "frame of whole powers");
    check_mismatch("unit gain map");
  endtask

  // Tables of one channel loaded while disabled, then frames and the mismatch status
  task automatic test_table_idle();
    logic [31:0] value;
    logic [63:0] word;
    start_run();
    load_tables(0);

    note("rewrite and read back every table word of channel 2 while disabled");
    for (int n = 0; n < POINTS; n++) begin
      coef_write_ok(2, n, window_word(3, n) ^ 32'hFFFC_0000);
    end
    for (int k = 0; k < BINS; k++) begin
      word = bin_word(2, k, 0);
      bin_write_ok(2, k, {~word[63:44], word[43:28] ^ 16'h00F0, ~word[27:12], word[11:0]});
    end
    for (int n = 0; n < POINTS; n++) begin
      coef_read(2, n, value);
    end
    for (int k = 0; k < BINS; k++) begin
      bin_read(2, k);
    end
    run_frame(8, 0, 0, "frame after the channel 2 rewrite");
    check_mismatch("after the channel 2 rewrite");

    note("channels that disagree on the pixel map set STATUS.MISMATCH");
    set_enable(0);
    wait_not_busy();
    word = bin_shadow[1][2];
    word[6:1] = word[6:1] ^ 6'h21;
    bin_write_ok(1, 2, word);
    word = bin_shadow[3][4];
    word[0] = 0;
    bin_write_ok(3, 4, word);
    run_frame(2, 0, 0, "frame with disagreeing channels");
    check_mismatch("disagreeing channels");

    note("an accepted trigger clears it");
    set_enable(0);
    wait_not_busy();
    bin_write_ok(1, 2, bin_word(1, 2, 0));
    bin_write_ok(3, 4, bin_word(3, 4, 0));
    word = bin_shadow[1][5];
    word[6:1] = 6'h2A;
    bin_write_ok(1, 5, word);
    note("channels that differ only in the pixel field of an invalid bin");
    run_frame(2, 0, 0, "frame with matching channels");
    check_mismatch("after a matching frame");

    note("a sample reset clears it");
    set_enable(0);
    wait_not_busy();
    word = bin_shadow[2][6];
    word[0] = 0;
    bin_write_ok(2, 6, word);
    run_frame(1, 0, 0, "frame with disagreeing channels");
    check_mismatch("disagreeing channels");
    set_enable(0);
    smp_reset_aligned();
    wait_smp_running();
    check_mismatch("after a sample reset");
  endtask

  // Fail a masked frame whose masked lanes would have been 0 anyway, since it shows nothing
  function automatic void check_mask_shown(input string what, input int masked_before);
    note($sformatf("%s: %0d pixels changed by the mask", what, masked_pixels - masked_before));
    if (masked_pixels == masked_before) begin
      fail($sformatf("%s: the masked channels carry no nonzero value", what));
    end
  endfunction

  // Frame on a given channel mask, written while idle
  task automatic run_masked_frame(input logic [3:0] mask, input int lines, input int phase, input string what);
    int masked_before;
    set_frame(lines, 0);
    reg_write(CHAN_MASK, 32'(mask));
    if (apb_error) begin
      fail($sformatf("CHAN_MASK write of %h while idle ended with PSLVERR", mask));
    end
    set_enable(1);
    masked_before = masked_pixels;
    schedule_trigger(trigger_for(cycle + 4, phase), TRIG_ACCEPT);
    drain(0, what);
    if (mask != 0) begin
      check_mask_shown(what, masked_before);
    end
  endtask

  // CHAN_MASK rules, each channel masked in turn, and the mask across an APB reset
  task automatic test_channel_mask();
    longint at;
    longint t0;
    logic [31:0] value;
    logic [3:0] strobes [4];
    logic [3:0] masks [5];
    logic [63:0] word;
    int masked_before;
    start_run();
    load_tables(0);

    note("CHAN_MASK reset value and read-back, unused bits read 0");
    reg_read(CHAN_MASK, value);
    reg_write(CHAN_MASK, 32'hFFFF_FFFF);
    reg_read(CHAN_MASK, value);
    reg_write(CHAN_MASK, 32'h0000_0005);
    reg_read(CHAN_MASK, value);
    reg_write(CHAN_MASK, 32'hFFFF_FFF0);
    reg_read(CHAN_MASK, value);

    note("CHAN_MASK writes with strobes other than 1111");
    reg_write(CHAN_MASK, 32'h3);
    strobes = '{4'b0000, 4'b0001, 4'b0111, 4'b1110};
    foreach (strobes[i]) begin
      reg_write(CHAN_MASK, 32'hC, strobes[i]);
      expect_error("CHAN_MASK write with partial strobes");
    end
    reg_read(CHAN_MASK, value);

    // Lock the FFT width on unmasked lines first, since an all-masked line matches every width
    note("unmasked frame, then each channel masked alone and all four together");
    run_masked_frame(4'h0, 2, -3, "unmasked frame");
    masks = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hF};
    foreach (masks[i]) begin
      run_masked_frame(masks[i], 3, -int'(bench_random() % 64), $sformatf("frame with CHAN_MASK %h", masks[i]));
    end
    run_masked_frame(4'h0, 1, 0, "unmasked frame after the full mask");

    note("CHAN_MASK writes refused while enabled and while busy");
    run_masked_frame(4'h6, 2, -7, "frame with CHAN_MASK 6");
    reg_write(CHAN_MASK, 32'h9);
    expect_error("CHAN_MASK write while enabled");
    reg_read(CHAN_MASK, value);
    set_frame(4, 0);
    set_enable(1);
    masked_before = masked_pixels;
    at = trigger_for(cycle + 20, -11);
    schedule_trigger(at, TRIG_ACCEPT);
    t0 = first_line_strobe(at, 0);
    wait_cycle(t0 + LINE_PERIOD + 40);
    set_enable(0);
    reg_write(CHAN_MASK, 32'h9);
    expect_error("CHAN_MASK write while busy");
    reg_write(CHAN_MASK, 32'h0);
    expect_error("CHAN_MASK write while busy");
    reg_read(CHAN_MASK, value);
    drain(0, "frame that kept CHAN_MASK 6 through the refused writes");
    check_mask_shown("frame that kept CHAN_MASK 6", masked_before);
    run_masked_frame(4'h9, 2, -30, "first frame after the change to CHAN_MASK 9");

    note("a masked channel that disagrees on the pixel map still sets STATUS.MISMATCH");
    set_enable(0);
    wait_not_busy();
    word = bin_shadow[3][4];
    word[0] = 0;
    bin_write_ok(3, 4, word);
    run_masked_frame(4'h8, 2, 0, "frame with channel 3 masked and disagreeing");
    check_mismatch("masked channel 3 disagrees");
    set_enable(0);
    wait_not_busy();
    bin_write_ok(3, 4, bin_word(3, 4, 0));

    note("APB reset with CHAN_MASK set while idle");
    reg_write(CHAN_MASK, 32'hA);
    reg_read(CHAN_MASK, value);
    apb_reset_aligned();
    apb_chained = 1;
    reg_read(CHAN_MASK, value);
    reg_read(FRAME_LINES, value);
    reg_read(CTRL, value);

    note("APB reset at line 1 of a frame with CHAN_MASK 5, then an unmasked frame");
    set_frame(4, 0);
    reg_write(CHAN_MASK, 32'h5);
    set_enable(1);
    masked_before = masked_pixels;
    at = trigger_for(cycle + 20, -20);
    schedule_trigger(at, TRIG_ACCEPT);
    t0 = first_line_strobe(at, 0);
    wait_cycle(t0 + LINE_PERIOD + 60);
    apb_reset_aligned();
    apb_chained = 1;
    reg_read(CHAN_MASK, value);
    drain(0, "frame that kept CHAN_MASK 5 across the APB reset");
    check_mask_shown("frame that kept CHAN_MASK 5", masked_before);
    set_frame(2, 0);
    set_enable(1);
    schedule_trigger(trigger_for(cycle + 4, -2), TRIG_ACCEPT);
    drain(0, "first frame after the APB reset");
    check_counters("channel mask");
    check_mismatch("channel mask");
  endtask

  // One window of frames: out_ready low so that the ring fills and later lines
  // drop, high for the last frames, then every line settled and the counters read
  task automatic wrap_window(input int frames, input int tail, input string what);
    longint at;
    int received_before;
    received_before = lines_received;
    tags_seen = 0;
    ready_mode = READY_LOW;
    for (int i = 0; i < frames; i++) begin
      if (i == frames - tail) begin
        ready_mode = READY_HIGH;
      end
      at = trigger_for(cycle + 1, -int'(bench_random() % 200));
      schedule_trigger(at, TRIG_ACCEPT);
      schedule_trigger(at + 100, TRIG_COUNTED);
      schedule_trigger(at + 300, TRIG_COUNTED);
      wait_frame_end();
    end
    ready_mode = READY_HIGH;
    drain(1, what, received_before);
    if (tags_seen) begin
      note($sformatf("%s: tags %h to %h", what, tag_first_seen, tag_last_seen));
    end
    check_counters(what);
  endtask

  // FRAME_COUNT, TRIG_IGNORED, LINES_DROPPED and the frame field of out_tag
  // past their wraps, in one-line frames, the shortest there are
  task automatic test_counter_wrap();
    int window;
    int dropped_total;
    start_run();
    load_tables(0);
    set_frame(1, 0);
    set_enable(1);
    frame_notes = 0;
    watchdog_cycles = 64'd60_000_000;

    // Run 128 windows of 512 frames, the last four of each with out_ready high
    // The last frames of one window and the first lines of the next come out,
    // so out_tag shows frames 2047 and 2048, and 65535 and 65536.
    note("128 windows of 512 one-line frames, two ignored triggers in each frame");
    dropped_total = 0;
    for (window = 0; window < COUNTER_WRAP / 512; window++) begin
      wrap_window(512, 4, $sformatf("window %0d, frames %0d to %0d", window, 512 * window, 512 * window + 511));
      dropped_total += last_drain_dropped;
    end

    // Drop lines faster with 32-line frames until LINES_DROPPED wraps
    note($sformatf("%0d lines dropped, 32-line frames until LINES_DROPPED wraps", dropped_total));
    set_frame(32, 0);
    set_enable(1);
    while (dropped_total <= COUNTER_WRAP) begin
      wrap_window(16, 0, $sformatf("window %0d, 16 frames of 32 lines", window));
      dropped_total += last_drain_dropped;
      window++;
    end
    note($sformatf("%0d frames accepted, %0d lines dropped, %0d lines out and equal to the model", frames_accepted,
                   dropped_total, lines_received));
  endtask

  // Short run for the four-state simulator: everything known after reset
  task automatic test_four_state();
    logic [31:0] value;
    note($sformatf("outputs unknown before reset: out_valid %0d, apb_pready %0d", $isunknown(out_valid),
                   $isunknown(apb_pready)));
    start_run();
    reg_read(STATUS, value);
    note("control outputs known after both resets with the block disabled");
    wait_cycles(200);
    load_tables(2);
    run_frame(2, 0, 0, "frame in four states");
  endtask

`ifdef GATE_PROBES
  // Clock gate probes
  // This section reaches inside the design, which the sign-off bench must not,
  // so only the gate run compiles it. Each gated clock is watched at the gate
  // or at the bank's RAM pins, and the edges of each cycle are judged at the
  // next falling edge of clk_smp against the signals that the gating rules name.
  localparam int BANKS = 16;
  localparam int GATES = 2 * CHANNELS + 2 * BANKS;
  localparam int TEST_ENABLE_CYCLES = 8;

  logic [GATES-1:0] gated_clocks;
  logic [GATES-1:0] gated_clocks_before = '0;
  logic [GATES-1:0] gate_edges = '0;
  logic [GATES-1:0] gate_active [2];
  logic [CHANNELS-1:0] chan_reset_n;
  logic [CHANNELS-1:0] chan_run;
  logic [CHANNELS-1:0] chan_table_busy;
  logic [CHANNELS-1:0] chan_reset_seen [4];
  logic [BANKS-1:0] bank_write_enable;
  logic [BANKS-1:0] bank_read_enable;
  logic test_mode_seen = 0;
  logic scan_en_seen = 0;
  logic test_enable_seen = 0;
  longint probe_cycles = 0;
  longint kind_edges [4];
  longint kind_idle [4];
  longint kind_forced [4];

  function automatic string gate_name(input int g);
    if (g < CHANNELS) begin
      return $sformatf("u_chan%0d datapath clock", g);
    end
    if (g < 2 * CHANNELS) begin
      return $sformatf("u_chan%0d table clock", g - CHANNELS);
    end
    if (g < 2 * CHANNELS + BANKS) begin
      return $sformatf("bank %0d write clock", g - 2 * CHANNELS);
    end
    return $sformatf("bank %0d read clock", g - 2 * CHANNELS - BANKS);
  endfunction

  function automatic logic [GATES-1:0] kind_mask(input int kind);
    case (kind)
      0: return GATES'({CHANNELS{1'b1}});
      1: return GATES'({CHANNELS{1'b1}}) << CHANNELS;
      2: return GATES'({BANKS{1'b1}}) << (2 * CHANNELS);
      default: return GATES'({BANKS{1'b1}}) << (2 * CHANNELS + BANKS);
    endcase
  endfunction

  // Partition gates and the ports that open them
  assign gated_clocks[0] = dut.u_chan0.u_clock.datapath_clk;
  assign gated_clocks[1] = dut.u_chan1.u_clock.datapath_clk;
  assign gated_clocks[2] = dut.u_chan2.u_clock.datapath_clk;
  assign gated_clocks[3] = dut.u_chan3.u_clock.datapath_clk;
  assign gated_clocks[4] = dut.u_chan0.u_clock.table_clk;
  assign gated_clocks[5] = dut.u_chan1.u_clock.table_clk;
  assign gated_clocks[6] = dut.u_chan2.u_clock.table_clk;
  assign gated_clocks[7] = dut.u_chan3.u_clock.table_clk;
  assign chan_reset_n = {dut.u_chan3.rst_smp_n, dut.u_chan2.rst_smp_n, dut.u_chan1.rst_smp_n, dut.u_chan0.rst_smp_n};
  assign chan_run = {dut.u_chan3.ctl_run, dut.u_chan2.ctl_run, dut.u_chan1.ctl_run, dut.u_chan0.ctl_run};
  assign chan_table_busy = chan_run
                         | {dut.u_chan3.mem_req, dut.u_chan2.mem_req, dut.u_chan1.mem_req, dut.u_chan0.mem_req}
                         | {dut.u_chan3.mem_ack, dut.u_chan2.mem_ack, dut.u_chan1.mem_ack, dut.u_chan0.mem_ack};

  // Line buffer banks at their RAM pins
  for (genvar b = 0; b < BANKS; b++) begin : probe_bank
    assign gated_clocks[2 * CHANNELS + b] = dut.u_linebuf.bank[b].u_bank.write_clk;
    assign gated_clocks[2 * CHANNELS + BANKS + b] = dut.u_linebuf.bank[b].u_bank.read_clk;
    assign bank_write_enable[b] = dut.u_linebuf.bank[b].u_bank.write_enable;
    assign bank_read_enable[b] = dut.u_linebuf.bank[b].u_bank.read_enable;
  end

  // Mark the rising edges of every gated clock
  always @(gated_clocks) begin
    gate_edges = gate_edges | (gated_clocks & ~gated_clocks_before);
    gated_clocks_before = gated_clocks;
  end

  // Judge the edges of the rising edge just passed
  // A partition gate opens one edge after its ports ask for it, and its reset
  // may keep it open up to the third edge after the last edge that sees
  // rst_smp_n low. A bank gate opens at the edges at which its RAM port is
  // enabled. The first edges are skipped while the gate latches are unknown.
  always @(negedge clk_smp) begin
    logic [CHANNELS-1:0] resetting;
    logic [GATES-1:0] allowed;
    logic [GATES-1:0] wrong;
    resetting = ~(chan_reset_seen[0] & chan_reset_seen[1] & chan_reset_seen[2] & chan_reset_seen[3]);
    allowed = {gate_active[0][GATES-1:2*CHANNELS], gate_active[1][2*CHANNELS-1:0] | {resetting, resetting}}
            | {GATES{test_enable_seen}};
    probe_cycles++;
    if (probe_cycles >= 8) begin
      wrong = gate_edges & ~allowed;
      if (test_enable_seen === 1'b1) begin
        wrong = ~gate_edges;
      end
      if ((|wrong) === 1'b1) begin
        for (int g = 0; g < GATES; g++) begin
          if (wrong[g] === 1'b1) begin
            fail($sformatf("%s %s with test_mode %b and scan_en %b", gate_name(g),
                           test_enable_seen ? "stopped" : "ran while its logic was idle", test_mode_seen,
                           scan_en_seen));
          end
        end
      end
      for (int kind = 0; kind < 4; kind++) begin
        kind_edges[kind] += $countones(gate_edges & kind_mask(kind));
        kind_idle[kind] += $countones(~allowed & kind_mask(kind));
        kind_forced[kind] += test_enable_seen ? $countones(kind_mask(kind)) : 0;
      end
    end
    gate_edges = '0;

    // Shift the history by one edge
    gate_active[1] = gate_active[0];
    gate_active[0] = {bank_read_enable, bank_write_enable, chan_table_busy, chan_run};
    for (int k = 3; k > 0; k--) begin
      chan_reset_seen[k] = chan_reset_seen[k - 1];
    end
    chan_reset_seen[0] = chan_reset_n;
    test_mode_seen = test_mode;
    scan_en_seen = scan_en;
    test_enable_seen = test_mode | scan_en;
  end

  // Open every gate from each test enable in turn, then close them again
  task automatic pulse_test_enables();
    note($sformatf("test_mode, then scan_en, high for %0d cycles each", TEST_ENABLE_CYCLES));
    @(posedge clk_smp);
    #(SMP_DRIVE);
    test_mode = 1;
    repeat (TEST_ENABLE_CYCLES) @(posedge clk_smp);
    #(SMP_DRIVE);
    test_mode = 0;
    repeat (TEST_ENABLE_CYCLES) @(posedge clk_smp);
    #(SMP_DRIVE);
    scan_en = 1;
    repeat (TEST_ENABLE_CYCLES) @(posedge clk_smp);
    #(SMP_DRIVE);
    scan_en = 0;
    repeat (TEST_ENABLE_CYCLES) @(posedge clk_smp);
  endtask

  // Report each kind of gate
  task automatic report_gates();
    string kinds [4];
    kinds = '{"datapath", "table", "bank write", "bank read"};
    for (int kind = 0; kind < 4; kind++) begin
      note($sformatf("%s gates: %0d edges, %0d cycles judged idle, %0d forced open, over %0d cycles", kinds[kind],
                     kind_edges[kind], kind_idle[kind], kind_forced[kind], probe_cycles));
    end
  endtask
`endif

  initial begin
    rst_smp_n = 0;
    apb_presetn = 0;
    smp_period = 0;
    smp_data0 = '0;
    smp_data1 = '0;
    smp_data2 = '0;
    smp_data3 = '0;
    trig_event = 0;
    out_ready = 1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = '0;
    apb_pwdata = '0;
    apb_pstrb = '0;
    apb_pprot = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;
    for (int n = 0; n < POINTS; n++) begin
      cos_table[n] = $cos(2.0 * 3.14159265358979323846 * n / 256.0);
    end
    void'($value$plusargs("fft_width=%d", width_forced));
    for (int i = 0; i < RECORDS; i++) begin
      record_state[i] = 0;
      record_epoch[i] = -1;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < POINTS; n++) begin
        coef_known[c][n] = 0;
        coef_shadow[c][n] = '0;
      end
      for (int k = 0; k < BINS; k++) begin
        bin_known[c][k] = 0;
        bin_shadow[c][k] = '0;
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int n = 0; n < HISTORY; n++) begin
        history[c][n] = 0;
      end
    end
    #(0.3);
    ready_state = hash(run_seed ^ 32'h77) | 1;
    strobe_phase = int'(hash(run_seed ^ 32'h31) % 256);

    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "tables": test_tables();
      "golden": test_golden();
      "smp_reset": test_smp_reset();
      "apb_reset": test_apb_reset();
      "resets_both": test_resets_both();
      "reset_sweep": test_reset_sweep();
      "trigger_phase": test_trigger_phase();
      "trigger_count": test_trigger_count();
      "clear_walk": test_clear_walk();
      "unmap": test_unmap();
      "table_idle": test_table_idle();
      "channel_mask": test_channel_mask();
      "four_state": test_four_state();
      "counter_wrap": test_counter_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
`ifdef GATE_PROBES
    pulse_test_enables();
    report_gates();
`endif

    if (prdata_watch) begin
      report_prdata();
    end
    if (latency_lines > 0) begin
      $display("FIGURE line_latency_cycles %0d", latency_worst);
    end
    note($sformatf("%0d lines checked, %0d APB accesses", lines_received, apb_accesses));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
