// APB register file

module idm_regs (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        psel,
  // The access phase is implied by the registered pready, and paddr[1:0]
  // is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic        penable,
  input  logic [15:0] paddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        pwrite,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  output logic        enable,
  output logic [5:0]  frame_lines,
  output logic [7:0]  frame_delay,
  output logic [3:0]  chan_mask,

  input  logic        busy_async,
  input  logic        reset_async,
  input  logic        mismatch_async,

  output logic        request_raise,
  output logic        request_drop,
  output logic        request_write,
  output logic [1:0]  request_target,
  output logic [1:0]  request_channel,
  output logic [7:0]  request_address,
  output logic [63:0] request_data,
  input  logic        acknowledge,
  input  logic [63:0] response
);

  localparam logic [1:0] IDLE      = 2'd0;
  localparam logic [1:0] WAIT_FREE = 2'd1;
  localparam logic [1:0] WAIT_ACK  = 2'd2;

  logic [2:0]  settle;
  logic        frame_reset_n;
  logic        active;
  logic [1:0]  state;
  logic        start;

  logic        busy;
  logic        sample_reset;
  logic        mismatch;

  logic [31:0] lower_half;
  logic        read_upper;
  logic        read_remote;

  logic        register_space;
  logic [5:0]  word;
  logic        is_ctrl;
  logic        is_status;
  logic        is_lines;
  logic        is_delay;
  logic        is_mask;
  logic        is_counter;
  logic        is_coefficient;
  logic        is_bin;
  logic        is_table;
  logic        listed;
  logic        lines_invalid;
  logic        error;
  logic        remote;
  logic [31:0] local_data;

  // Clear the frame registers one cycle after the enable on an APB reset,
  // so that the sample domain sees the disable before any of their bits
  // move. Hold pready low two more cycles, until the status synchronizers
  // show the sample domain instead of their reset values.
  always_ff @(posedge clk) begin
    settle[0] <= reset_n;
    settle[1] <= settle[0];
    settle[2] <= settle[1];
  end

  assign frame_reset_n = settle[0];
  assign active        = reset_n & settle[2];

  // Synchronize the sample-domain status
  idm_sync #(
    .WIDTH       (3),
    .RESET_VALUE (3'b011)
  ) u_status_sync (
    .clk      (clk),
    .reset_n  (reset_n),
    .async_in ({mismatch_async, reset_async, busy_async}),
    .sync_out ({mismatch, sample_reset, busy})
  );

  // Decode the address
  assign register_space = paddr[15:8] == 8'h00;
  assign word           = paddr[7:2];
  assign is_ctrl        = register_space & (word == 6'd0);
  assign is_status      = register_space & (word == 6'd1);
  assign is_lines       = register_space & (word == 6'd2);
  assign is_delay       = register_space & (word == 6'd3);
  assign is_mask        = register_space & (word == 6'd7);
  assign is_counter     = register_space & (word >= 6'd4) & (word <= 6'd6);
  assign is_coefficient = paddr[15:12] == 4'h1;
  assign is_bin         = paddr[15:12] == 4'h2;
  assign is_table       = is_coefficient | is_bin;
  assign listed         = is_ctrl | is_status | is_lines | is_delay | is_mask | is_counter | is_table;

  // Check the access
  assign lines_invalid = (pwdata[5:0] == 6'd0) | (pwdata[5:0] > 6'd32);

  assign error = ~listed
               | (pwrite & (is_status | is_counter))
               | (pwrite & (pstrb != 4'hf))
               | ((is_table | (pwrite & (is_lines | is_delay | is_mask))) & (enable | busy))
               | (pwrite & is_lines & lines_invalid)
               | ((is_table | is_counter) & sample_reset);

  // The lower half of a bin word stays on this side
  assign remote = is_counter | (is_table & ~(is_bin & pwrite & ~paddr[2]));

  always_comb begin
    case (word[1:0])
      2'd0:    local_data = {31'd0, enable};
      2'd1:    local_data = {29'd0, mismatch, sample_reset, busy};
      2'd2:    local_data = {26'd0, frame_lines};
      default: local_data = word[2] ? {28'd0, chan_mask} : {24'd0, frame_delay};
    endcase
  end

  // Form the sample-domain request
  assign start         = active & (state == IDLE) & psel & ~pready;
  assign request_raise = ((start & ~error & remote) | (active & (state == WAIT_FREE) & ~sample_reset))
                       & ~acknowledge;
  assign request_drop  = active & (state == WAIT_ACK) & (acknowledge | sample_reset);

  assign request_write   = pwrite;
  assign request_channel = paddr[11:10];

  always_comb begin
    if (is_counter) begin
      request_target  = 2'd2;
      request_address = {6'd0, word[1:0]};
      request_data    = {32'd0, pwdata};
    end else if (is_bin) begin
      request_target  = 2'd1;
      request_address = {1'b0, paddr[9:3]};
      request_data    = {pwdata, lower_half};
    end else begin
      request_target  = 2'd0;
      request_address = paddr[9:2];
      request_data    = {32'd0, pwdata};
    end
  end

  // Write the registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      enable <= 1'b0;
    end else if (start && !error && pwrite && is_ctrl) begin
      enable <= pwdata[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!frame_reset_n) begin
      frame_lines <= 6'd1;
      frame_delay <= 8'd0;
      chan_mask   <= 4'd0;
      lower_half  <= '0;
    end else if (start && !error && pwrite) begin
      if (is_lines) begin
        frame_lines <= pwdata[5:0];
      end
      if (is_delay) begin
        frame_delay <= pwdata[7:0];
      end
      if (is_mask) begin
        chan_mask <= pwdata[3:0];
      end
      if (is_bin && !paddr[2]) begin
        lower_half <= pwdata;
      end
    end
  end

  // Note which half a remote read returns
  always_ff @(posedge clk) begin
    if (start) begin
      read_upper  <= is_bin & paddr[2];
      read_remote <= ~pwrite;
    end
  end

  // Complete the transfer
  always_ff @(posedge clk) begin
    if (!active) begin
      state   <= IDLE;
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else if (pready) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (psel) begin
            if (error) begin
              pready  <= 1'b1;
              pslverr <= 1'b1;
            end else if (remote) begin
              state <= acknowledge ? WAIT_FREE : WAIT_ACK;
            end else begin
              pready <= 1'b1;
              prdata <= pwrite ? 32'd0 : local_data;
            end
          end
        end
        WAIT_FREE: begin
          if (sample_reset) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end else if (!acknowledge) begin
            state <= WAIT_ACK;
          end
        end
        default: begin
          if (acknowledge) begin
            pready <= 1'b1;
            state  <= IDLE;
            if (read_remote) begin
              prdata <= read_upper ? response[63:32] : response[31:0];
            end
          end else if (sample_reset) begin
            pready  <= 1'b1;
            pslverr <= 1'b1;
            state   <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
