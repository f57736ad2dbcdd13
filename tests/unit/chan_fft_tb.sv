// FFT unit testbench

`timescale 1ns/1ps

module chan_fft_tb;

  parameter int WIDTH = 18;

  localparam int MOST_CYCLES = 16384;
  localparam int MOST_ERRORS = 10;
  localparam int TWIDDLE_VECTORS = 2048;

  logic                    clk;
  logic                    rst_n;
  logic                    start;
  logic                    in_valid;
  logic                    in_first;
  logic signed [WIDTH-1:0] in_re;
  logic                    out_valid;
  logic [7:0]              out_position;
  logic signed [WIDTH-1:0] out_re;
  logic signed [WIDTH-1:0] out_im;

  logic [31:0] stimulus [MOST_CYCLES];
  logic [63:0] expected [MOST_CYCLES];
  logic [31:0] length [1];
  logic [87:0] twiddle_vectors [TWIDDLE_VECTORS];

  logic [7:0]              twiddle_index;
  logic signed [WIDTH-1:0] twiddle_in_re;
  logic signed [WIDTH-1:0] twiddle_in_im;
  logic signed [WIDTH-1:0] twiddle_out_re;
  logic signed [WIDTH-1:0] twiddle_out_im;

  chan_fft #(
    .WIDTH (WIDTH)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (start),
    .in_valid     (in_valid),
    .in_first     (in_first),
    .in_re        (in_re),
    .out_valid    (out_valid),
    .out_position (out_position),
    .out_re       (out_re),
    .out_im       (out_im)
  );

  chan_fft_twiddle #(
    .WIDTH (WIDTH),
    .STAGE (0)
  ) twiddle (
    .clk    (clk),
    .index  (twiddle_index),
    .in_re  (twiddle_in_re),
    .in_im  (twiddle_in_im),
    .out_re (twiddle_out_re),
    .out_im (twiddle_out_im)
  );

  // Clock at 1.1 GHz
  initial begin
    clk = 1'b0;
    forever begin
      #0.4545 clk = ~clk;
    end
  end

  string                   folder;
  int                      cycles;
  int                      errors;
  int                      compared;
  int                      wanted;
  int                      twiddle_compared;
  logic                    want_valid;
  logic [7:0]              want_position;
  logic signed [WIDTH-1:0] want_re;
  logic signed [WIDTH-1:0] want_im;

  // Compare the outputs of one cycle
  task automatic check_cycle(input int c);
    want_valid    = expected[c][48];
    want_position = expected[c][47:40];
    want_re       = WIDTH'(expected[c][39:20]);
    want_im       = WIDTH'(expected[c][19:0]);
    if ($isunknown(out_valid) || $isunknown(out_position)) begin
      errors++;
      $display("chan_fft_tb: cycle %0d unknown control output valid %b position %b",
               c, out_valid, out_position);
    end else if (out_valid !== want_valid) begin
      errors++;
      $display("chan_fft_tb: cycle %0d out_valid %b, expected %b", c, out_valid, want_valid);
    end else if (want_valid) begin
      compared++;
      if (out_position !== want_position || out_re !== want_re || out_im !== want_im) begin
        errors++;
        $display("chan_fft_tb: cycle %0d position %0d (%0d, %0d), expected position %0d (%0d, %0d)",
                 c, out_position, out_re, out_im, want_position, want_re, want_im);
      end
    end
  endtask

  // Compare one twiddle product
  task automatic check_twiddle(input int n);
    want_re = WIDTH'(twiddle_vectors[n][39:20]);
    want_im = WIDTH'(twiddle_vectors[n][19:0]);
    twiddle_compared++;
    if (twiddle_out_re !== want_re || twiddle_out_im !== want_im) begin
      errors++;
      $display("chan_fft_tb: twiddle vector %0d gave (%0d, %0d), expected (%0d, %0d)",
               n, twiddle_out_re, twiddle_out_im, want_re, want_im);
    end
  endtask

  initial begin
    // Load the vectors
    if (!$value$plusargs("vectors=%s", folder)) begin
      folder = "build/fft/vectors";
    end
    $readmemh({folder, "/length.hex"}, length);
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/twiddle.hex"}, twiddle_vectors);
    cycles = int'(length[0]);
    wanted = 0;
    for (int c = 0; c < cycles; c++) begin
      wanted += int'(expected[c][48]);
    end
    $display("chan_fft_tb: width %0d, %0d cycles, %0d outputs to compare from %s",
             WIDTH, cycles, wanted, folder);
    if (cycles < 1 || cycles > MOST_CYCLES || wanted == 0) begin
      $error("chan_fft_tb: no usable vectors");
      $finish;
    end

    // Drive each cycle at the falling edge and check the outputs of the cycle
    errors = 0;
    compared = 0;
    for (int c = 0; c < cycles && errors < MOST_ERRORS; c++) begin
      @(negedge clk);
      rst_n    = !stimulus[c][27];
      start    = stimulus[c][26];
      in_valid = stimulus[c][25];
      in_first = stimulus[c][24];
      in_re    = WIDTH'(stimulus[c][19:0]);

      // Control outputs are known from the second reset edge on
      if (c >= 2) begin
        check_cycle(c);
      end
      if (c % 2048 == 0) begin
        $display("chan_fft_tb: cycle %0d, %0d outputs compared", c, compared);
      end
    end

    // Drive the stage 0 multiplier alone, with the index one cycle ahead of its data
    twiddle_compared = 0;
    for (int c = -1; c < TWIDDLE_VECTORS + 2 && errors < MOST_ERRORS; c++) begin
      @(negedge clk);
      if (c + 1 < TWIDDLE_VECTORS) begin
        twiddle_index = twiddle_vectors[c+1][87:80];
      end
      if (c >= 0 && c < TWIDDLE_VECTORS) begin
        twiddle_in_re = WIDTH'(twiddle_vectors[c][79:60]);
        twiddle_in_im = WIDTH'(twiddle_vectors[c][59:40]);
      end
      if (c >= 2) begin
        check_twiddle(c - 2);
      end
    end
    $display("chan_fft_tb: %0d twiddle products compared", twiddle_compared);

    // Report
    if (errors == 0 && compared == wanted && twiddle_compared == TWIDDLE_VECTORS) begin
      $display("chan_fft_tb: %0d outputs compared, PASS", compared);
    end else begin
      $error("chan_fft_tb: %0d errors, %0d of %0d outputs compared, FAIL", errors, compared, wanted);
    end
    $finish;
  end

endmodule
