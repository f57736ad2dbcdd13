// FFT flop delay line

module chan_fft_delay_flops #(
  parameter int WIDTH = 36,
  parameter int DELAY = 16
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  logic [WIDTH-1:0] taps [DELAY];

  // Shift one word per cycle. Every other tap holds the complement, because
  // the library flops only have an inverted output and can then feed the
  // next tap without an inverter.
  always_ff @(posedge clk) begin
    taps[0] <= in_data;
    for (int i = 1; i < DELAY; i++) begin
      taps[i] <= ~taps[i-1];
    end
  end

  // Undo the inversion of an even number of shifts
  if (DELAY % 2 == 0) begin : g_even
    assign out_data = ~taps[DELAY-1];
  end else begin : g_odd
    assign out_data = taps[DELAY-1];
  end

endmodule
