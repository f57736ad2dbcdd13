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
  localparam int SHIFTED_BITS = WIDTH + 1;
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
  logic signed [PRODUCT_BITS-1:0]  re_cosine_full;
  logic signed [PRODUCT_BITS-1:0]  im_sine_full;
  logic signed [PRODUCT_BITS-1:0]  re_sine_full;
  logic signed [PRODUCT_BITS-1:0]  im_cosine_full;
  logic signed [WIDTH-1:0]         re_cosine;
  logic signed [WIDTH-1:0]         im_sine;
  logic signed [WIDTH-1:0]         re_sine;
  logic signed [WIDTH-1:0]         im_cosine;
  logic                            carry_re;
  logic                            borrow_im;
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
  // The cosine products take the rounding half, so that no combine adds it.
  assign re_cosine_full = in_re * cosine + HALF;
  assign im_sine_full   = in_im * sine;
  assign re_sine_full   = in_re * sine;
  assign im_cosine_full = in_im * cosine + HALF;

  // Register the products above the shift, and the carry of the bits below it
  // The low 14 bits of a product settle early, so their carry is added up in
  // the multiply cycle and the combine is left with the high words alone.
  always_ff @(posedge clk) begin
    re_cosine <= re_cosine_full[PRODUCT_BITS-1:14];
    im_sine   <= im_sine_full[PRODUCT_BITS-1:14];
    re_sine   <= re_sine_full[PRODUCT_BITS-1:14];
    im_cosine <= im_cosine_full[PRODUCT_BITS-1:14];
    carry_re  <= 15'(re_cosine_full[13:0]) + 15'(im_sine_full[13:0]) >= 15'd16384;
    borrow_im <= im_cosine_full[13:0] < re_sine_full[13:0];
  end

  // Combine and saturate
  // The twiddle is cos - j sin, so the sine products enter with their signs.
  assign shifted_re = re_cosine + im_sine + $signed({1'b0, carry_re});
  assign shifted_im = im_cosine - re_sine - $signed({1'b0, borrow_im});

  always_ff @(posedge clk) begin
    out_re <= saturate(shifted_re);
    out_im <= saturate(shifted_im);
  end

endmodule
