// Frame control and line ring

module idm_frame #(
  // Cycles after reset before triggers count. Reset leaves this logic four
  // cycles after rst_smp_n rises and a trigger arrives one cycle after its
  // port, so the first trigger taken is the one eight cycles after the rise.
  parameter int HOLDOFF = 5
) (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        enable_async,
  input  logic [5:0]  lines_async,
  input  logic [7:0]  delay_async,
  input  logic [3:0]  mask_async,

  input  logic        strobe,
  input  logic        trigger,

  input  logic        pixel_valid,
  input  logic [1:0]  pixel_quarter,
  input  logic        pixel_last,

  output logic [3:0]  ctl_run,
  output logic        line_window,
  output logic        frame_start,
  output logic [3:0]  frame_mask,

  output logic        write_pixel,
  output logic        write_zero,
  output logic [6:0]  write_word,

  output logic        line_available,
  output logic [4:0]  line_slot,
  output logic [15:0] line_tag,
  input  logic        line_issued,
  input  logic        line_accepted,

  output logic        busy,
  output logic        reset_status,
  output logic [15:0] frame_count,
  output logic [15:0] trigger_ignored,
  output logic [15:0] lines_dropped
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] DELAY = 2'd1;
  localparam logic [1:0] LINES = 2'd2;

  // Cycles after a strobe before ctl_run may rise, so that the partitions
  // have passed that strobe with ctl_run low
  localparam logic [8:0] RUN_GAP = 9'd4;

  logic        enable;
  logic [5:0]  lines_setting;
  logic [7:0]  delay_setting;
  logic [3:0]  mask_setting;

  logic [2:0]  holdoff;
  logic        armed;
  logic        accept;
  logic        ignore;

  logic [1:0]  state;
  logic [5:0]  lines_copy;
  logic [7:0]  delay_left;
  logic [10:0] frame_number;
  logic [4:0]  line_number;

  logic [8:0]  phase;
  logic        phase_known;
  logic [3:0]  since_trigger;
  logic        strobe_eligible;
  logic        next_eligible;
  logic        run_ready;
  logic        run_want;

  logic        line_open;
  logic        line_dropped;
  logic [4:0]  open_slot;
  logic        line_event;
  logic        line_start;
  logic        slot_free;
  logic [5:0]  alloc_next;
  logic [5:0]  clean_next;
  logic        walk_next;
  logic        allocate;
  logic        drop;
  logic        complete;
  logic        line_end;
  logic        last_line;
  logic        frame_end;
  logic [4:0]  write_slot;

  logic [5:0]  alloc_pointer;
  logic [5:0]  done_pointer;
  logic [5:0]  issue_pointer;
  logic [5:0]  read_pointer;
  logic [5:0]  clean_pointer;
  logic [1:0]  clear_step;
  logic        clearing;
  logic        walk_active;
  logic [6:0]  walk_word;

  logic [15:0] tag_store [32];

  // Synchronize the frame registers
  // The mask takes the top bits, so that the other settings keep their flops.
  idm_sync #(
    .WIDTH       (19),
    .RESET_VALUE ({4'd0, 1'b0, 6'd1, 8'd0})
  ) u_settings_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in ({mask_async, enable_async, lines_async, delay_async}),
    .sync_out ({mask_setting, enable, lines_setting, delay_setting})
  );

  // Hold off triggers after reset
  assign armed = holdoff == 3'(HOLDOFF);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      holdoff <= '0;
    end else if (!armed) begin
      holdoff <= holdoff + 3'd1;
    end
  end

  // Accept or count the trigger
  // From release 1.4 every trigger after the hold-off that is not accepted is
  // counted, so that the two counters add up to the triggers seen.
  assign accept      = armed & enable & trigger & (state == IDLE);
  assign ignore      = armed & trigger & ~(enable & (state == IDLE));
  assign frame_start = accept;

  // Track the period phase and the distance from the trigger
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase       <= '0;
      phase_known <= 1'b0;
    end else if (strobe) begin
      phase       <= 9'd1;
      phase_known <= 1'b1;
    end else if (phase != '1) begin
      phase <= phase + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      since_trigger <= '0;
    end else if (accept) begin
      since_trigger <= 4'd1;
    end else if (since_trigger != 4'd8) begin
      since_trigger <= since_trigger + 4'd1;
    end
  end

  // A strobe eight or more cycles after the trigger is eligible. With the
  // phase known, the next strobe is 256 - phase cycles away, which tells
  // ahead of time whether it will be eligible.
  assign strobe_eligible = since_trigger == 4'd8;
  assign next_eligible   = {1'b0, phase} <= 10'd248 + 10'(since_trigger);

  // Raise ctl_run early on an unknown phase, and drop it again if the
  // first strobe turns out to be too close to the trigger
  assign run_ready = phase_known ? (phase >= RUN_GAP) & next_eligible : 1'b1;

  assign run_want = ((state == DELAY) & (delay_left == '0) & run_ready)
                  | ((state == LINES) & ~frame_end);

  // Step the frame
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state        <= IDLE;
      lines_copy   <= 6'd1;
      frame_mask   <= '0;
      delay_left   <= '0;
      frame_number <= '0;
      line_number  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state        <= DELAY;
            lines_copy   <= lines_setting;
            frame_mask   <= mask_setting;
            delay_left   <= delay_setting;
            frame_number <= frame_count[10:0];
            line_number  <= '0;
          end
        end
        DELAY: begin
          if (strobe && strobe_eligible) begin
            if (delay_left == '0) begin
              state <= LINES;
            end else begin
              delay_left <= delay_left - 8'd1;
            end
          end
        end
        default: begin
          if (line_end) begin
            line_number <= line_number + 5'd1;
          end
          if (frame_end) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive one run flop per partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ctl_run <= '0;
    end else begin
      ctl_run <= {4{run_want}};
    end
  end

  assign line_window = state == LINES;

  // Give a line its slot at its first write or its last position
  assign line_event = line_window & (pixel_valid | pixel_last);
  assign line_start = line_event & ~line_open & ~line_dropped;
  assign allocate   = line_start & slot_free;
  assign drop       = line_start & ~slot_free;
  assign write_slot = line_open ? open_slot : alloc_pointer[4:0];

  assign write_pixel = line_window & pixel_valid & (line_open | allocate);
  assign complete    = line_window & pixel_last & (line_open | allocate);
  assign line_end    = line_window & pixel_last;
  assign last_line   = ({1'b0, line_number} + 6'd1 >= lines_copy) | (line_number == 5'd31);
  assign frame_end   = line_end & last_line;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      line_open    <= 1'b0;
      line_dropped <= 1'b0;
      open_slot    <= '0;
    end else if (line_end) begin
      line_open    <= 1'b0;
      line_dropped <= 1'b0;
    end else if (allocate) begin
      line_open    <= 1'b1;
      open_slot    <= alloc_pointer[4:0];
    end else if (drop) begin
      line_dropped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      tag_store[alloc_pointer[4:0]] <= {frame_number, line_number};
    end
  end

  // Walk zeros through every bank word after reset
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      walk_active <= 1'b1;
      walk_word   <= '0;
    end else if (walk_active) begin
      walk_word <= walk_word + 7'd1;
      if (walk_word == 7'd127) begin
        walk_active <= 1'b0;
      end
    end
  end

  // Clear read slots in cycles without a pixel write
  assign clearing   = ~walk_active & ~write_pixel & (clean_pointer != read_pointer);
  assign write_zero = walk_active | clearing;

  always_comb begin
    if (write_pixel) begin
      write_word = {write_slot, pixel_quarter};
    end else if (walk_active) begin
      write_word = walk_word;
    end else begin
      write_word = {clean_pointer[4:0], clear_step};
    end
  end

  // Advance the ring
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_pointer <= '0;
      done_pointer  <= '0;
      issue_pointer <= '0;
      read_pointer  <= '0;
      clean_pointer <= '0;
      clear_step    <= '0;
    end else begin
      if (allocate) begin
        alloc_pointer <= alloc_pointer + 6'd1;
      end
      if (complete) begin
        done_pointer <= done_pointer + 6'd1;
      end
      if (line_issued) begin
        issue_pointer <= issue_pointer + 6'd1;
      end
      if (line_accepted) begin
        read_pointer <= read_pointer + 6'd1;
      end
      if (clearing) begin
        clear_step <= clear_step + 2'd1;
        if (clear_step == 2'd3) begin
          clean_pointer <= clean_pointer + 6'd1;
        end
      end
    end
  end

  // Keep a flag for a free slot, from the pointers as they will be
  assign alloc_next = alloc_pointer + 6'(allocate);
  assign clean_next = clean_pointer + 6'(clearing & (clear_step == 2'd3));
  assign walk_next  = walk_active & (walk_word != 7'd127);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_free <= 1'b0;
    end else begin
      slot_free <= ~walk_next
                 & ~((alloc_next[5] != clean_next[5])
                 & (alloc_next[4:0] == clean_next[4:0]));
    end
  end

  assign line_available = issue_pointer != done_pointer;
  assign line_slot      = issue_pointer[4:0];
  assign line_tag       = tag_store[issue_pointer[4:0]];

  // Count frames, ignored triggers and dropped lines
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_count     <= '0;
      trigger_ignored <= '0;
      lines_dropped   <= '0;
    end else begin
      if (accept) begin
        frame_count <= frame_count + 16'd1;
      end
      if (ignore) begin
        trigger_ignored <= trigger_ignored + 16'd1;
      end
      if (drop) begin
        lines_dropped <= lines_dropped + 16'd1;
      end
    end
  end

  // Report busy and reset to the APB side
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy         <= 1'b1;
      reset_status <= 1'b1;
    end else begin
      busy         <= enable | (state != IDLE) | (|ctl_run);
      reset_status <= 1'b0;
    end
  end

endmodule
