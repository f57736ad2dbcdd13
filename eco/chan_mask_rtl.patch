diff -ruN a/rtl/top/idm_frame.sv b/rtl/top/idm_frame.sv
--- a/rtl/top/idm_frame.sv	2026-12-26 03:37:48.033405119 +0000
+++ b/rtl/top/idm_frame.sv	2026-12-26 03:37:48.217426046 +0000
@@ -12,6 +12,7 @@
   input  logic        enable_async,
   input  logic [5:0]  lines_async,
   input  logic [7:0]  delay_async,
+  input  logic [3:0]  mask_async,
 
   input  logic        strobe,
   input  logic        trigger,
@@ -23,6 +24,7 @@
   output logic [3:0]  ctl_run,
   output logic        line_window,
   output logic        frame_start,
+  output logic [3:0]  frame_mask,
 
   output logic        write_pixel,
   output logic        write_zero,
@@ -52,6 +54,7 @@
   logic        enable;
   logic [5:0]  lines_setting;
   logic [7:0]  delay_setting;
+  logic [3:0]  mask_setting;
 
   logic [2:0]  holdoff;
   logic        armed;
@@ -102,14 +105,15 @@
   logic [15:0] tag_store [32];
 
   // Synchronize the frame registers
+  // The mask takes the top bits, so that the other settings keep their flops.
   idm_sync #(
