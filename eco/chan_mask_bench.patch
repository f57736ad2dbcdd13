diff -ruN a/model/nile_model.py b/model/nile_model.py
--- a/model/nile_model.py	2026-12-26 03:48:55.256316637 +0000
+++ b/model/nile_model.py	2026-12-26 03:48:55.260058676 +0000
@@ -125,12 +125,21 @@
     return power(re, im)
 
 
-def line(samples, coefs, bins, width):
+def masked_lanes(mask):
+    lanes = 0
+    for c in range(CHANNELS):
+        if (mask >> c) & 1:
+            lanes |= 0xFFFF << (16 * c)
+    return lanes
+
+
+def line(samples, coefs, bins, width, mask=0):
     """The 64 pixels of one line.
 
     samples[c][n], coefs[c][n] and bins[c][k] per channel. Channel 0 gives
     the valid bit and the pixel index; each lane takes its own channel's value,
-    or 0 where that channel's bin is not valid.
+    or 0 where that channel's bin is not valid. Bit c of mask (CHAN_MASK)
+    zeroes lane c in every pixel.
     """
     powers = [channel_output(samples[c], coefs[c], width) for c in range(CHANNELS)]
     pixels = [0] * LINE_PIXELS
@@ -143,7 +152,7 @@
         for c in range(CHANNELS):
             if bins[c][k] & 1:
                 word |= pixel_value(powers[c][i], bins[c][k]) << (16 * c)
-        pixels[lead["pixel"]] = word
+        pixels[lead["pixel"]] = word & ~masked_lanes(mask)
     return pixels
 
 
@@ -296,13 +305,15 @@
             f.write(f"{w & ((1 << (4 * digits)) - 1):0{digits}x}\n")
 
 
-def write_golden(directory, periods=3, seed=7):
+def write_golden(directory, periods=3, seed=7, mask=0):
     rng = np.random.default_rng(seed)
     coefs, bins = golden_tables(rng)
     blocks = golden_samples(rng, periods)
     if mismatch(bins):
         raise ValueError("golden bin tables disagree between channels")
     generator = "model/nile_model.py --golden"
+    if mask:
+        generator += f" --mask {mask:#x}"
     os.makedirs(directory, exist_ok=True)
 
     samples = [s for block in blocks for c in range(CHANNELS) for s in block[c]]
@@ -316,7 +327,7 @@
     expected = []
     for width in WIDTHS:
         for block in blocks:
-            pixels = line(block, coefs, bins, width)
+            pixels = line(block, coefs, bins, width, mask)
             expected.extend(pixels)
     write_hex(os.path.join(directory, "golden_lines.hex"), expected, 16, generator)
     return len(blocks)
@@ -326,7 +337,11 @@
     parser = argparse.ArgumentParser(description="Nile-IDM reference model")
     parser.add_argument("--golden", metavar="DIR", help="write golden vectors into DIR")
     parser.add_argument("--trials", type=int, default=20, help="periods per SQNR figure")
+    parser.add_argument("--mask", type=lambda text: int(text, 0), default=0,
+                        help="CHAN_MASK applied to the golden lines, bit n zeroes channel n (default 0)")
     args = parser.parse_args()
+    if not 0 <= args.mask <= 0xF:
+        parser.error("--mask takes bits 3:0 only")
     rng = np.random.default_rng(1)
 
     margin = twiddle_margin()
@@ -349,8 +364,9 @@
         print(f"SQNR W={width}: {sqnr_db(width, args.trials, rng):.1f} dB")
 
     if args.golden:
-        n = write_golden(args.golden)
-        print(f"wrote golden vectors for {n} periods to {args.golden}")
+        n = write_golden(args.golden, mask=args.mask)
+        suffix = f", CHAN_MASK {args.mask:#x}" if args.mask else ""
+        print(f"wrote golden vectors for {n} periods to {args.golden}{suffix}")
     print("model PASS")
     return 0
 
