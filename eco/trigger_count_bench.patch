diff -ru a/model/nile_model.py b/model/nile_model.py
--- a/model/nile_model.py
+++ b/model/nile_model.py
@@ -179,6 +179,44 @@
     return ((frame & 0x7FF) << 5) | (line_number & 0x1F)
 
 
+# Trigger count
+
+HOLDOFF_CYCLES = 8
+COUNTER_WRAP = 1 << 16
+
+
+def trigger_enable(sample_edge, change_edge, old, new):
+    """ENABLE that decides a trigger sampled at sample_edge, after a write whose
+    edge E is change_edge, or None where either value may decide it."""
+    if sample_edge <= change_edge:
+        return old
+    if sample_edge == change_edge + 1:
+        return None
+    return new
+
+
+def count_triggers(triggers, enabled, frame_cycles):
+    """FRAME_COUNT and TRIG_IGNORED after trigger pulses in the given cycles.
+
+    Cycles count from the first that samples rst_smp_n high. enabled(cycle) is
+    ENABLE as the sample domain sees it, and an accepted trigger keeps its frame
+    in progress for frame_cycles cycles. Every trigger after the hold-off is
+    either accepted or refused and counted (release 1.4).
+    """
+    frames = 0
+    ignored = 0
+    busy_until = -1
+    for cycle in sorted(triggers):
+        if cycle < HOLDOFF_CYCLES:
+            continue
+        if enabled(cycle) and cycle > busy_until:
+            frames += 1
+            busy_until = cycle + frame_cycles
+        else:
+            ignored += 1
+    return frames % COUNTER_WRAP, ignored % COUNTER_WRAP
+
+
 # Stimulus
 
 def hann(n_points=FFT_POINTS, scale=(1 << 18) - 1):
@@ -222,6 +260,29 @@
     return ok
 
 
