// Channel partition

module nile_chan #(
  parameter int FFT_WIDTH = 20
) (
  input  logic        clk_smp,
  input  logic        rst_smp_n,
  input  logic [11:0] smp_data,
  input  logic        smp_period,
  input  logic        ctl_run,
  input  logic        mem_req,
  input  logic        mem_write,
  input  logic        mem_sel,
  input  logic [7:0]  mem_addr,
  input  logic [63:0] mem_wdata,
  output logic        mem_ack,
  output logic [63:0] mem_rdata,
  output logic        pix_valid,
  output logic [5:0]  pix_index,
  output logic [15:0] pix_value,
  output logic        pix_last,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  logic                        reset_n;
  logic                        datapath_clk;
  logic                        table_clk;
  logic                        running;
  logic                        start;
  logic                        flush;
  logic                        coef_request;
  logic [7:0]                  coef_request_address;
  logic                        fft_in_valid;
  logic                        fft_in_first;
  logic signed [FFT_WIDTH-1:0] fft_in_re;
  logic                        fft_out_valid;
  logic [7:0]                  fft_out_position;
  logic signed [FFT_WIDTH-1:0] fft_out_re;
  logic signed [FFT_WIDTH-1:0] fft_out_im;
  logic [2*FFT_WIDTH-1:0]      power;
  logic                        bin_request;
  logic [6:0]                  bin_request_address;
  logic                        coef_select;
  logic                        coef_write;
  logic [7:0]                  coef_address;
  logic [31:0]                 coef_write_data;
  logic [31:0]                 coef_read_data;
  logic                        bin_select;
  logic                        bin_write;
  logic [6:0]                  bin_address;
  logic [63:0]                 bin_write_data;
  logic [63:0]                 bin_read_data;
  logic                        unused_scan_in;

  // Leave the scan chains to the layout flow
  assign scan_out = 16'd0;
  assign unused_scan_in = ^scan_in;

  chan_clock u_clock (
    .clk          (clk_smp),
    .rst_n        (rst_smp_n),
    .ctl_run      (ctl_run),
    .mem_req      (mem_req),
    .mem_ack      (mem_ack),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .reset_n      (reset_n),
    .datapath_clk (datapath_clk),
    .table_clk    (table_clk)
  );

  chan_capture #(
    .WIDTH (FFT_WIDTH)
  ) u_capture (
    .clk          (datapath_clk),
    .reset_n      (reset_n),
    .ctl_run      (ctl_run),
    .smp_data     (smp_data),
    .smp_period   (smp_period),
    .running      (running),
    .start        (start),
    .flush        (flush),
    .coef_select  (coef_request),
    .coef_address (coef_request_address),
    .coef_data    (coef_read_data[17:0]),
    .fft_valid    (fft_in_valid),
    .fft_first    (fft_in_first),
    .fft_data     (fft_in_re)
  );

  chan_fft #(
    .WIDTH (FFT_WIDTH)
  ) u_fft (
    .clk          (datapath_clk),
    .rst_n        (reset_n),
    .start        (start),
    .in_valid     (fft_in_valid),
    .in_first     (fft_in_first),
    .in_re        (fft_in_re),
    .out_valid    (fft_out_valid),
    .out_position (fft_out_position),
    .out_re       (fft_out_re),
    .out_im       (fft_out_im)
  );

  chan_power #(
    .WIDTH (FFT_WIDTH)
  ) u_power (
    .clk    (datapath_clk),
    .fft_re (fft_out_re),
    .fft_im (fft_out_im),
    .power  (power)
  );

  chan_bins #(
    .WIDTH (FFT_WIDTH)
  ) u_bins (
    .clk          (datapath_clk),
    .reset_n      (reset_n),
    .ctl_run      (ctl_run),
    .flush        (flush),
    .fft_valid    (fft_out_valid),
    .fft_position (fft_out_position),
    .power        (power),
    .bin_select   (bin_request),
    .bin_address  (bin_request_address),
    .bin_entry    (bin_read_data[43:0]),
    .pix_valid    (pix_valid),
    .pix_index    (pix_index),
    .pix_value    (pix_value),
    .pix_last     (pix_last)
  );

  chan_table u_table (
    .clk                  (table_clk),
    .reset_n              (reset_n),
    .running              (running),
    .mem_req              (mem_req),
    .mem_write            (mem_write),
    .mem_sel              (mem_sel),
    .mem_addr             (mem_addr),
    .mem_wdata            (mem_wdata),
    .mem_ack              (mem_ack),
    .mem_rdata            (mem_rdata),
    .coef_request         (coef_request),
    .coef_request_address (coef_request_address),
    .bin_request          (bin_request),
    .bin_request_address  (bin_request_address),
    .coef_select          (coef_select),
    .coef_write           (coef_write),
    .coef_address         (coef_address),
    .coef_write_data      (coef_write_data),
    .coef_read_data       (coef_read_data),
    .bin_select           (bin_select),
    .bin_write            (bin_write),
    .bin_address          (bin_address),
    .bin_write_data       (bin_write_data),
    .bin_read_data        (bin_read_data)
  );

  // Coefficient and bin tables
  sram_sp_256x32 u_coef_ram (
    .clk        (table_clk),
    .select     (coef_select),
    .write      (coef_write),
    .address    (coef_address),
    .write_data (coef_write_data),
    .read_data  (coef_read_data)
  );

  sram_sp_128x64 u_bin_ram (
    .clk        (table_clk),
    .select     (bin_select),
    .write      (bin_write),
    .address    (bin_address),
    .write_data (bin_write_data),
    .read_data  (bin_read_data)
  );

endmodule
