// FFT delay line in a two-port SRAM

module chan_fft_delay_sram #(
  parameter int WIDTH = 36,
  parameter int DELAY = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // The read register is part of the loop, so the SRAM cycles through
  // DELAY - 1 words with the read address one word ahead of the write address.
  localparam int WORDS = DELAY - 1;
  localparam int ADDRESS_BITS = $clog2(DELAY);
  localparam int SRAM_BITS = (DELAY == 32) ? 46 : 64;

  logic [ADDRESS_BITS-1:0] write_address;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [SRAM_BITS-1:0]    write_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SRAM_BITS-1:0]    read_word;
  /* verilator lint_on UNUSEDSIGNAL */

  // Step the addresses, both straight from flops into the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_address  <= ADDRESS_BITS'(1);
      write_address <= '0;
    end else begin
      read_address  <= (read_address == ADDRESS_BITS'(WORDS - 1)) ? '0 : read_address + 1'b1;
      write_address <= read_address;
    end
  end

  // Pad unused bits with zero
  assign write_word = SRAM_BITS'(in_data);

  // Register the read data
  always_ff @(posedge clk) begin
    out_data <= read_word[WIDTH-1:0];
  end

  // Select the macro
  if (DELAY == 128) begin : g_128
    sram_tp_128x64 u_sram (
      .write_clk     (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (write_word),
      .read_clk      (clk),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_word)
    );
  end else if (DELAY == 64) begin : g_64
    sram_tp_64x64 u_sram (
      .write_clk     (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (write_word),
      .read_clk      (clk),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_word)
    );
  end else begin : g_32
    sram_tp_32x46 u_sram (
      .write_clk     (clk),
      .write_enable  (1'b1),
      .write_address (write_address),
      .write_data    (write_word),
      .read_clk      (clk),
      .read_enable   (1'b1),
      .read_address  (read_address),
      .read_data     (read_word)
    );
  end

endmodule
