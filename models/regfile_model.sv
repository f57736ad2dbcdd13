// Two-port register file model

module regfile_model #(
  parameter int WORDS = 64,
  parameter int BITS = 64,
  parameter int ADDRESS_BITS = 6
) (
  input  logic                    wclk,
  input  logic                    wen_in,
  input  logic [ADDRESS_BITS-1:0] waddr_in,
  input  logic [BITS-1:0]         wdata_in,
  input  logic [BITS-1:0]         wmask_in,
  input  logic                    rclk,
  input  logic                    ren_in,
  input  logic [ADDRESS_BITS-1:0] raddr_in,
  output logic [BITS-1:0]         rdata_out
);

  logic [BITS-1:0] memory [WORDS];
  logic [BITS-1:0] read_word;
  logic [ADDRESS_BITS-1:0] read_address;
  realtime     read_time;
  logic [ADDRESS_BITS-1:0] write_address;
  logic [BITS-1:0] write_mask;
  realtime     write_time;
  logic [BITS-1:0] early_clash;
  logic [BITS-1:0] late_clash;
  realtime     late_time;

  // Overwrite the masked bits of one word
  // Each port stamps its access, and the port that runs second in a time step
  // marks a same-word clash, because the two clock edges come in either order.
  // The stamps are blocking so that the other port sees them in the same step.
  /* verilator lint_off BLKSEQ */
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      write_mask = wmask_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        late_clash <= wmask_in;
        late_time = $realtime;
      end
    end
  end

  // Read one word with one cycle of latency
  always @(posedge rclk) begin
    if (ren_in) begin
      read_word <= memory[raddr_in];
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        early_clash <= write_mask;
      end else begin
        early_clash <= '0;
      end
    end
  end

  /* verilator lint_on BLKSEQ */

  // Show the bits written in the cycle of the read as unknown
  always_comb begin
    for (int i = 0; i < BITS; i++) begin
      if (early_clash[i] || (late_clash[i] && late_time == read_time)) begin
        rdata_out[i] = 1'bx;
      end else begin
        rdata_out[i] = read_word[i];
      end
    end
  end

endmodule
