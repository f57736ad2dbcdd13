// Bank-steering flops

module idm_steer (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [3:0]       pix_valid,
  input  logic [3:0][5:0]  pix_index,
  input  logic [3:0][15:0] pix_value,
  input  logic [3:0]       pix_last,
  input  logic [3:0]       running,
  input  logic             line_window,
  input  logic             frame_start,
  input  logic [3:0]       mask,
  output logic             pixel_valid,
  output logic [5:0]       pixel_index,
  output logic [63:0]      pixel_value,
  output logic             pixel_last,
  output logic             mismatch
);

  logic [3:0]       valid_hop;
  logic [3:0]       last_hop;
  logic [3:0][5:0]  index_hop;
  logic [3:0][15:0] value_hop;
  logic [3:0]       differ;

  // Take the pixel from every partition
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid_hop <= '0;
      last_hop  <= '0;
    end else begin
      valid_hop <= pix_valid;
      last_hop  <= pix_last;
    end
  end

  always_ff @(posedge clk) begin
    index_hop <= pix_index;
    value_hop <= pix_value;
  end

  // Follow u_chan0 for position and line end
  assign pixel_valid = valid_hop[0];
  assign pixel_index = index_hop[0];
  assign pixel_last  = last_hop[0];

  // Clear the masked channels after the hop
  for (genvar c = 0; c < 4; c++) begin : g_mask
    assign pixel_value[16 * c +: 16] = value_hop[c] & {16{~mask[c]}};
  end

  // Compare the running partitions with u_chan0
  assign differ[0] = 1'b0;

  for (genvar c = 1; c < 4; c++) begin : g_compare
    assign differ[c] = running[0] & running[c]
                     & ((valid_hop[c] ^ valid_hop[0])
                     | (last_hop[c] ^ last_hop[0])
                     | (valid_hop[0] & (index_hop[c] != index_hop[0])));
  end

  // Hold the mismatch until the next frame
  always_ff @(posedge clk) begin
    if (!reset_n || frame_start) begin
      mismatch <= 1'b0;
    end else if (line_window && |differ) begin
      mismatch <= 1'b1;
    end
  end

endmodule
