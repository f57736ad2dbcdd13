// Line buffer banks

module idm_linebuf (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             test_mode,
  input  logic             write_pixel,
  input  logic             write_zero,
  input  logic [3:0]       write_bank,
  input  logic [6:0]       write_word,
  input  logic [63:0]      write_value,
  input  logic             read_request,
  input  logic [1:0]       read_quad,
  input  logic [6:0]       read_word,
  output logic [15:0][63:0] read_data
);

  logic [15:0] bank_write;
  logic [15:0] bank_read;
  logic [6:0]  write_address;
  logic [63:0] write_data;
  logic [6:0]  read_address;
  logic        bank_clock_enable;
  logic        bank_clk;
  logic        test_enable;

  // Register the write and read ports in front of the banks
  // The branch enable is high exactly when some bank port is enabled, since
  // every write names a bank and every read a quad.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_write        <= '0;
      bank_read         <= '0;
      bank_clock_enable <= 1'b0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        bank_write[b] <= write_zero | (write_pixel & (write_bank == 4'(b)));
        bank_read[b]  <= read_request & (read_quad == 2'(b / 4));
      end
      bank_clock_enable <= write_zero | write_pixel | read_request;
    end
  end

  always_ff @(posedge clk) begin
    if (write_pixel || write_zero) begin
      write_address <= write_word;
      write_data    <= write_pixel ? write_value : '0;
    end
    if (read_request) begin
      read_address <= read_word;
    end
  end

  assign test_enable = scan_en | test_mode;

  // Stop the whole bank branch while no bank is accessed
  clock_gate u_branch_gate (
    .clk         (clk),
    .enable      (bank_clock_enable),
    .test_enable (test_enable),
    .gated_clk   (bank_clk)
  );

  // Gate each bank's clocks with its own enables
  for (genvar b = 0; b < 16; b++) begin : bank
    logic write_clk;
    logic read_clk;

    clock_gate u_write_gate (
      .clk         (bank_clk),
      .enable      (bank_write[b]),
      .test_enable (test_enable),
      .gated_clk   (write_clk)
    );

    clock_gate u_read_gate (
      .clk         (bank_clk),
      .enable      (bank_read[b]),
      .test_enable (test_enable),
      .gated_clk   (read_clk)
    );

    sram_tp_128x64 u_bank (
      .write_clk     (write_clk),
      .write_enable  (bank_write[b]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_clk      (read_clk),
      .read_enable   (bank_read[b]),
      .read_address  (read_address),
      .read_data     (read_data[b])
    );
  end

endmodule