+def check_trigger_count():
+    """The hold-off, refusals while disabled and in a frame, edge E, and the sum past the wrap."""
+    always = lambda cycle: True
+    never = lambda cycle: False
+    ok = count_triggers([0, 2, 4, 6], never, 600) == (0, 0)
+    ok &= count_triggers([1, 3, 5, 7], always, 600) == (0, 0)
+    ok &= count_triggers([8], always, 600) == (1, 0)
+    ok &= count_triggers([8], never, 600) == (0, 1)
+    ok &= count_triggers([20, 22, 620, 622], always, 600) == (2, 2)
+    ok &= count_triggers([20, 300, 900], lambda cycle: cycle < 100, 600) == (1, 2)
+    ok &= [trigger_enable(e, 50, 0, 1) for e in (49, 50, 51, 52)] == [0, 0, None, 1]
+    ok &= count_triggers(range(8, 8 + 2 * (COUNTER_WRAP + 5), 2), never, 600) == (0, 5)
+
+    # The sum against the pulses after the hold-off, on random pulses one low cycle apart at least
+    rng = np.random.default_rng(14)
+    for _ in range(20):
+        triggers = np.cumsum(rng.integers(2, 700, 400))
+        windows = rng.integers(0, 2, triggers[-1] // 1000 + 1)
+        frames, ignored = count_triggers(triggers, lambda cycle: windows[cycle // 1000] == 1, 540)
+        ok &= frames + ignored == sum(1 for cycle in triggers if cycle >= HOLDOFF_CYCLES)
+    return ok
+
+
 def check_order(rng, width=20):
     """Compare the fixed-point output with numpy.fft in bitrev8 and natural order."""
     samples = [int(v) for v in rng.integers(-2048, 2048, FFT_POINTS)]
@@ -354,6 +415,10 @@
         print("FAIL: frame rule")
         return 1
 
+    if not check_trigger_count():
+        print("FAIL: trigger count")
+        return 1
+
     err_bitrev, err_natural = check_order(rng)
     print(f"output order: max error {err_bitrev:.2f} LSB against bitrev8, {err_natural:.0f} against natural order")
     if not (err_bitrev < 8.0 and err_natural > 100.0):
diff -ru a/tb/nile_tb.sv b/tb/nile_tb.sv
--- a/tb/nile_tb.sv
+++ b/tb/nile_tb.sv
@@ -22,6 +22,7 @@
   localparam int GOLDEN_PERIODS = 3;
   localparam longint WATCHDOG_CYCLES = 800000;
   localparam int COUNTER_WRAP = 65536;
+  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   // Drive offsets after the rising edges
   localparam realtime SMP_DRIVE = 0.1;
@@ -66,10 +67,9 @@
   // Trigger classes
   localparam int TRIG_ACCEPT = 0;
   localparam int TRIG_COUNTED = 1;
-  localparam int TRIG_UNCOUNTED = 2;
-  localparam int TRIG_EITHER = 3;
-  localparam int TRIG_AMBIGUOUS = 4;
-  localparam int TRIG_ANY = 5;
+  localparam int TRIG_HOLDOFF = 2;
+  localparam int TRIG_AMBIGUOUS = 3;
+  localparam int TRIG_ANY = 4;
 
   // Ready modes
   localparam int READY_LOW = 0;
@@ -177,15 +177,22 @@
   logic [31:0] held_shadow = '0;
   bit enable_shadow = 0;
   bit enable_before = 0;
-  longint enable_change_cycle = 0;
   longint enable_settled_cycle = 0;
   int frame_lines_shadow = 1;
   int frame_delay_shadow = 0;
   logic [3:0] chan_mask_shadow = '0;
   longint apb_release_cycle = 0;
-  bit ctrl_in_flight = 0;
-  bit ctrl_in_flight_value;
-  longint ctrl_in_flight_cycle;
+
+  // ENABLE as the trigger logic sees it: the old value for a trigger before
+  // cycle enable_seen_from, the new one from enable_seen_to, either between
+  bit enable_seen_old = 0;
+  bit enable_seen_new = 0;
+  longint enable_seen_from = 0;
+  longint enable_seen_to = 0;
+  bit enable_write_exact;
+  realtime enable_write_time;
+  event enable_write_event;
+  longint enable_edge_cycle = -1;
 
   // A table word that an interrupted write may or may not have changed
   bit uncertain_valid = 0;
@@ -201,8 +208,8 @@
   longint reset_fall_cycle = -1000;
   longint reset_release_cycle = 0;
   int frames_accepted = 0;
-  int ignored_min = 0;
-  int ignored_max = 0;
+  int ignored_expected = 0;
+  int triggers_seen = 0;
   int dropped_base = 0;
   int last_drain_dropped = 0;
   bit mismatch_expected = 0;
@@ -577,60 +584,92 @@
       end
       busy_until_min = -1;
       busy_until_max = -1;
-      note($sformatf("frame %0d did not start", frame_number[f]));
+      ignored_expected++;
+      note($sformatf("frame %0d did not start, its trigger is counted in TRIG_IGNORED", frame_number[f]));
+    end
+  endfunction
+
+  function automatic bit in_holdoff(input longint at);
+    return smp_in_reset || at < reset_release_cycle + 8;
+  endfunction
+
+  // ENABLE for a trigger, with 2 where either value may decide it
+  function automatic int enable_seen_at(input longint at);
+    if (at < enable_seen_from) begin
+      return enable_seen_old;
     end
+    if (at >= enable_seen_to) begin
+      return enable_seen_new;
+    end
+    return 2;
   endfunction
 
+  // Open a change of ENABLE whose edge in the sample domain is not known yet
+  // A change that has not settled keeps its window open.
+  function automatic void enable_seen_change(input bit value);
+    if (cycle >= enable_seen_to) begin
+      enable_seen_old = enable_seen_new;
+      enable_seen_from = NEVER;
+    end
+    enable_seen_new = value;
+    enable_seen_to = NEVER;
+  endfunction
+
+  // Find edge E of an ENABLE write, the first clk_smp edge after the APB edge
+  // that takes the write, as the bench cycle whose trigger E samples
+  always begin
+    @(enable_write_event);
+    do begin
+      @(posedge clk_smp);
+    end while ($realtime <= enable_write_time);
+    enable_edge_cycle = cycle;
+    if (enable_seen_from > cycle + 1) begin
+      enable_seen_from = cycle + 1;
+    end
+    if (enable_write_exact && enable_seen_to == NEVER) begin
+      enable_seen_to = cycle + 2;
+    end
+  end
+
   // Trigger classification, made one cycle after the trigger so that an
   // APB write that completed before that edge is already in the shadow
+  // Every trigger after the hold-off is accepted or counted in TRIG_IGNORED.
   function automatic int classify_trigger(input longint at);
-    bit enable_now;
-    bit enable_known;
-    if (smp_in_reset || at < reset_release_cycle + 8) begin
-      return TRIG_UNCOUNTED;
-    end
-    if (at < enable_change_cycle) begin
-      enable_now = enable_before;
-      enable_known = 1;
-    end else if (at >= enable_settled_cycle) begin
-      enable_now = enable_shadow;
-      enable_known = 1;
-    end else begin
-      enable_now = enable_shadow;
-      enable_known = (enable_before == enable_shadow);
-    end
-    // A CTRL write may act from its setup edge on
-    if (ctrl_in_flight && ctrl_in_flight_value != enable_shadow && at >= ctrl_in_flight_cycle) begin
-      enable_known = 0;
+    int enable_now;
+    if (in_holdoff(at)) begin
+      return TRIG_HOLDOFF;
     end
     if (maybe_frame >= 0) begin
       return TRIG_AMBIGUOUS;
     end
-    if (enable_known && !enable_now) begin
-      return TRIG_UNCOUNTED;
-    end
     if (at <= busy_until_min) begin
-      return enable_known ? TRIG_COUNTED : TRIG_EITHER;
+      return TRIG_COUNTED;
     end
-    if (at < busy_until_max || !enable_known) begin
+    enable_now = enable_seen_at(at);
+    if (enable_now == 0) begin
+      return TRIG_COUNTED;
+    end
+    if (enable_now == 2 || at < busy_until_max) begin
       return TRIG_AMBIGUOUS;
     end
-    return enable_now ? TRIG_ACCEPT : TRIG_UNCOUNTED;
+    return TRIG_ACCEPT;
   endfunction
 
   function automatic string class_name(input int kind);
     case (kind)
       TRIG_ACCEPT: return "accepted";
-      TRIG_COUNTED: return "ignored and counted";
-      TRIG_UNCOUNTED: return "ignored, not counted";
-      TRIG_EITHER: return "ignored, counted or not";
-      TRIG_AMBIGUOUS: return "may start a frame";
+      TRIG_COUNTED: return "refused and counted";
+      TRIG_HOLDOFF: return "in the hold-off, not counted";
+      TRIG_AMBIGUOUS: return "accepted or counted";
       default: return "any";
     endcase
   endfunction
 
   function automatic void take_trigger(input longint at);
     int kind;
+    if (!in_holdoff(at)) begin
+      triggers_seen++;
+    end
     kind = classify_trigger(at);
     if (trig_expect[at] != TRIG_ANY && trig_expect[at] != kind) begin
       fail($sformatf("bench schedule: trigger at %0d is %s, the test wanted %s", at, class_name(kind),
@@ -639,16 +678,11 @@
     case (kind)
       TRIG_ACCEPT: add_frame(at, 0);
       TRIG_COUNTED: begin
-        ignored_min++;
-        ignored_max++;
+        ignored_expected++;
         if (frame_notes) begin
           note($sformatf("trigger at %0d: %s", at, class_name(kind)));
         end
       end
-      TRIG_EITHER: begin
-        ignored_max++;
-        note($sformatf("trigger at %0d: %s", at, class_name(kind)));
-      end
       TRIG_AMBIGUOUS: begin
         if (maybe_frame >= 0 || at < busy_until_max) begin
           fail("bench schedule: trigger while a frame start is still unresolved");
@@ -664,6 +698,9 @@
     if (at <= cycle) begin
       fail($sformatf("bench schedule: trigger at %0d is not in the future", at));
     end
+    if (trig_expect.exists(at - 1) || trig_expect.exists(at + 1)) begin
+      fail($sformatf("bench schedule: trigger at %0d next to another, trig_event is a one-cycle pulse", at));
+    end
     trig_expect[at] = expect_kind;
   endfunction
 
@@ -1077,7 +1114,6 @@
     kind = decode(address);
     channel = int'(address[11:10]);
     index = (kind == ACCESS_COEF) ? int'(address[9:2]) : int'(address[9:3]);
-    ctrl_in_flight = 0;
 
     // Interrupted table writes may or may not have landed
     if (aborted || (apb_error && expected == RESPONSE_EITHER)) begin
@@ -1112,8 +1148,10 @@
           if (data[0] != enable_shadow) begin
             enable_before = enable_shadow;
             enable_shadow = data[0];
-            enable_change_cycle = apb_setup_cycle;
             enable_settled_cycle = cycle + ENABLE_SETTLE;
+            if (!enable_write_exact) begin
+              enable_seen_to = cycle + 3;
+            end
           end
         end
         ACCESS_LINES: frame_lines_shadow = int'(data[5:0]);
@@ -1203,10 +1241,15 @@
     apb_pprot = 3'(bench_random());
     @(posedge apb_pclk);
     apb_setup_cycle = cycle;
-    if (write && decode(address) == ACCESS_CTRL) begin
-      ctrl_in_flight = 1;
-      ctrl_in_flight_value = data[0];
-      ctrl_in_flight_cycle = cycle;
+
+    // Take a CTRL write at the edge that starts its access phase, the first at
+    // which the register can take it. A write in the wait states after an APB
+    // reset may land at any edge up to the one that completes it.
+    if (write && decode(address) == ACCESS_CTRL && strobe == 4'hF && data[0] != enable_shadow) begin
+      enable_seen_change(data[0]);
+      enable_write_exact = apb_setup_cycle > apb_release_cycle + 4 * pclk_cycles;
+      enable_write_time = $realtime;
+      ->enable_write_event;
     end
     ->apb_setup_event;
     #(APB_DRIVE);
@@ -1557,22 +1600,24 @@
   task automatic check_counters(input string what);
     logic [31:0] frames;
     logic [31:0] ignored;
-    int offset;
+    int sum;
     reg_read(FRAME_COUNT, frames);
     if (frames !== 32'(frames_accepted % COUNTER_WRAP)) begin
       fail($sformatf("%s: FRAME_COUNT %0d, expected %0d", what, frames, frames_accepted % COUNTER_WRAP));
     end
-
-    // Take the ignored count modulo the wrap, from the last value read
     reg_read(TRIG_IGNORED, ignored);
-    offset = (int'(ignored[15:0]) - ignored_min % COUNTER_WRAP + COUNTER_WRAP) % COUNTER_WRAP;
-    if (ignored[31:16] !== '0 || offset > ignored_max - ignored_min) begin
-      fail($sformatf("%s: TRIG_IGNORED %0d, expected %0d to %0d", what, ignored, ignored_min % COUNTER_WRAP,
-                     ignored_max % COUNTER_WRAP));
-    end
-    ignored_min = int'(ignored[15:0]);
-    ignored_max = ignored_min;
-    note($sformatf("%s: FRAME_COUNT %0d, TRIG_IGNORED %0d", what, frames, ignored));
+    if (ignored !== 32'(ignored_expected % COUNTER_WRAP)) begin
+      fail($sformatf("%s: TRIG_IGNORED %0d, expected %0d", what, ignored, ignored_expected % COUNTER_WRAP));
+    end
+
+    // Hold the sum against the pulses, counted apart from their classes
+    sum = (int'(frames[15:0]) + int'(ignored[15:0])) % COUNTER_WRAP;
+    if (sum != triggers_seen % COUNTER_WRAP) begin
+      fail($sformatf("%s: FRAME_COUNT plus TRIG_IGNORED is %0d after %0d triggers past the hold-off", what, sum,
+                     triggers_seen));
+    end
+    note($sformatf("%s: FRAME_COUNT %0d, TRIG_IGNORED %0d, %0d triggers after the hold-off", what, frames, ignored,
+                   triggers_seen));
   endtask
 
   task automatic check_mismatch(input string what);
@@ -1597,8 +1642,8 @@
     compute_queue.delete();
     maybe_frame = -1;
     frames_accepted = 0;
-    ignored_min = 0;
-    ignored_max = 0;
+    ignored_expected = 0;
+    triggers_seen = 0;
     dropped_base = 0;
     mismatch_expected = 0;
     busy_until_min = -1;
@@ -1623,10 +1668,14 @@
   endtask
 
   function automatic void apb_reset_started();
+    if (enable_shadow || enable_seen_new) begin
+      enable_seen_change(0);
+      enable_seen_from = (enable_seen_from < cycle) ? enable_seen_from : cycle;
+      enable_seen_to = cycle + 12 * pclk_cycles + ENABLE_SETTLE;
+    end
     if (enable_shadow) begin
       enable_before = 1;
       enable_shadow = 0;
-      enable_change_cycle = cycle;
       enable_settled_cycle = cycle + 12 * pclk_cycles + ENABLE_SETTLE;
     end
     frame_lines_shadow = 1;
@@ -2050,9 +2099,9 @@
     wait_cycle(t0 + 3 * LINE_PERIOD + 100);
     check_counters("before the reset");
     smp_reset_aligned();
-    note("triggers 7 and 8 cycles after the reset ends");
-    schedule_trigger(reset_release_cycle + 3, TRIG_UNCOUNTED);
-    schedule_trigger(reset_release_cycle + 7, TRIG_UNCOUNTED);
+    note("triggers 3 and 6 cycles after the reset ends, in the hold-off, then 8 cycles after");
+    schedule_trigger(reset_release_cycle + 3, TRIG_HOLDOFF);
+    schedule_trigger(reset_release_cycle + 6, TRIG_HOLDOFF);
     schedule_trigger(reset_release_cycle + 8, TRIG_ACCEPT);
     drain(0, "32-line frame after the reset");
     check_counters("after a mid-frame sample reset");
@@ -2141,7 +2190,7 @@
     reg_read(FRAME_LINES, value);
     reg_read(CTRL, value);
     reg_read(FRAME_DELAY, value);
-    schedule_trigger(t0 + 10 * LINE_PERIOD, TRIG_UNCOUNTED);
+    schedule_trigger(t0 + 10 * LINE_PERIOD, TRIG_COUNTED);
     note("coefficient and FRAME_LINES writes refused until the frame is done");
     wait_cycles(20 * pclk_cycles);
     start = cycle;
@@ -2152,7 +2201,7 @@
     end while (retry(start, "writes after an APB reset"));
     coef_read(1, 17, value);
     drain(0, "frame finished with the FRAME_LINES of its trigger");
-    schedule_trigger(cycle + 20, TRIG_UNCOUNTED);
+    schedule_trigger(cycle + 20, TRIG_COUNTED);
     wait_cycles(1000);
     check_counters("after an APB reset in mid-frame");
 
@@ -2428,6 +2477,214 @@
     end
   endtask
 
+  // Sample reset counted in clk_smp edges, so that its release is known ahead
+  // and triggers can be set on the first cycles after it. They go on every
+  // other cycle from first to last, those before cycle 8 in the hold-off.
+  task automatic smp_reset_with_triggers(input int first, input int last, input int kind);
+    longint release_cycle;
+    @(posedge clk_smp);
+    #(SMP_RESET_DRIVE);
+    note($sformatf("rst_smp_n low for %0d cycles, triggers on cycles %0d to %0d after it", RESET_SMP_CYCLES, first,
+                   last));
+    rst_smp_n = 0;
+    smp_reset_started();
+    release_cycle = cycle + RESET_SMP_CYCLES;
+    for (int k = first; k <= last; k += 2) begin
+      schedule_trigger(release_cycle + k, k < 8 ? TRIG_HOLDOFF : kind);
+    end
+    repeat (RESET_SMP_CYCLES) @(posedge clk_smp);
+    #(SMP_RESET_DRIVE);
+    rst_smp_n = 1;
+    reset_release_cycle = cycle;
+    smp_in_reset = 0;
+    if (reset_release_cycle != release_cycle) begin
+      fail($sformatf("bench: sample reset released at %0d, planned at %0d", reset_release_cycle, release_cycle));
+    end
+  endtask
+
+  // Triggers of one class from first up to last, two to gap cycles apart
+  function automatic void trigger_train(input longint first, input longint last, input int gap, input int kind);
+    longint at;
+    at = first;
+    while (at <= last) begin
+      schedule_trigger(at, kind);
+      at += 2 + bench_random() % (gap - 1);
+    end
+  endfunction
+
+  // Refused triggers one low cycle apart, in batches that the schedule holds
+  task automatic send_refused_triggers(input int count);
+    int batch;
+    int sent;
+    sent = 0;
+    while (sent < count) begin
+      batch = (count - sent < 4096) ? count - sent : 4096;
+      for (int i = 0; i < batch; i++) begin
+        schedule_trigger(cycle + 2 + 2 * i, TRIG_COUNTED);
+      end
+      wait_frame_end();
+      sent += batch;
+      if (sent % 16384 == 0 || sent == count) begin
+        note($sformatf("%0d of %0d refused triggers sent", sent, count));
+      end
+    end
+  endtask
+
+  // Trigger phases, then every rule of the trigger count
+  task automatic test_trigger_count();
+    longint at;
+    longint t0;
+    longint reset_at;
+    logic [31:0] value;
+    int offset;
+    int frames_before;
+    realtime edge_time;
+    realtime smp_edge_period;
+    test_trigger_phase();
+
+    note("triggers while disabled, before any frame since a sample reset");
+    set_enable(0);
+    wait_not_busy();
+    smp_reset_aligned();
+    wait_smp_running();
+    at = cycle + 2;
+    for (int i = 0; i < 40; i++) begin
+      schedule_trigger(at, TRIG_COUNTED);
+      at += (i < 10) ? 2 : 2 + bench_random() % 40;
+    end
+    wait_frame_end();
+    reg_read(STATUS, value);
+    check_counters("triggers while disabled");
+
+    note("hold-off: triggers on cycles 0 to 9 after a sample reset, even and odd cycles on separate resets");
+    set_frame(1, 0);
+    for (int enabled = 0; enabled < 2; enabled++) begin
+      for (int first = 0; first < 2; first++) begin
+        set_enable(0);
+        wait_not_busy();
+        set_enable(enabled[0]);
+        smp_reset_with_triggers(first, 8 + first, enabled ? TRIG_ACCEPT : TRIG_COUNTED);
+        wait_smp_running();
+        drain(0, $sformatf("hold-off %s", enabled ? "enabled" : "disabled"));
+        check_counters($sformatf("hold-off %s, triggers from cycle %0d", enabled ? "enabled" : "disabled", first));
+      end
+    end
+
+    note("ENABLE cleared at line 1 of a 4-line frame, triggers until after the frame has ended");
+    set_frame(4, 0);
+    set_enable(1);
+    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
+    schedule_trigger(at, TRIG_ACCEPT);
+    schedule_trigger(at + 2, TRIG_COUNTED);
+    t0 = first_line_strobe(at, 0);
+    wait_cycle(t0 + LINE_PERIOD + 20);
+    trigger_train(cycle + 2, busy_until_min - 20, 50, TRIG_COUNTED);
+    trigger_train(busy_until_min - 16, busy_until_max + 16, 2, TRIG_COUNTED);
+    trigger_train(busy_until_max + 20, busy_until_max + 300, 50, TRIG_COUNTED);
+    reg_write(CTRL, 32'h0);
+    drain(0, "frame finished after the clear");
+    check_counters("triggers after the clear");
+
+    note("ENABLE cleared at line 1 and set again at line 2, then one trigger after the frame");
+    set_enable(1);
+    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
+    schedule_trigger(at, TRIG_ACCEPT);
+    t0 = first_line_strobe(at, 0);
+    wait_cycle(t0 + LINE_PERIOD + 20);
+    trigger_train(cycle + 2, busy_until_min, 30, TRIG_COUNTED);
+    reg_write(CTRL, 32'h0);
+    wait_cycle(t0 + 2 * LINE_PERIOD + 20);
+    reg_write(CTRL, 32'h1);
+    wait_frame_end();
+    schedule_trigger(cycle + 10, TRIG_ACCEPT);
+    drain(0, "frame cleared and set again, then the next frame");
+    check_counters("ENABLE cleared and set in a frame");
+
+    // Aim each trigger from the phase of the apb_pclk edge that the write starts
+    // from, then judge it by edge E as found
+    note("one trigger for each ENABLE write, on edges E - 2 to E + 3, set and cleared");
+    set_frame(1, 0);
+    @(posedge clk_smp);
+    edge_time = $realtime;
+    @(posedge clk_smp);
+    smp_edge_period = $realtime - edge_time;
+    for (int setting = 1; setting >= 0; setting--) begin
+      for (int k = -2; k <= 3; k++) begin
+        set_enable(0);
+        wait_not_busy();
+        set_enable(~setting[0]);
+        frames_before = frames_accepted;
+        fork
+          reg_write(CTRL, 32'(setting));
+          begin
+            @(posedge apb_pclk);
+            edge_time = $realtime;
+            @(posedge clk_smp);
+            at = cycle + longint'($floor((apb_period_ns - ($realtime - edge_time)) / smp_edge_period)) + 1 + k;
+            schedule_trigger(at, TRIG_ANY);
+          end
+        join
+        wait_frame_end();
+        if (maybe_frame >= 0) begin
+          reg_read(FRAME_COUNT, value);
+          resolve_maybe(int'(value[15:0]) > frames_accepted % COUNTER_WRAP);
+        end
+        offset = int'(at - enable_edge_cycle);
+        note($sformatf("ENABLE %s, trigger sampled at E %s %0d: %s", setting ? "set" : "cleared",
+                       offset < 0 ? "-" : "+", offset < 0 ? -offset : offset,
+                       frames_accepted > frames_before ? "accepted" : "refused and counted"));
+        if (offset != k) begin
+          fail($sformatf("bench: trigger aimed at E + %0d came at E + %0d", k, offset));
+        end
+        drain(0, "frame of the ENABLE sweep");
+      end
+      check_counters($sformatf("ENABLE %s around edge E", setting ? "set" : "cleared"));
+    end
+
+    note("APB reset at line 1 of a 4-line frame, triggers before, across and after it");
+    set_frame(4, 0);
+    set_enable(1);
+    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
+    schedule_trigger(at, TRIG_ACCEPT);
+    t0 = first_line_strobe(at, 0);
+    trigger_train(at + 2, busy_until_max + 200, 40, TRIG_COUNTED);
+    wait_cycle(t0 + LINE_PERIOD + 40);
+    apb_reset_aligned();
+    apb_chained = 1;
+    reg_read(CTRL, value);
+    drain(0, "frame across the APB reset");
+    check_counters("APB reset in mid-traffic");
+
+    note("sample reset at line 1 of a 4-line frame, triggers before, across and after it");
+    set_frame(4, 0);
+    set_enable(1);
+    at = trigger_for(cycle + 20, -int'(bench_random() % 200));
+    schedule_trigger(at, TRIG_ACCEPT);
+    t0 = first_line_strobe(at, 0);
+    reset_at = t0 + LINE_PERIOD + 40;
+    trigger_train(at + 2, reset_at + RESET_SMP_CYCLES + 300, 24, TRIG_ANY);
+    wait_cycle(reset_at);
+    smp_reset_aligned();
+    drain(0, "frame of the first trigger after the hold-off");
+    check_counters("sample reset in mid-traffic");
+
+    note($sformatf("TRIG_IGNORED past its wrap: %0d triggers while disabled, one low cycle apart", COUNTER_WRAP + 4));
+    set_enable(0);
+    wait_not_busy();
+    smp_reset_aligned();
+    wait_smp_running();
+    frame_notes = 0;
+    send_refused_triggers(COUNTER_WRAP - 2);
+    check_counters("two below the wrap");
+    send_refused_triggers(6);
+    check_counters("past the wrap");
+    frame_notes = 1;
+    set_enable(1);
+    schedule_trigger(trigger_for(cycle + 4, -5), TRIG_ACCEPT);
+    drain(0, "frame after the wrap");
+    check_counters("frame after the wrap");
+  endtask
+
   // Unmapped pixels read zero in a frame right after a reset in readout
   task automatic test_clear_walk();
     longint at;
@@ -2950,6 +3207,7 @@
       "resets_both": test_resets_both();
       "reset_sweep": test_reset_sweep();
       "trigger_phase": test_trigger_phase();
+      "trigger_count": test_trigger_count();
       "clear_walk": test_clear_walk();
       "unmap": test_unmap();
       "table_idle": test_table_idle();
