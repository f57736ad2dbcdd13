// FFT butterfly

module chan_fft_butterfly #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    combine,
  input  logic                    rotate,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  input  logic [2*WIDTH-1:0]      delayed,
  output logic [2*WIDTH-1:0]      feedback,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  localparam int SUM_BITS = WIDTH + 2;
  localparam logic signed [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH-1){1'b1}}};

  // Halve with rounding half up. Only +2^(WIDTH-1) can leave the range, from
  // a - b or from the -j swap, so a single clamp is enough.
  function automatic logic signed [WIDTH-1:0] halve(input logic signed [SUM_BITS-1:0] value);
    logic signed [SUM_BITS-1:0] rounded;
    rounded = (value + SUM_BITS'(1)) >>> 1;
    if (rounded[WIDTH] != rounded[WIDTH-1]) begin
      return LARGEST;
    end
    return rounded[WIDTH-1:0];
  endfunction

  logic signed [WIDTH-1:0] delayed_re;
  logic signed [WIDTH-1:0] delayed_im;
  logic signed [WIDTH-1:0] operand_re;
  logic signed [WIDTH-1:0] operand_im;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] difference_re;
  logic signed [SUM_BITS-1:0] plus_im;
  logic signed [SUM_BITS-1:0] minus_im;
  logic signed [SUM_BITS-1:0] sum_im;
  logic signed [SUM_BITS-1:0] difference_im;

  assign delayed_re = delayed[2*WIDTH-1:WIDTH];
  assign delayed_im = delayed[WIDTH-1:0];

  // Multiply by -j as a swap
  assign operand_re = rotate ? in_im : in_re;
  assign operand_im = rotate ? in_re : in_im;

  // Add and subtract
  assign sum_re        = SUM_BITS'(delayed_re) + SUM_BITS'(operand_re);
  assign difference_re = SUM_BITS'(delayed_re) - SUM_BITS'(operand_re);
  assign plus_im       = SUM_BITS'(delayed_im) + SUM_BITS'(operand_im);
  assign minus_im      = SUM_BITS'(delayed_im) - SUM_BITS'(operand_im);

  // The swap also negates the real part, so the imaginary results trade places
  assign sum_im        = rotate ? minus_im : plus_im;
  assign difference_im = rotate ? plus_im : minus_im;

  // Store the input, or the difference while combining
  assign feedback = combine ? {halve(difference_re), halve(difference_im)} : {in_re, in_im};

  // Pass the delayed difference, or the sum while combining
  always_ff @(posedge clk) begin
    out_re <= combine ? halve(sum_re) : delayed_re;
    out_im <= combine ? halve(sum_im) : delayed_im;
  end

endmodule
