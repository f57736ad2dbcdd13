// Single-port SRAM model

module ram_model #(
  parameter int WORDS = 256,
  parameter int BITS = 32,
  parameter int ADDRESS_BITS = 8
) (
  input  logic                    clk,
  input  logic                    ce_in,
  input  logic                    we_in,
  input  logic [ADDRESS_BITS-1:0] addr_in,
  input  logic [BITS-1:0]         wd_in,
  output logic [BITS-1:0]         rd_out
);

  logic [BITS-1:0] memory [WORDS];

  // Write or read one word per selected edge
  // The read port is left unknown after a write, so nothing may rely on it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
