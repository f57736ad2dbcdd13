// Sample capture and window

module chan_capture #(
  parameter int WIDTH = 18
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    ctl_run,
  input  logic [11:0]             smp_data,
  input  logic                    smp_period,
  output logic                    running,
  output logic                    start,
  output logic                    flush,
  output logic                    coef_select,
  output logic [7:0]              coef_address,
  input  logic [17:0]             coef_data,
  output logic                    fft_valid,
  output logic                    fft_first,
  output logic signed [WIDTH-1:0] fft_data
);

  localparam int ROUND_SHIFT = 30 - WIDTH;
  localparam logic signed [29:0] ROUND_BIAS = 30'sd1 <<< (ROUND_SHIFT - 1);

  logic [11:0]             sample_q;
  logic                    strobe_q;
  logic                    strobe_delayed_q;
  logic                    run_q;
  logic                    start_q;
  logic [7:0]              index_q;
  logic [7:0]              index_next;
  logic                    active_q;
  logic                    active_next;
  logic                    first_q;
  logic signed [11:0]      sample_delayed_q;
  logic signed [11:0]      window_sample_q;
  logic [17:0]             coef_q;
  logic signed [18:0]      window_coef;
  logic signed [29:0]      product;
  logic signed [29:0]      rounded;
  logic                    fft_valid_q;
  logic                    fft_first_q;
  logic signed [WIDTH-1:0] fft_data_q;

  // Register the port inputs
  always_ff @(posedge clk) begin
    sample_q <= smp_data;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      strobe_q <= 1'b0;
      run_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      strobe_q <= smp_period;
      run_q <= ctl_run;
      start_q <= ctl_run & ~run_q;
    end
  end

  // Flush valid and position state on the first two edges of a run
  // The first edge still sees the state frozen at the last stop, and
  // chan_fft clears its own state one edge later, on start.
  assign flush = ~run_q | start_q;
  assign running = run_q;
  assign start = start_q;

  // Count samples from the delayed strobe
  // The delay flop needs no reset, because flush masks it on the first two
  // edges of every run and after reset.
  always_ff @(posedge clk) begin
    strobe_delayed_q <= strobe_q;
  end

  assign index_next = strobe_delayed_q ? 8'd0 : index_q + 8'd1;
  assign active_next = ~flush & (strobe_delayed_q | (active_q & (index_q != 8'd255)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      index_q <= 8'd0;
      active_q <= 1'b0;
      first_q <= 1'b0;
    end else begin
      index_q <= index_next;
      active_q <= active_next;
      first_q <= ~flush & strobe_delayed_q;
    end
  end

  // Address the coefficient two cycles ahead of its sample
  assign coef_select = ~flush;
  assign coef_address = strobe_q ? 8'd0 : strobe_delayed_q ? 8'd1 : index_q + 8'd2;

  // Register the coefficient and delay the sample beside it
  always_ff @(posedge clk) begin
    sample_delayed_q <= sample_q;
    window_sample_q <= sample_delayed_q;
    coef_q <= coef_data;
  end

  // Window and round to the FFT width
  assign window_coef = {1'b0, coef_q};
  assign product = window_sample_q * window_coef;
  assign rounded = product + ROUND_BIAS;

  always_ff @(posedge clk) begin
    fft_data_q <= WIDTH'(rounded >>> ROUND_SHIFT);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fft_valid_q <= 1'b0;
      fft_first_q <= 1'b0;
    end else begin
      fft_valid_q <= ~flush & active_q;
      fft_first_q <= ~flush & first_q;
    end
  end

  assign fft_valid = fft_valid_q;
  assign fft_first = fft_first_q;
  assign fft_data = fft_data_q;

endmodule
