// Nile-IDM top level

module nile_idm (
  input  logic         clk_smp,
  input  logic         rst_smp_n,
  input  logic [11:0]  smp_data0,
  input  logic [11:0]  smp_data1,
  input  logic [11:0]  smp_data2,
  input  logic [11:0]  smp_data3,
  input  logic         smp_period,
  input  logic         trig_event,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [255:0] out_data,
  output logic [15:0]  out_tag,
  output logic         out_last,

  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  input  logic [3:0]   apb_pstrb,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]   apb_pprot,
  // verilator lint_on UNUSEDSIGNAL
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         test_mode,
  // The top's own chains are stitched by the layout flow
  // verilator lint_off UNUSEDSIGNAL
  input  logic [71:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [71:0]  scan_out
);

  logic [4:0]        smp_reset_n;
  logic              reset_n;
  logic              apb_reset_n;

  logic [3:0][11:0]  chan_data;
  logic [3:0]        chan_period;
  logic              frame_period;
  logic              trigger;

  logic [3:0]        ctl_run;
  logic [3:0]        mem_req;
  logic              mem_write;
  logic              mem_sel;
  logic [7:0]        mem_addr;
  logic [63:0]       mem_wdata;
  logic [3:0]        mem_ack;
  logic [3:0][63:0]  mem_rdata;
  logic [3:0]        pix_valid;
  logic [3:0][5:0]   pix_index;
  logic [3:0][15:0]  pix_value;
  logic [3:0]        pix_last;

  logic              pixel_valid;
  logic [5:0]        pixel_index;
  logic [63:0]       pixel_value;
  logic              pixel_last;
  logic              mismatch;
  logic              line_window;
  logic              frame_start;

  logic              write_pixel;
  logic              write_zero;
  logic [6:0]        write_word;
  logic              read_request;
  logic [1:0]        read_quad;
  logic [6:0]        read_word;
  logic [15:0][63:0] read_data;

  logic              line_available;
  logic [4:0]        line_slot;
  logic [15:0]       line_tag;
  logic              line_issued;
  logic              line_accepted;

  logic              busy;
  logic              reset_status;
  logic [15:0]       frame_count;
  logic [15:0]       trigger_ignored;
  logic [15:0]       lines_dropped;

  logic              enable;
  logic [5:0]        frame_lines;
  logic [7:0]        frame_delay;
  logic [3:0]        chan_mask;
  logic [3:0]        frame_mask;
  logic              request_raise;
  logic              request_drop;
  logic              request_write;
  logic [1:0]        request_target;
  logic [1:0]        request_channel;
  logic [7:0]        request_address;
  logic [63:0]       request_data;
  logic              acknowledge;
  logic [63:0]       response;

  // Resets
  idm_reset_sync #(
    .COPIES (5),
    .DEPTH  (2)
  ) u_smp_reset (
    .clk        (clk_smp),
    .reset_in_n (rst_smp_n),
    .reset_n    (smp_reset_n)
  );

  assign reset_n = smp_reset_n[4];

  idm_reset_sync u_apb_reset (
    .clk        (apb_pclk),
    .reset_in_n (apb_presetn),
    .reset_n    (apb_reset_n)
  );

  // Edge ring
  idm_ingress u_ingress (
    .clk          (clk_smp),
    .reset_n      (reset_n),
    .smp_data0    (smp_data0),
    .smp_data1    (smp_data1),
    .smp_data2    (smp_data2),
    .smp_data3    (smp_data3),
    .smp_period   (smp_period),
    .trig_event   (trig_event),
    .data0        (chan_data[0]),
    .data1        (chan_data[1]),
    .data2        (chan_data[2]),
    .data3        (chan_data[3]),
    .period       (chan_period),
    .frame_period (frame_period),
    .trigger      (trigger)
  );

  // Channel partitions
  nile_chan u_chan0 (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_reset_n[0]),
    .smp_data   (chan_data[0]),
    .smp_period (chan_period[0]),
    .ctl_run    (ctl_run[0]),
    .mem_req    (mem_req[0]),
    .mem_write  (mem_write),
    .mem_sel    (mem_sel),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_ack    (mem_ack[0]),
    .mem_rdata  (mem_rdata[0]),
    .pix_valid  (pix_valid[0]),
    .pix_index  (pix_index[0]),
    .pix_value  (pix_value[0]),
    .pix_last   (pix_last[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[15:0]),
    .scan_out   (scan_out[15:0])
  );

  nile_chan u_chan1 (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_reset_n[1]),
    .smp_data   (chan_data[1]),
    .smp_period (chan_period[1]),
    .ctl_run    (ctl_run[1]),
    .mem_req    (mem_req[1]),
    .mem_write  (mem_write),
    .mem_sel    (mem_sel),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_ack    (mem_ack[1]),
    .mem_rdata  (mem_rdata[1]),
    .pix_valid  (pix_valid[1]),
    .pix_index  (pix_index[1]),
    .pix_value  (pix_value[1]),
    .pix_last   (pix_last[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[31:16]),
    .scan_out   (scan_out[31:16])
  );

  nile_chan u_chan2 (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_reset_n[2]),
    .smp_data   (chan_data[2]),
    .smp_period (chan_period[2]),
    .ctl_run    (ctl_run[2]),
    .mem_req    (mem_req[2]),
    .mem_write  (mem_write),
    .mem_sel    (mem_sel),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_ack    (mem_ack[2]),
    .mem_rdata  (mem_rdata[2]),
    .pix_valid  (pix_valid[2]),
    .pix_index  (pix_index[2]),
    .pix_value  (pix_value[2]),
    .pix_last   (pix_last[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[47:32]),
    .scan_out   (scan_out[47:32])
  );

  nile_chan u_chan3 (
    .clk_smp    (clk_smp),
    .rst_smp_n  (smp_reset_n[3]),
    .smp_data   (chan_data[3]),
    .smp_period (chan_period[3]),
    .ctl_run    (ctl_run[3]),
    .mem_req    (mem_req[3]),
    .mem_write  (mem_write),
    .mem_sel    (mem_sel),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_ack    (mem_ack[3]),
    .mem_rdata  (mem_rdata[3]),
    .pix_valid  (pix_valid[3]),
    .pix_index  (pix_index[3]),
    .pix_value  (pix_value[3]),
    .pix_last   (pix_last[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[63:48]),
    .scan_out   (scan_out[63:48])
  );

  // Tie the top's own scan outputs until the chains are stitched
  assign scan_out[71:64] = '0;

  // Pixel path
  idm_steer u_steer (
    .clk         (clk_smp),
    .reset_n     (reset_n),
    .pix_valid   (pix_valid),
    .pix_index   (pix_index),
    .pix_value   (pix_value),
    .pix_last    (pix_last),
    .running     (ctl_run),
    .line_window (line_window),
    .frame_start (frame_start),
    .mask        (frame_mask),
    .pixel_valid (pixel_valid),
    .pixel_index (pixel_index),
    .pixel_value (pixel_value),
    .pixel_last  (pixel_last),
    .mismatch    (mismatch)
  );

  idm_frame u_frame (
    .clk             (clk_smp),
    .reset_n         (reset_n),
    .enable_async    (enable),
    .lines_async     (frame_lines),
    .delay_async     (frame_delay),
    .mask_async      (chan_mask),
    .strobe          (frame_period),
    .trigger         (trigger),
    .pixel_valid     (pixel_valid),
    .pixel_quarter   (pixel_index[5:4]),
    .pixel_last      (pixel_last),
    .ctl_run         (ctl_run),
    .line_window     (line_window),
    .frame_start     (frame_start),
    .frame_mask      (frame_mask),
    .write_pixel     (write_pixel),
    .write_zero      (write_zero),
    .write_word      (write_word),
    .line_available  (line_available),
    .line_slot       (line_slot),
    .line_tag        (line_tag),
    .line_issued     (line_issued),
    .line_accepted   (line_accepted),
    .busy            (busy),
    .reset_status    (reset_status),
    .frame_count     (frame_count),
    .trigger_ignored (trigger_ignored),
    .lines_dropped   (lines_dropped)
  );

  idm_linebuf u_linebuf (
    .clk          (clk_smp),
    .reset_n      (reset_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_pixel  (write_pixel),
    .write_zero   (write_zero),
    .write_bank   (pixel_index[3:0]),
    .write_word   (write_word),
    .write_value  (pixel_value),
    .read_request (read_request),
    .read_quad    (read_quad),
    .read_word    (read_word),
    .read_data    (read_data)
  );

  idm_readout u_readout (
    .clk            (clk_smp),
    .reset_n        (reset_n),
    .line_available (line_available),
    .line_slot      (line_slot),
    .line_tag       (line_tag),
    .line_issued    (line_issued),
    .line_accepted  (line_accepted),
    .read_request   (read_request),
    .read_quad      (read_quad),
    .read_word      (read_word),
    .read_data      (read_data),
    .out_ready      (out_ready),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_tag        (out_tag),
    .out_last       (out_last)
  );

  // Register file and table access
  idm_regs u_regs (
    .clk             (apb_pclk),
    .reset_n         (apb_reset_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .pstrb           (apb_pstrb),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .enable          (enable),
    .frame_lines     (frame_lines),
    .frame_delay     (frame_delay),
    .chan_mask       (chan_mask),
    .busy_async      (busy),
    .reset_async     (reset_status),
    .mismatch_async  (mismatch),
    .request_raise   (request_raise),
    .request_drop    (request_drop),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_channel (request_channel),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response        (response)
  );

  idm_handshake u_handshake (
    .apb_clk         (apb_pclk),
    .apb_reset_n     (apb_reset_n),
    .request_raise   (request_raise),
    .request_drop    (request_drop),
    .request_write   (request_write),
    .request_target  (request_target),
    .request_channel (request_channel),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response        (response),
    .clk_smp         (clk_smp),
    .smp_reset_n     (reset_n),
    .mem_req         (mem_req),
    .mem_write       (mem_write),
    .mem_sel         (mem_sel),
    .mem_addr        (mem_addr),
    .mem_wdata       (mem_wdata),
    .mem_ack         (mem_ack),
    .mem_rdata       (mem_rdata),
    .frame_count     (frame_count),
    .trigger_ignored (trigger_ignored),
    .lines_dropped   (lines_dropped)
  );

endmodule
