// Bin power

module chan_power #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] fft_re,
  input  logic signed [WIDTH-1:0] fft_im,
  output logic [2*WIDTH-1:0]      power
);

  logic [2*WIDTH-2:0] re_square;
  logic [2*WIDTH-2:0] im_square;
  logic [2*WIDTH-2:0] re_square_q;
  logic [2*WIDTH-2:0] im_square_q;
  logic [2*WIDTH-1:0] power_q;

  // Square both parts
  // A square is at most 2^(2W-2), so 2W-1 bits hold it.
  assign re_square = fft_re * fft_re;
  assign im_square = fft_im * fft_im;

  always_ff @(posedge clk) begin
    re_square_q <= re_square;
    im_square_q <= im_square;
  end

  // Sum the squares
  always_ff @(posedge clk) begin
    power_q <= re_square_q + im_square_q;
  end

  assign power = power_q;

endmodule
