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

  // Clamp a rounded half to the word
  // Only +2^(WIDTH-1) can leave the range, from a - b or from the -j swap.
  // Its low bits inverted give the largest word, so the top two bits of the
  // rounded sum select an inversion.
  function automatic logic signed [WIDTH-1:0] clamp(input logic signed [SUM_BITS-1:0] rounded);
    return rounded[WIDTH-1:0] ^ {WIDTH{rounded[WIDTH] ^ rounded[WIDTH-1]}};
  endfunction

  logic signed [WIDTH-1:0]    delayed_re;
  logic signed [WIDTH-1:0]    delayed_im;
  logic signed [WIDTH-1:0]    operand_re;
  logic signed [SUM_BITS-1:0] plus_im;
  logic signed [SUM_BITS-1:0] minus_im;
  logic signed [SUM_BITS-1:0] plus_carry;
  logic signed [SUM_BITS-1:0] minus_carry;
  logic signed [SUM_BITS-1:0] sum_re;
  logic signed [SUM_BITS-1:0] difference_re;
  logic signed [SUM_BITS-1:0] sum_im;
  logic signed [SUM_BITS-1:0] difference_im;

  assign delayed_re = delayed[2*WIDTH-1:WIDTH];
  assign delayed_im = delayed[WIDTH-1:0];

  // Multiply by -j as a swap
  // The swap also negates the real part, so in_re is subtracted from the
  // imaginary sum and added to the difference. A subtracted operand enters
  // inverted, with its one in the carry beside the rounding one.
  assign operand_re  = rotate ? in_im : in_re;
  assign plus_im     = rotate ? ~SUM_BITS'(in_re) : SUM_BITS'(in_im);
  assign minus_im    = rotate ? SUM_BITS'(in_re) : ~SUM_BITS'(in_im);
  assign plus_carry  = rotate ? SUM_BITS'(2) : SUM_BITS'(1);
  assign minus_carry = rotate ? SUM_BITS'(1) : SUM_BITS'(2);

  // Add or subtract, round half up and halve
  assign sum_re        = (SUM_BITS'(delayed_re) + SUM_BITS'(operand_re) + SUM_BITS'(1)) >>> 1;
  assign difference_re = (SUM_BITS'(delayed_re) + ~SUM_BITS'(operand_re) + SUM_BITS'(2)) >>> 1;
  assign sum_im        = (SUM_BITS'(delayed_im) + plus_im + plus_carry) >>> 1;
  assign difference_im = (SUM_BITS'(delayed_im) + minus_im + minus_carry) >>> 1;

  // Store the input, or the difference while combining
  assign feedback = combine ? {clamp(difference_re), clamp(difference_im)} : {in_re, in_im};

  // Pass the delayed difference, or the sum while combining
  // The real sum of two words stays in range and takes no clamp.
  always_ff @(posedge clk) begin
    out_re <= combine ? sum_re[WIDTH-1:0] : delayed_re;
    out_im <= combine ? clamp(sum_im) : delayed_im;
  end

endmodule