diff -ruN a/tb/nile_tb.sv b/tb/nile_tb.sv
--- a/tb/nile_tb.sv	2026-12-26 03:48:55.256092807 +0000
+++ b/tb/nile_tb.sv	2026-12-26 03:48:55.259886042 +0000
@@ -37,17 +37,19 @@
   localparam logic [15:0] FRAME_COUNT = 16'h0010;
   localparam logic [15:0] TRIG_IGNORED = 16'h0014;
   localparam logic [15:0] LINES_DROPPED = 16'h0018;
+  localparam logic [15:0] CHAN_MASK = 16'h001C;
 
   // Access kinds
   localparam int ACCESS_CTRL = 0;
   localparam int ACCESS_STATUS = 1;
   localparam int ACCESS_LINES = 2;
   localparam int ACCESS_DELAY = 3;
-  localparam int ACCESS_COUNTER = 4;
-  localparam int ACCESS_COEF = 5;
-  localparam int ACCESS_BIN_LOW = 6;
-  localparam int ACCESS_BIN_HIGH = 7;
-  localparam int ACCESS_UNLISTED = 8;
+  localparam int ACCESS_MASK = 4;
+  localparam int ACCESS_COUNTER = 5;
+  localparam int ACCESS_COEF = 6;
+  localparam int ACCESS_BIN_LOW = 7;
+  localparam int ACCESS_BIN_HIGH = 8;
+  localparam int ACCESS_UNLISTED = 9;
 
   // Responses
   localparam int RESPONSE_OKAY = 0;
@@ -179,6 +181,7 @@
   longint enable_settled_cycle = 0;
   int frame_lines_shadow = 1;
   int frame_delay_shadow = 0;
+  logic [3:0] chan_mask_shadow = '0;
   longint apb_release_cycle = 0;
   bit ctrl_in_flight = 0;
   bit ctrl_in_flight_value;
@@ -220,6 +223,7 @@
   logic [15:0] record_tag [RECORDS];
   longint record_t0 [RECORDS];
   longint record_first_beat [RECORDS];
+  logic [3:0] record_mask [RECORDS];
   logic [63:0] record_pixels [RECORDS][WIDTH_MAX - WIDTH_MIN + 1][PIXELS];
   int record_of_key [int];
   int compute_queue [$];
@@ -230,6 +234,7 @@
   int width_low = WIDTH_MIN;
   int width_high = WIDTH_MAX;
   int width_forced = 0;
+  int masked_pixels = 0;
 
   // Output monitor state
   longint rx_ignore_until = OUT_RESET_GRACE;
@@ -455,10 +460,21 @@
     return int'(((period % GOLDEN_PERIODS) + GOLDEN_PERIODS) % GOLDEN_PERIODS);
   endfunction
 
+  // Lanes of the channels that a CHAN_MASK value zeroes
+  function automatic logic [63:0] masked_lanes(input logic [3:0] mask);
+    logic [63:0] lanes;
+    for (int c = 0; c < CHANNELS; c++) begin
+      lanes[16 * c +: 16] = {16{mask[c]}};
+    end
+    return lanes;
+  endfunction
+
   function automatic void compute_record(input int id);
     int slot;
     int golden_index;
+    logic [63:0] keep;
     slot = id % RECORDS;
+    keep = ~masked_lanes(record_mask[slot]);
     for (int c = 0; c < CHANNELS; c++) begin
       for (int n = 0; n < POINTS; n++) begin
         line_samples[c][n] = int'(history[c][(record_t0[slot] + n) % HISTORY]);
@@ -474,7 +490,10 @@
       end
       line(w);
       for (int i = 0; i < PIXELS; i++) begin
-        record_pixels[slot][w - WIDTH_MIN][i] = line_pixels[i];
+        record_pixels[slot][w - WIDTH_MIN][i] = line_pixels[i] & keep;
+        if (w == width_locked && (line_pixels[i] & ~keep) != 0) begin
+          masked_pixels++;
+        end
       end
 
       // Hold the bench model to the golden vectors
