// Table port and SRAM sharing

module chan_table (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        running,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic        mem_sel,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata,
  input  logic        coef_request,
  input  logic [7:0]  coef_request_address,
  input  logic        bin_request,
  input  logic [6:0]  bin_request_address,
  output logic        coef_select,
  output logic        coef_write,
  output logic [7:0]  coef_address,
  output logic [31:0] coef_write_data,
  input  logic [31:0] coef_read_data,
  output logic        bin_select,
  output logic        bin_write,
  output logic [6:0]  bin_address,
  output logic [63:0] bin_write_data,
  input  logic [63:0] bin_read_data
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ACCESS = 2'd1;
  localparam logic [1:0] RESPOND = 2'd2;
  localparam logic [1:0] RELEASE = 2'd3;

  logic [1:0]  state_q;
  logic        request_q;
  logic        armed_q;
  logic        write_q;
  logic        bin_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        ack_q;
  logic [63:0] read_data_q;
  logic        access;

  // Register the request
  // A request counts only once it has been seen low, at the last edge of the
  // reset or later, so that one held across a reset is never served.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      request_q <= 1'b0;
      armed_q <= ~mem_req;
    end else begin
      request_q <= mem_req;
      armed_q <= armed_q | ~mem_req;
    end
  end

  // Hold the access fields, which are stable while the request is high
  always_ff @(posedge clk) begin
    write_q <= mem_write;
    bin_q <= mem_sel;
    address_q <= mem_addr;
    write_data_q <= mem_wdata;
  end

  // Step through one access per request
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state_q <= IDLE;
      ack_q <= 1'b0;
      read_data_q <= 64'd0;
    end else begin
      case (state_q)
        IDLE: begin
          if (request_q && armed_q) begin
            state_q <= ACCESS;
          end
        end
        ACCESS: begin
          state_q <= RESPOND;
        end
        RESPOND: begin
          state_q <= RELEASE;
          ack_q <= 1'b1;
          if (!write_q) begin
            read_data_q <= bin_q ? bin_read_data : {32'd0, coef_read_data};
          end
        end
        RELEASE: begin
          if (!request_q) begin
            state_q <= IDLE;
            ack_q <= 1'b0;
          end
        end
      endcase
    end
  end

  assign mem_ack = ack_q;
  assign mem_rdata = read_data_q;

  // Check the release of the acknowledge
  // The top raises its next request only after the acknowledge has fallen, so
  // a slow release would stall every table load.
  property ack_release;
    @(posedge clk) disable iff (!reset_n)
      (!mem_req && $past(!mem_req, 1) && $past(!mem_req, 2) && $past(!mem_req, 3)
        && $past(!mem_req, 4) && $past(!mem_req, 5) && $past(!mem_req, 6)
        && $past(!mem_req, 7) && $past(!mem_req, 8)) |-> !mem_ack;
  endproperty

  assert property (ack_release);

  // Share each SRAM, the datapath while running and the table port while stopped
  // Selects and write enables stay low in reset, so that a reset in the middle
  // of an access never writes a table.
  assign access = (state_q == ACCESS);

  assign coef_select = reset_n & (running ? coef_request : access & ~bin_q);
  assign coef_write = reset_n & ~running & access & ~bin_q & write_q;
  assign coef_address = running ? coef_request_address : address_q;
  assign coef_write_data = write_data_q[31:0];

  assign bin_select = reset_n & (running ? bin_request : access & bin_q);
  assign bin_write = reset_n & ~running & access & bin_q & write_q;
  assign bin_address = running ? bin_request_address : address_q[6:0];
  assign bin_write_data = write_data_q;

endmodule
