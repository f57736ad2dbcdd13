// FFT twiddle multiplier

module chan_fft_twiddle #(
  parameter int WIDTH = 18,
  parameter int STAGE = 0
) (
  input  logic                    clk,
  input  logic [7-2*STAGE:0]      index,
  input  logic signed [WIDTH-1:0] in_re,
  input  logic signed [WIDTH-1:0] in_im,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // Size the products to the coefficients
  // Both coefficients lie in [-16383, 16384], since the cosine never reaches
  // -1 and the sine register holds +sin, which never reaches -1 either. A
  // product with its rounding half then fits WIDTH + 14 bits, and the shifted
  // sum of two fits WIDTH + 1.
  localparam int PRODUCT_BITS = WIDTH + 14;
  localparam int SUM_BITS = PRODUCT_BITS + 1;
  localparam int SHIFTED_BITS = SUM_BITS - 14;
  localparam logic signed [PRODUCT_BITS-1:0] HALF = PRODUCT_BITS'(8192);
  localparam logic signed [WIDTH-1:0] LARGEST = {1'b0, {(WIDTH-1){1'b1}}};
  localparam logic signed [WIDTH-1:0] SMALLEST = {1'b1, {(WIDTH-1){1'b0}}};

  // Clamp to the signed word range, which is left only where the top two bits differ
  function automatic logic signed [WIDTH-1:0] saturate(input logic signed [SHIFTED_BITS-1:0] value);
    if (value[WIDTH] != value[WIDTH-1]) begin
      return value[WIDTH] ? SMALLEST : LARGEST;
    end
    return value[WIDTH-1:0];
  endfunction

  logic signed [15:0]              rom_cosine;
  logic signed [15:0]              rom_sine;
  logic signed [15:0]              cosine;
  logic signed [15:0]              sine;
  logic signed [PRODUCT_BITS-1:0]  re_cosine;
  logic signed [PRODUCT_BITS-1:0]  im_sine;
  logic signed [PRODUCT_BITS-1:0]  re_sine;
  logic signed [PRODUCT_BITS-1:0]  im_cosine;
  logic signed [SUM_BITS-1:0]      sum_re;
  logic signed [SUM_BITS-1:0]      sum_im;
  logic signed [SHIFTED_BITS-1:0]  shifted_re;
  logic signed [SHIFTED_BITS-1:0]  shifted_im;

  // Look up the coefficient one cycle ahead
  chan_fft_twiddle_rom #(
    .STAGE (STAGE)
  ) u_rom (
    .index  (index),
    .cosine (rom_cosine),
    .sine   (rom_sine)
  );

  always_ff @(posedge clk) begin
    cosine <= rom_cosine;
    sine   <= rom_sine;
  end

  // Multiply
  // Add the rounding half to the cosine products, so that each combine is a
  // two-operand add.
  always_ff @(posedge clk) begin
    re_cosine <= in_re * cosine + HALF;
    im_sine   <= in_im * sine;
    re_sine   <= in_re * sine;
    im_cosine <= in_im * cosine + HALF;
  end

  // Combine and saturate
  // The twiddle is cos - j sin, so the sine products enter with their signs.
  assign sum_re = re_cosine + im_sine;
  assign sum_im = im_cosine - re_sine;
  assign shifted_re = SHIFTED_BITS'(sum_re >>> 14);
  assign shifted_im = SHIFTED_BITS'(sum_im >>> 14);

  always_ff @(posedge clk) begin
    out_re <= saturate(shifted_re);
    out_im <= saturate(shifted_im);
  end

endmodule
