// Table and counter access handshake

module idm_handshake (
  input  logic              apb_clk,
  input  logic              apb_reset_n,
  input  logic              request_raise,
  input  logic              request_drop,
  input  logic              request_write,
  input  logic [1:0]        request_target,
  input  logic [1:0]        request_channel,
  input  logic [7:0]        request_address,
  input  logic [63:0]       request_data,
  output logic              acknowledge,
  output logic [63:0]       response,

  input  logic              clk_smp,
  input  logic              smp_reset_n,
  output logic [3:0]        mem_req,
  output logic              mem_write,
  output logic              mem_sel,
  output logic [7:0]        mem_addr,
  output logic [63:0]       mem_wdata,
  input  logic [3:0]        mem_ack,
  input  logic [3:0][63:0]  mem_rdata,
  input  logic [15:0]       frame_count,
  input  logic [15:0]       trigger_ignored,
  input  logic [15:0]       lines_dropped
);

  localparam logic [1:0] TARGET_COUNTER = 2'd2;

  localparam logic [2:0] WAIT_LOW = 3'd0;
  localparam logic [2:0] IDLE     = 3'd1;
  localparam logic [2:0] START    = 3'd2;
  localparam logic [2:0] TABLE    = 3'd3;
  localparam logic [2:0] DONE     = 3'd4;

  logic        request;
  logic        held_write;
  logic [1:0]  held_target;
  logic [1:0]  held_channel;
  logic [7:0]  held_address;
  logic [63:0] held_data;

  logic        request_seen;
  logic [2:0]  state;
  logic        done;
  logic        counter_access;
  logic [1:0]  channel;
  logic [15:0] counter_value;
  logic [3:0]  ack_seen;

  // Raise the request with the access held behind it
  always_ff @(posedge apb_clk) begin
    if (!apb_reset_n) begin
      request <= 1'b0;
    end else if (request_raise) begin
      request <= 1'b1;
    end else if (request_drop) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (request_raise) begin
      held_write   <= request_write;
      held_target  <= request_target;
      held_channel <= request_channel;
      held_address <= request_address;
      held_data    <= request_data;
    end
  end

  // Cross the request and the acknowledge
  idm_sync u_done_sync (
    .clk      (apb_clk),
    .reset_n  (apb_reset_n),
    .async_in (done),
    .sync_out (acknowledge)
  );

  idm_sync u_request_sync (
    .clk      (clk_smp),
    .reset_n  (smp_reset_n),
    .async_in (request),
    .sync_out (request_seen)
  );

  // Select the counter
  always_comb begin
    case (mem_addr[1:0])
      2'd0:    counter_value = frame_count;
      2'd1:    counter_value = trigger_ignored;
      2'd2:    counter_value = lines_dropped;
      default: counter_value = '0;
    endcase
  end

  // Register the acknowledges across the top. The read data has held since
  // the acknowledge rose, so it is taken a cycle later without a register.
  always_ff @(posedge clk_smp) begin
    if (!smp_reset_n) begin
      ack_seen <= '0;
    end else begin
      ack_seen <= mem_ack;
    end
  end

  // Serve the request in the sample domain. WAIT_LOW moves to IDLE at the
  // first edge after a reset, because the request synchronizer resets with
  // this side. The APB side drops a request pending at the reset well inside
  // the minimum reset length, which keeps it from being served afterwards.
  always_ff @(posedge clk_smp) begin
    if (!smp_reset_n) begin
      state   <= WAIT_LOW;
      mem_req <= '0;
      done    <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!request_seen) begin
            state <= IDLE;
          end
        end
        IDLE: begin
          if (request_seen) begin
            state <= START;
          end
        end
        START: begin
          if (counter_access) begin
            done  <= 1'b1;
            state <= DONE;
          end else begin
            mem_req[channel] <= 1'b1;
            state            <= TABLE;
          end
        end
        TABLE: begin
          if (ack_seen[channel]) begin
            mem_req <= '0;
            done    <= 1'b1;
            state   <= DONE;
          end
        end
        default: begin
          if (!request_seen && (counter_access || !ack_seen[channel])) begin
            done  <= 1'b0;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Capture the held access once the request is seen
  always_ff @(posedge clk_smp) begin
    if (state == IDLE && request_seen) begin
      counter_access <= held_target == TARGET_COUNTER;
      channel        <= held_channel;
      mem_write      <= held_write;
      mem_sel        <= held_target[0];
      mem_addr       <= held_address;
      mem_wdata      <= held_data;
    end
  end

  // Hold the response until the next access
  always_ff @(posedge clk_smp) begin
    if (state == START && counter_access) begin
      response <= {48'd0, counter_value};
    end else if (state == TABLE && ack_seen[channel]) begin
      response <= mem_rdata[channel];
    end
  end

endmodule
