// Bin lookup and pixel value

module chan_bins #(
  parameter int WIDTH = 18
) (
  input  logic               clk,
  input  logic               reset_n,
  input  logic               ctl_run,
  input  logic               flush,
  input  logic               fft_valid,
  input  logic [7:0]         fft_position,
  input  logic [2*WIDTH-1:0] power,
  output logic               bin_select,
  output logic [6:0]         bin_address,
  input  logic [43:0]        bin_entry,
  output logic               pix_valid,
  output logic [5:0]         pix_index,
  output logic [15:0]        pix_value,
  output logic               pix_last
);

  logic               lookup_q;
  logic               lookup_last_q;
  logic [6:0]         lookup_address_q;
  logic               read_q;
  logic               read_last_q;
  logic               entry_valid;
  logic [5:0]         entry_pixel;
  logic [4:0]         entry_shift;
  logic [15:0]        entry_gain;
  logic [15:0]        entry_background;
  logic [2*WIDTH-1:0] shifted;
  logic [19:0]        limited;
  logic               scale_valid_q;
  logic               scale_last_q;
  logic [5:0]         scale_pixel_q;
  logic [19:0]        scale_q;
  logic [15:0]        scale_gain_q;
  logic [15:0]        scale_background_q;
  logic [35:0]        product;
  logic               gain_valid_q;
  logic               gain_last_q;
  logic [5:0]         gain_pixel_q;
  logic [27:0]        gain_q;
  logic [15:0]        gain_background_q;
  logic               offset_valid_q;
  logic               offset_last_q;
  logic [5:0]         offset_pixel_q;
  logic signed [28:0] offset_q;
  logic [15:0]        clamped;
  logic               pixel_out;
  logic               last_out;
  logic               pix_valid_q;
  logic               pix_last_q;
  logic [5:0]         pix_index_q;
  logic [15:0]        pix_value_q;

  // Look up even positions only, at bin bitrev8(position)
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lookup_q <= 1'b0;
      lookup_last_q <= 1'b0;
    end else begin
      lookup_q <= ~flush & fft_valid & ~fft_position[0];
      lookup_last_q <= ~flush & fft_valid & (fft_position == 8'd254);
    end
  end

  always_ff @(posedge clk) begin
    lookup_address_q <= {fft_position[1], fft_position[2], fft_position[3], fft_position[4], fft_position[5], fft_position[6], fft_position[7]};
  end

  assign bin_select = lookup_q;
  assign bin_address = lookup_address_q;

  // Wait for the table word, in step with the power
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_q <= 1'b0;
      read_last_q <= 1'b0;
    end else begin
      read_q <= ~flush & lookup_q;
      read_last_q <= ~flush & lookup_last_q;
    end
  end

  assign entry_valid = bin_entry[0];
  assign entry_pixel = bin_entry[6:1];
  assign entry_shift = bin_entry[11:7];
  assign entry_gain = bin_entry[27:12];
  assign entry_background = bin_entry[43:28];

  // Shift the power and limit it to 20 bits
  assign shifted = power >> entry_shift;
  assign limited = (|shifted[2*WIDTH-1:20]) ? 20'hfffff : shifted[19:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      scale_valid_q <= 1'b0;
      scale_last_q <= 1'b0;
    end else begin
      scale_valid_q <= ~flush & read_q & entry_valid;
      scale_last_q <= ~flush & read_last_q;
    end
  end

  always_ff @(posedge clk) begin
    scale_q <= limited;
    scale_pixel_q <= entry_pixel;
    scale_gain_q <= entry_gain;
    scale_background_q <= entry_background;
  end

  // Apply the gain, which has 8 fraction bits
  assign product = scale_q * scale_gain_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      gain_valid_q <= 1'b0;
      gain_last_q <= 1'b0;
    end else begin
      gain_valid_q <= ~flush & scale_valid_q;
      gain_last_q <= ~flush & scale_last_q;
    end
  end

  always_ff @(posedge clk) begin
    gain_q <= 28'(product >> 8);
    gain_pixel_q <= scale_pixel_q;
    gain_background_q <= scale_background_q;
  end

  // Subtract the background
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      offset_valid_q <= 1'b0;
      offset_last_q <= 1'b0;
    end else begin
      offset_valid_q <= ~flush & gain_valid_q;
      offset_last_q <= ~flush & gain_last_q;
    end
  end

  always_ff @(posedge clk) begin
    offset_q <= $signed({1'b0, gain_q}) - $signed({13'd0, gain_background_q});
    offset_pixel_q <= gain_pixel_q;
  end

  // Clamp to 16 unsigned bits
  always_comb begin
    if (offset_q[28]) begin
      clamped = 16'd0;
    end else if (|offset_q[27:16]) begin
      clamped = 16'hffff;
    end else begin
      clamped = offset_q[15:0];
    end
  end

  // Drive the pixel port from flops
  // Outputs fall on the last edge before the clock stops, so a stopped
  // partition never holds pix_valid or pix_last high.
  assign pixel_out = ctl_run & ~flush & offset_valid_q;
  assign last_out = ctl_run & ~flush & offset_last_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pix_valid_q <= 1'b0;
      pix_last_q <= 1'b0;
      pix_index_q <= 6'd0;
      pix_value_q <= 16'd0;
    end else begin
      pix_valid_q <= pixel_out;
      pix_last_q <= last_out;
      pix_index_q <= pixel_out ? offset_pixel_q : 6'd0;
      pix_value_q <= pixel_out ? clamped : 16'd0;
    end
  end

  assign pix_valid = pix_valid_q;
  assign pix_last = pix_last_q;
  assign pix_index = pix_index_q;
  assign pix_value = pix_value_q;

endmodule
