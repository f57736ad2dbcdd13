// FFT butterfly for real input

module chan_fft_butterfly_real #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    combine,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic [WIDTH-1:0]        delayed,
  output logic [WIDTH-1:0]        feedback,
  output logic signed [WIDTH-1:0] out_re
);

  localparam int SUM_BITS = WIDTH + 2;
  localparam logic signed [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH-1){1'b1}}};

  // Halve with rounding half up, clamping +2^(WIDTH-1) from a - b
  function automatic logic signed [WIDTH-1:0] halve(input logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-1:0] rounded;
    rounded = (value + SUM_BITS'(1)) >>> 1;
    if (rounded[WIDTH] != rounded[WIDTH-1]) begin
      return LARGEST;
    end
    return rounded[WIDTH-1:0];
  endfunction

  logic signed [WIDTH-1:0] delayed_re;
  logic signed [SUM_BITS-1:0] sum;
  logic signed [SUM_BITS-1:0] difference;

  assign delayed_re = delayed;

  // Add and subtract
  assign sum        = SUM_BITS'(delayed_re) + SUM_BITS'(in_re);
  assign difference = SUM_BITS'(delayed_re) - SUM_BITS'(in_re);

  // Store the input, or the difference while combining
  assign feedback = combine ? halve(difference) : in_re;

  // Pass the delayed difference, or the sum while combining
  always_ff @(posedge clk) begin
    out_re <= combine ? halve(sum) : delayed_re;
  end

endmodule