-    .WIDTH       (15),
-    .RESET_VALUE ({1'b0, 6'd1, 8'd0})
+    .WIDTH       (19),
+    .RESET_VALUE ({4'd0, 1'b0, 6'd1, 8'd0})
   ) u_settings_sync (
     .clk      (clk),
     .reset_n  (reset_n),
-    .async_in ({enable_async, lines_async, delay_async}),
-    .sync_out ({enable, lines_setting, delay_setting})
+    .async_in ({mask_async, enable_async, lines_async, delay_async}),
+    .sync_out ({mask_setting, enable, lines_setting, delay_setting})
   );
 
   // Hold off triggers after reset
@@ -169,6 +173,7 @@
     if (!reset_n) begin
       state        <= IDLE;
       lines_copy   <= 6'd1;
+      frame_mask   <= '0;
       delay_left   <= '0;
       frame_number <= '0;
       line_number  <= '0;
@@ -178,6 +183,7 @@
           if (accept) begin
             state        <= DELAY;
             lines_copy   <= lines_setting;
+            frame_mask   <= mask_setting;
             delay_left   <= delay_setting;
             frame_number <= frame_count[10:0];
             line_number  <= '0;
diff -ruN a/rtl/top/idm_regs.sv b/rtl/top/idm_regs.sv
--- a/rtl/top/idm_regs.sv	2026-12-26 03:37:48.033668142 +0000
+++ b/rtl/top/idm_regs.sv	2026-12-26 03:37:48.217043609 +0000
@@ -21,6 +21,7 @@
   output logic        enable,
   output logic [5:0]  frame_lines,
   output logic [7:0]  frame_delay,
+  output logic [3:0]  chan_mask,
 
   input  logic        busy_async,
   input  logic        reset_async,
@@ -61,6 +62,7 @@
   logic        is_status;
   logic        is_lines;
   logic        is_delay;
+  logic        is_mask;
   logic        is_counter;
   logic        is_coefficient;
   logic        is_bin;
@@ -102,11 +104,12 @@
   assign is_status      = register_space & (word == 6'd1);
   assign is_lines       = register_space & (word == 6'd2);
   assign is_delay       = register_space & (word == 6'd3);
+  assign is_mask        = register_space & (word == 6'd7);
   assign is_counter     = register_space & (word >= 6'd4) & (word <= 6'd6);
   assign is_coefficient = paddr[15:12] == 4'h1;
   assign is_bin         = paddr[15:12] == 4'h2;
   assign is_table       = is_coefficient | is_bin;
-  assign listed         = is_ctrl | is_status | is_lines | is_delay | is_counter | is_table;
+  assign listed         = is_ctrl | is_status | is_lines | is_delay | is_mask | is_counter | is_table;
 
   // Check the access
   assign lines_invalid = (pwdata[5:0] == 6'd0) | (pwdata[5:0] > 6'd32);
@@ -114,7 +117,7 @@
   assign error = ~listed
                | (pwrite & (is_status | is_counter))
                | (pwrite & (pstrb != 4'hf))
-               | ((is_table | (pwrite & (is_lines | is_delay))) & (enable | busy))
+               | ((is_table | (pwrite & (is_lines | is_delay | is_mask))) & (enable | busy))
                | (pwrite & is_lines & lines_invalid)
                | ((is_table | is_counter) & sample_reset);
 
@@ -126,7 +129,7 @@
       2'd0:    local_data = {31'd0, enable};
       2'd1:    local_data = {29'd0, mismatch, sample_reset, busy};
       2'd2:    local_data = {26'd0, frame_lines};
-      default: local_data = {24'd0, frame_delay};
+      default: local_data = word[2] ? {28'd0, chan_mask} : {24'd0, frame_delay};
     endcase
   end
 
@@ -168,6 +171,7 @@
     if (!frame_reset_n) begin
       frame_lines <= 6'd1;
       frame_delay <= 8'd0;
+      chan_mask   <= 4'd0;
       lower_half  <= '0;
     end else if (start && !error && pwrite) begin
       if (is_lines) begin
@@ -176,6 +180,9 @@
       if (is_delay) begin
         frame_delay <= pwdata[7:0];
       end
+      if (is_mask) begin
+        chan_mask <= pwdata[3:0];
+      end
       if (is_bin && !paddr[2]) begin
         lower_half <= pwdata;
       end
diff -ruN a/rtl/top/idm_steer.sv b/rtl/top/idm_steer.sv
--- a/rtl/top/idm_steer.sv	2026-12-26 03:37:48.033791364 +0000
+++ b/rtl/top/idm_steer.sv	2026-12-26 03:37:48.217608719 +0000
@@ -10,6 +10,7 @@
   input  logic [3:0]       running,
   input  logic             line_window,
   input  logic             frame_start,
+  input  logic [3:0]       mask,
   output logic             pixel_valid,
   output logic [5:0]       pixel_index,
   output logic [63:0]      pixel_value,
@@ -43,7 +44,11 @@
   assign pixel_valid = valid_hop[0];
   assign pixel_index = index_hop[0];
   assign pixel_last  = last_hop[0];
-  assign pixel_value = value_hop;
+
+  // Clear the masked channels after the hop
+  for (genvar c = 0; c < 4; c++) begin : g_mask
+    assign pixel_value[16 * c +: 16] = value_hop[c] & {16{~mask[c]}};
+  end
 
   // Compare the running partitions with u_chan0
   assign differ[0] = 1'b0;
diff -ruN a/rtl/top/nile_idm.sv b/rtl/top/nile_idm.sv
--- a/rtl/top/nile_idm.sv	2026-12-26 03:37:48.033875602 +0000
+++ b/rtl/top/nile_idm.sv	2026-12-26 03:37:48.217854220 +0000
@@ -93,6 +93,8 @@
   logic              enable;
   logic [5:0]        frame_lines;
   logic [7:0]        frame_delay;
+  logic [3:0]        chan_mask;
+  logic [3:0]        frame_mask;
   logic              request_raise;
   logic              request_drop;
   logic              request_write;
@@ -247,6 +249,7 @@
     .running     (ctl_run),
     .line_window (line_window),
     .frame_start (frame_start),
+    .mask        (frame_mask),
     .pixel_valid (pixel_valid),
     .pixel_index (pixel_index),
     .pixel_value (pixel_value),
@@ -260,6 +263,7 @@
     .enable_async    (enable),
     .lines_async     (frame_lines),
     .delay_async     (frame_delay),
+    .mask_async      (chan_mask),
     .strobe          (frame_period),
     .trigger         (trigger),
     .pixel_valid     (pixel_valid),
@@ -268,6 +272,7 @@
     .ctl_run         (ctl_run),
     .line_window     (line_window),
     .frame_start     (frame_start),
+    .frame_mask      (frame_mask),
     .write_pixel     (write_pixel),
     .write_zero      (write_zero),
     .write_word      (write_word),
@@ -334,6 +339,7 @@
     .enable          (enable),
     .frame_lines     (frame_lines),
     .frame_delay     (frame_delay),
+    .chan_mask       (chan_mask),
     .busy_async      (busy),
     .reset_async     (reset_status),
     .mismatch_async  (mismatch),