@@ -512,6 +531,7 @@
       record_tag[id] = {11'(frames_accepted), 5'(l)};
       record_t0[id] = first + LINE_PERIOD * l;
       record_first_beat[id] = -1;
+      record_mask[id] = chan_mask_shadow;
       record_of_key[record_key(epoch, {11'(frames_accepted), 5'(l)})] = record_count;
       compute_queue.push_back(record_count);
       record_count++;
@@ -527,8 +547,9 @@
     end
     frame_count_total++;
     if (frame_notes) begin
-      note($sformatf("frame %0d %s: trigger at %0d, line 0 strobe at %0d, %0d lines", frame_number[f],
-                     maybe ? "may start" : "accepted", trigger, first, frame_length[f]));
+      note($sformatf("frame %0d %s: trigger at %0d, line 0 strobe at %0d, %0d lines%s", frame_number[f],
+                     maybe ? "may start" : "accepted", trigger, first, frame_length[f],
+                     chan_mask_shadow != 0 ? $sformatf(", channel mask %h", chan_mask_shadow) : ""));
     end
   endfunction
 
@@ -861,6 +882,7 @@
       STATUS: return ACCESS_STATUS;
       FRAME_LINES: return ACCESS_LINES;
       FRAME_DELAY: return ACCESS_DELAY;
+      CHAN_MASK: return ACCESS_MASK;
       FRAME_COUNT, TRIG_IGNORED, LINES_DROPPED: return ACCESS_COUNTER;
       default: return ACCESS_UNLISTED;
     endcase
@@ -929,7 +951,8 @@
     if (write && kind == ACCESS_LINES && (data[5:0] == 0 || data[5:0] > 32)) begin
       return RESPONSE_ERROR;
     end
-    if (kind >= ACCESS_COEF || (write && (kind == ACCESS_LINES || kind == ACCESS_DELAY))) begin
+    if (kind >= ACCESS_COEF
+        || (write && (kind == ACCESS_LINES || kind == ACCESS_DELAY || kind == ACCESS_MASK))) begin
       if (enable_shadow) begin
         return RESPONSE_ERROR;
       end
@@ -1018,6 +1041,11 @@
           fail($sformatf("FRAME_DELAY reads %h, expected %0d", data, frame_delay_shadow));
         end
       end
