// Streaming FFT, 256 points

module chan_fft #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    start,
  input  logic                    in_valid,
  input  logic                    in_first,
  input  logic signed [WIDTH-1:0] in_re,
  output logic                    out_valid,
  output logic [7:0]              out_position,
  output logic signed [WIDTH-1:0] out_re,
  output logic signed [WIDTH-1:0] out_im
);

  // Cycles from the input to each unit, as feedback delay plus pipeline registers
  localparam int ARRIVE_2     = 128 + 1;
  localparam int ARRIVE_TW0   = ARRIVE_2 + 64 + 1;
  localparam int ARRIVE_3     = ARRIVE_TW0 + 2;
  localparam int ARRIVE_4     = ARRIVE_3 + 32 + 1;
  localparam int ARRIVE_TW1   = ARRIVE_4 + 16 + 1;
  localparam int ARRIVE_5     = ARRIVE_TW1 + 2;
  localparam int ARRIVE_6     = ARRIVE_5 + 8 + 1;
  localparam int ARRIVE_TW2   = ARRIVE_6 + 4 + 1;
  localparam int ARRIVE_7     = ARRIVE_TW2 + 2;
  localparam int ARRIVE_8     = ARRIVE_7 + 2 + 1;
  localparam int ARRIVE_OUT   = ARRIVE_8 + 1 + 1;

  // Position counter
  logic       first;
  logic       last;
  logic [7:0] count;
  logic [7:0] following;

  assign first     = in_valid & in_first;
  assign last      = !first && count == 8'd255;
  assign following = count + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (first) begin
      count <= 8'd1;
    end else begin
      count <= following;
    end
  end

  // Period validity, every period must open with in_first
  logic period_ok;
  logic period_complete;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      period_ok       <= 1'b0;
      period_complete <= 1'b0;
      out_valid       <= 1'b0;
    end else begin
      period_ok <= first | (period_ok & in_valid & !last);
      if (last) begin
        period_complete <= period_ok & in_valid;
      end
      if (count == 8'((ARRIVE_OUT - 1) % 256)) begin
        out_valid <= period_complete;
      end
    end
  end

  always_ff @(posedge clk) begin
    out_position <= following - 8'(ARRIVE_OUT % 256);
  end

  // Stage controls, registered one cycle ahead of their data. They follow the
  // count alone, because a strobe that moves the count reaches these stages
  // only with data of a period that cannot be valid.
  logic [1:0] position_2;
  logic       position_3;
  logic [1:0] position_4;
  logic       position_5;
  logic [1:0] position_6;
  logic       position_7;
  logic [1:0] position_8;
  logic [7:0] index_0;
  logic [5:0] index_1;
  logic [3:0] index_2;
  logic       combine_2;
  logic       combine_3;
  logic       combine_4;
  logic       combine_5;
  logic       combine_6;
  logic       combine_7;
  logic       combine_8;
  logic       rotate_2;
  logic       rotate_4;
  logic       rotate_6;
  logic       rotate_8;

  // Keep the position bits that select the half and the quarter of each span
  assign position_2 = 2'((following - 8'(ARRIVE_2 % 256)) >> 6);
  assign position_3 = 1'((following - 8'(ARRIVE_3 % 256)) >> 5);
  assign position_4 = 2'((following - 8'(ARRIVE_4 % 256)) >> 4);
  assign position_5 = 1'((following - 8'(ARRIVE_5 % 256)) >> 3);
  assign position_6 = 2'((following - 8'(ARRIVE_6 % 256)) >> 2);
  assign position_7 = 1'((following - 8'(ARRIVE_7 % 256)) >> 1);
  assign position_8 = 2'(following - 8'(ARRIVE_8 % 256));

  always_ff @(posedge clk) begin
    combine_2 <= position_2[0];
    rotate_2  <= &position_2;
    combine_3 <= position_3;
    combine_4 <= position_4[0];
    rotate_4  <= &position_4;
    combine_5 <= position_5;
    combine_6 <= position_6[0];
    rotate_6  <= &position_6;
    combine_7 <= position_7;
    combine_8 <= position_8[0];
    rotate_8  <= &position_8;
  end

  // Twiddle addresses lead their data by two cycles, one for the address
  // register and one for the coefficient register inside the multiplier.
  always_ff @(posedge clk) begin
    index_0 <= following + 8'd1 - 8'(ARRIVE_TW0 % 256);
    index_1 <= 6'(following + 8'd1 - 8'(ARRIVE_TW1 % 256));
    index_2 <= 4'(following + 8'd1 - 8'(ARRIVE_TW2 % 256));
  end

  // Stage 0
  logic [WIDTH-1:0]        feedback_1;
  logic [WIDTH-1:0]        delayed_1;
  logic signed [WIDTH-1:0] re_1;
  logic [2*WIDTH-1:0]      feedback_2;
  logic [2*WIDTH-1:0]      delayed_2;
  logic signed [WIDTH-1:0] re_2;
  logic signed [WIDTH-1:0] im_2;
  logic signed [WIDTH-1:0] re_tw0;
  logic signed [WIDTH-1:0] im_tw0;

  chan_fft_butterfly_real #(
    .WIDTH (WIDTH)
  ) u_butterfly_1 (
    .clk      (clk),
    .combine  (!first && count[7]),
    .in_re    (in_re),
    .delayed  (delayed_1),
    .feedback (feedback_1),
    .out_re   (re_1)
  );

  chan_fft_delay_sram #(
    .WIDTH (WIDTH),
    .DELAY (128)
  ) u_delay_1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (feedback_1),
    .out_data (delayed_1)
  );

  chan_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly_2 (
    .clk      (clk),
    .combine  (combine_2),
    .rotate   (rotate_2),
    .in_re    (re_1),
    .in_im    ('0),
    .delayed  (delayed_2),
    .feedback (feedback_2),
    .out_re   (re_2),
    .out_im   (im_2)
  );

  chan_fft_delay_sram #(
    .WIDTH (2 * WIDTH),
    .DELAY (64)
  ) u_delay_2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (feedback_2),
    .out_data (delayed_2)
  );

  chan_fft_twiddle #(
    .WIDTH (WIDTH),
    .STAGE (0)
  ) u_twiddle_0 (
    .clk    (clk),
    .index  (index_0),
    .in_re  (re_2),
    .in_im  (im_2),
    .out_re (re_tw0),
    .out_im (im_tw0)
  );

  // Stage 1
  logic [2*WIDTH-1:0]      feedback_3;
  logic [2*WIDTH-1:0]      delayed_3;
  logic signed [WIDTH-1:0] re_3;
  logic signed [WIDTH-1:0] im_3;
  logic [2*WIDTH-1:0]      feedback_4;
  logic [2*WIDTH-1:0]      delayed_4;
  logic signed [WIDTH-1:0] re_4;
  logic signed [WIDTH-1:0] im_4;
  logic signed [WIDTH-1:0] re_tw1;
  logic signed [WIDTH-1:0] im_tw1;

  chan_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly_3 (
    .clk      (clk),
    .combine  (combine_3),
    .rotate   (1'b0),
    .in_re    (re_tw0),
    .in_im    (im_tw0),
    .delayed  (delayed_3),
    .feedback (feedback_3),
    .out_re   (re_3),
    .out_im   (im_3)
  );

  chan_fft_delay_sram #(
    .WIDTH (2 * WIDTH),
    .DELAY (32)
  ) u_delay_3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (feedback_3),
    .out_data (delayed_3)
  );

  chan_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly_4 (
    .clk      (clk),
    .combine  (combine_4),
    .rotate   (rotate_4),
    .in_re    (re_3),
    .in_im    (im_3),
    .delayed  (delayed_4),
    .feedback (feedback_4),
    .out_re   (re_4),
    .out_im   (im_4)
  );

  chan_fft_delay_flops #(
    .WIDTH (2 * WIDTH),
    .DELAY (16)
  ) u_delay_4 (
    .clk      (clk),
    .in_data  (feedback_4),
    .out_data (delayed_4)
  );

  chan_fft_twiddle #(
    .WIDTH (WIDTH),
    .STAGE (1)
  ) u_twiddle_1 (
    .clk    (clk),
    .index  (index_1),
    .in_re  (re_4),
    .in_im  (im_4),
    .out_re (re_tw1),
    .out_im (im_tw1)
  );

  // Stage 2
  logic [2*WIDTH-1:0]      feedback_5;
  logic [2*WIDTH-1:0]      delayed_5;
  logic signed [WIDTH-1:0] re_5;
  logic signed [WIDTH-1:0] im_5;
  logic [2*WIDTH-1:0]      feedback_6;
  logic [2*WIDTH-1:0]      delayed_6;
  logic signed [WIDTH-1:0] re_6;
  logic signed [WIDTH-1:0] im_6;
  logic signed [WIDTH-1:0] re_tw2;
  logic signed [WIDTH-1:0] im_tw2;

  chan_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly_5 (
    .clk      (clk),
    .combine  (combine_5),
    .rotate   (1'b0),
    .in_re    (re_tw1),
    .in_im    (im_tw1),
    .delayed  (delayed_5),
    .feedback (feedback_5),
    .out_re   (re_5),
    .out_im   (im_5)
  );

  chan_fft_delay_flops #(
    .WIDTH (2 * WIDTH),
    .DELAY (8)
  ) u_delay_5 (
    .clk      (clk),
    .in_data  (feedback_5),
    .out_data (delayed_5)
  );

  chan_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly_6 (
    .clk      (clk),
    .combine  (combine_6),
    .rotate   (rotate_6),
    .in_re    (re_5),
    .in_im    (im_5),
    .delayed  (delayed_6),
    .feedback (feedback_6),
    .out_re   (re_6),
    .out_im   (im_6)
  );

  chan_fft_delay_flops #(
    .WIDTH (2 * WIDTH),
    .DELAY (4)
  ) u_delay_6 (
    .clk      (clk),
    .in_data  (feedback_6),
    .out_data (delayed_6)
  );

  chan_fft_twiddle #(
    .WIDTH (WIDTH),
    .STAGE (2)
  ) u_twiddle_2 (
    .clk    (clk),
    .index  (index_2),
    .in_re  (re_6),
    .in_im  (im_6),
    .out_re (re_tw2),
    .out_im (im_tw2)
  );

  // Stage 3
  logic [2*WIDTH-1:0]      feedback_7;
  logic [2*WIDTH-1:0]      delayed_7;
  logic signed [WIDTH-1:0] re_7;
  logic signed [WIDTH-1:0] im_7;
  logic [2*WIDTH-1:0]      feedback_8;
  logic [2*WIDTH-1:0]      delayed_8;

  chan_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly_7 (
    .clk      (clk),
    .combine  (combine_7),
    .rotate   (1'b0),
    .in_re    (re_tw2),
    .in_im    (im_tw2),
    .delayed  (delayed_7),
    .feedback (feedback_7),
    .out_re   (re_7),
    .out_im   (im_7)
  );

  chan_fft_delay_flops #(
    .WIDTH (2 * WIDTH),
    .DELAY (2)
  ) u_delay_7 (
    .clk      (clk),
    .in_data  (feedback_7),
    .out_data (delayed_7)
  );

  chan_fft_butterfly #(
    .WIDTH (WIDTH)
  ) u_butterfly_8 (
    .clk      (clk),
    .combine  (combine_8),
    .rotate   (rotate_8),
    .in_re    (re_7),
    .in_im    (im_7),
    .delayed  (delayed_8),
    .feedback (feedback_8),
    .out_re   (out_re),
    .out_im   (out_im)
  );

  chan_fft_delay_flops #(
    .WIDTH (2 * WIDTH),
    .DELAY (1)
  ) u_delay_8 (
    .clk      (clk),
    .in_data  (feedback_8),
    .out_data (delayed_8)
  );

endmodule
