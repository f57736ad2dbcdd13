// Partition clock gates

module chan_clock (
  input  logic clk,
  input  logic rst_n,
  input  logic ctl_run,
  input  logic mem_req,
  input  logic mem_ack,
  input  logic scan_en,
  input  logic test_mode,
  output logic reset_n,
  output logic datapath_clk,
  output logic table_clk
);

  logic reset_stage_q;
  logic reset_q;
  logic datapath_enable_q;
  logic table_enable_q;
  logic test_enable;

  // Register the reset on the free-running clock
  always_ff @(posedge clk) begin
    reset_stage_q <= rst_n;
    reset_q <= reset_stage_q;
  end

  assign reset_n = reset_q;

  // Register the gate enables
  // Both gates also open in reset, so that every flop behind them sees it.
  always_ff @(posedge clk) begin
    datapath_enable_q <= ctl_run | ~reset_q;
    table_enable_q <= ctl_run | mem_req | mem_ack | ~reset_q;
  end

  assign test_enable = scan_en | test_mode;

  // Gate the datapath
  clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (datapath_enable_q),
    .test_enable (test_enable),
    .gated_clk   (datapath_clk)
  );

  // Gate the table port and the single-port SRAMs
  clock_gate u_table_gate (
    .clk         (clk),
    .enable      (table_enable_q),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

endmodule