+      ACCESS_MASK: begin
+        if (data !== {28'h0, chan_mask_shadow}) begin
+          fail($sformatf("CHAN_MASK reads %h, expected %h", data, chan_mask_shadow));
+        end
+      end
       ACCESS_STATUS: begin
         if (data[31:3] !== '0) begin
           fail($sformatf("STATUS reads %h, unused bits set", data));
@@ -1071,7 +1099,7 @@
     if (!write && apb_error && apb_rdata !== '0) begin
       fail($sformatf("read of %h ended with PSLVERR and data %h, not 0", address, apb_rdata));
     end
-    if (kind <= ACCESS_DELAY && apb_waits != 0 && apb_setup_cycle > apb_release_cycle + 4 * pclk_cycles) begin
+    if (kind <= ACCESS_MASK && apb_waits != 0 && apb_setup_cycle > apb_release_cycle + 4 * pclk_cycles) begin
       fail($sformatf("register access to %h took %0d wait states", address, apb_waits));
     end
     if (apb_error) begin
@@ -1090,6 +1118,7 @@
         end
         ACCESS_LINES: frame_lines_shadow = int'(data[5:0]);
         ACCESS_DELAY: frame_delay_shadow = int'(data[7:0]);
+        ACCESS_MASK: chan_mask_shadow = data[3:0];
         ACCESS_COEF: begin
           coef_shadow[channel][index] = data;
           coef_known[channel][index] = 1;
@@ -1602,6 +1631,7 @@
     end
     frame_lines_shadow = 1;
     frame_delay_shadow = 0;
+    chan_mask_shadow = '0;
     held_shadow = '0;
     apb_chained = 0;
     apb_psel = 0;
@@ -1740,7 +1770,7 @@
   task automatic test_tables();
     longint start;
     logic [31:0] value;
-    logic [15:0] unlisted [14];
+    logic [15:0] unlisted [13];
     logic [3:0] strobes [5];
     logic [15:0] read_only [4];
     logic [31:0] bad_lines [6];
@@ -1784,8 +1814,8 @@
     reg_read(FRAME_LINES, value);
 
     note("unlisted addresses");
-    unlisted = '{16'h001C, 16'h0020, 16'h0040, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h3000, 16'h4000,
-                 16'h7FFC, 16'h8000, 16'hA000, 16'hF000, 16'hFFFC};
+    unlisted = '{16'h0020, 16'h0040, 16'h00FC, 16'h0100, 16'h0800, 16'h0FFC, 16'h3000, 16'h4000, 16'h7FFC,
+                 16'h8000, 16'hA000, 16'hF000, 16'hFFFC};
     foreach (unlisted[i]) begin
       apb_transfer(0, unlisted[i] | 16'(bench_random() % 4), '0, 4'h0);
       expect_error("read of an unlisted address");
@@ -2505,6 +2535,135 @@
     check_mismatch("after a sample reset");
   endtask
 
+  // Fail a masked frame whose masked lanes would have been 0 anyway, since it shows nothing
+  function automatic void check_mask_shown(input string what, input int masked_before);
+    note($sformatf("%s: %0d pixels changed by the mask", what, masked_pixels - masked_before));
+    if (masked_pixels == masked_before) begin
+      fail($sformatf("%s: the masked channels carry no nonzero value", what));
+    end
+  endfunction
+
+  // Frame on a given channel mask, written while idle
+  task automatic run_masked_frame(input logic [3:0] mask, input int lines, input int phase, input string what);
+    int masked_before;
+    set_frame(lines, 0);
+    reg_write(CHAN_MASK, 32'(mask));
+    if (apb_error) begin
+      fail($sformatf("CHAN_MASK write of %h while idle ended with PSLVERR", mask));
+    end
+    set_enable(1);
+    masked_before = masked_pixels;
+    schedule_trigger(trigger_for(cycle + 4, phase), TRIG_ACCEPT);
+    drain(0, what);
+    if (mask != 0) begin
+      check_mask_shown(what, masked_before);
+    end
+  endtask
+
+  // CHAN_MASK rules, each channel masked in turn, and the mask across an APB reset
+  task automatic test_channel_mask();
+    longint at;
+    longint t0;
+    logic [31:0] value;
+    logic [3:0] strobes [4];
+    logic [3:0] masks [5];
+    logic [63:0] word;
+    int masked_before;
+    start_run();
+    load_tables(0);
+
+    note("CHAN_MASK reset value and read-back, unused bits read 0");
+    reg_read(CHAN_MASK, value);
+    reg_write(CHAN_MASK, 32'hFFFF_FFFF);
+    reg_read(CHAN_MASK, value);
+    reg_write(CHAN_MASK, 32'h0000_0005);
+    reg_read(CHAN_MASK, value);
+    reg_write(CHAN_MASK, 32'hFFFF_FFF0);
+    reg_read(CHAN_MASK, value);
+
+    note("CHAN_MASK writes with strobes other than 1111");
+    reg_write(CHAN_MASK, 32'h3);
+    strobes = '{4'b0000, 4'b0001, 4'b0111, 4'b1110};
+    foreach (strobes[i]) begin
+      reg_write(CHAN_MASK, 32'hC, strobes[i]);
+      expect_error("CHAN_MASK write with partial strobes");
+    end
+    reg_read(CHAN_MASK, value);
+
+    // Lock the FFT width on unmasked lines first, since an all-masked line matches every width
+    note("unmasked frame, then each channel masked alone and all four together");
+    run_masked_frame(4'h0, 2, -3, "unmasked frame");
+    masks = '{4'h1, 4'h2, 4'h4, 4'h8, 4'hF};
+    foreach (masks[i]) begin
+      run_masked_frame(masks[i], 3, -int'(bench_random() % 64), $sformatf("frame with CHAN_MASK %h", masks[i]));
+    end
+    run_masked_frame(4'h0, 1, 0, "unmasked frame after the full mask");
+
+    note("CHAN_MASK writes refused while enabled and while busy");
+    run_masked_frame(4'h6, 2, -7, "frame with CHAN_MASK 6");
+    reg_write(CHAN_MASK, 32'h9);
+    expect_error("CHAN_MASK write while enabled");
+    reg_read(CHAN_MASK, value);
+    set_frame(4, 0);
+    set_enable(1);
+    masked_before = masked_pixels;
+    at = trigger_for(cycle + 20, -11);
+    schedule_trigger(at, TRIG_ACCEPT);
+    t0 = first_line_strobe(at, 0);
+    wait_cycle(t0 + LINE_PERIOD + 40);
+    set_enable(0);
+    reg_write(CHAN_MASK, 32'h9);
+    expect_error("CHAN_MASK write while busy");
+    reg_write(CHAN_MASK, 32'h0);
+    expect_error("CHAN_MASK write while busy");
+    reg_read(CHAN_MASK, value);
+    drain(0, "frame that kept CHAN_MASK 6 through the refused writes");
+    check_mask_shown("frame that kept CHAN_MASK 6", masked_before);
+    run_masked_frame(4'h9, 2, -30, "first frame after the change to CHAN_MASK 9");
+
+    note("a masked channel that disagrees on the pixel map still sets STATUS.MISMATCH");
+    set_enable(0);
+    wait_not_busy();
+    word = bin_shadow[3][4];
+    word[0] = 0;
+    bin_write_ok(3, 4, word);
+    run_masked_frame(4'h8, 2, 0, "frame with channel 3 masked and disagreeing");
+    check_mismatch("masked channel 3 disagrees");
+    set_enable(0);
+    wait_not_busy();
+    bin_write_ok(3, 4, bin_word(3, 4, 0));
+
+    note("APB reset with CHAN_MASK set while idle");
+    reg_write(CHAN_MASK, 32'hA);
+    reg_read(CHAN_MASK, value);
+    apb_reset_aligned();
+    apb_chained = 1;
+    reg_read(CHAN_MASK, value);
+    reg_read(FRAME_LINES, value);
+    reg_read(CTRL, value);
+
+    note("APB reset at line 1 of a frame with CHAN_MASK 5, then an unmasked frame");
+    set_frame(4, 0);
+    reg_write(CHAN_MASK, 32'h5);
+    set_enable(1);
+    masked_before = masked_pixels;
+    at = trigger_for(cycle + 20, -20);
+    schedule_trigger(at, TRIG_ACCEPT);
+    t0 = first_line_strobe(at, 0);
+    wait_cycle(t0 + LINE_PERIOD + 60);
+    apb_reset_aligned();
+    apb_chained = 1;
+    reg_read(CHAN_MASK, value);
+    drain(0, "frame that kept CHAN_MASK 5 across the APB reset");
+    check_mask_shown("frame that kept CHAN_MASK 5", masked_before);
+    set_frame(2, 0);
+    set_enable(1);
+    schedule_trigger(trigger_for(cycle + 4, -2), TRIG_ACCEPT);
+    drain(0, "first frame after the APB reset");
+    check_counters("channel mask");
+    check_mismatch("channel mask");
+  endtask
+
   // One window of frames: out_ready low so that the ring fills and later lines
   // drop, high for the last frames, then every line settled and the counters read
   task automatic wrap_window(input int frames, input int tail, input string what);
@@ -2794,6 +2953,7 @@
       "clear_walk": test_clear_walk();
       "unmap": test_unmap();
       "table_idle": test_table_idle();
+      "channel_mask": test_channel_mask();
       "four_state": test_four_state();
       "counter_wrap": test_counter_wrap();
       default: fail($sformatf("unknown test %s", test_name));
