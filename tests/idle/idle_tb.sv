// Idle activity testbench

`timescale 1ns / 1ps

module idle_tb;

  logic         clk_smp = 0;
  logic         rst_smp_n = 0;
  logic [11:0]  smp_data0 = 0;
  logic [11:0]  smp_data1 = 0;
  logic [11:0]  smp_data2 = 0;
  logic [11:0]  smp_data3 = 0;
  logic         smp_period = 0;
  logic         trig_event = 0;
  logic         out_valid;
  logic         out_ready = 1;
  logic [255:0] out_data;
  logic [15:0]  out_tag;
  logic         out_last;
  logic         apb_pclk = 0;
  logic         apb_presetn = 0;
  logic         apb_psel = 0;
  logic         apb_penable = 0;
  logic         apb_pwrite = 0;
  logic [15:0]  apb_paddr = 0;
  logic [31:0]  apb_pwdata = 0;
  logic [3:0]   apb_pstrb = 0;
  logic [2:0]   apb_pprot = 0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [71:0]  scan_in = 0;
  logic [71:0]  scan_out;

  nile_idm dut (.*);

  // Sample clock at 833 ps and APB clock at 10 ns
  always begin
    #0.416 clk_smp = 1;
    #0.417 clk_smp = 0;
  end

  always #5 apb_pclk = ~apb_pclk;

  // Keep the strobe periodic, as the ADC interface does while no cell passes
  int strobe_cycles = 256;
  int phase = 0;

  always @(posedge clk_smp) begin
    phase <= (strobe_cycles > 0 && phase == strobe_cycles - 1) ? 0 : phase + 1;
    smp_period <= strobe_cycles > 0 && phase == strobe_cycles - 1;
  end

  // Drive at the falling edge and judge the access phase half a cycle later,
  // since the task can't use nonblocking assignments in every simulator
  task automatic apb_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(negedge apb_pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    apb_pstrb = write ? 4'b1111 : 4'b0000;
    @(negedge apb_pclk);
    apb_penable = 1;
    #1;
    while (apb_pready !== 1'b1 && waits < 1000) begin
      @(negedge apb_pclk);
      #1;
      waits++;
    end
    if (apb_pready !== 1'b1) begin
      $display("IDLE FAIL APB access to 'h%04h got no ready", address);
      $finish;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(posedge apb_pclk);
    #1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  int settle_cycles = 1000;
  int window_cycles = 2000;
  string dump_file = "idle.vcd";
  logic [31:0] read_data;
  logic error;

  initial begin
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("window=%d", window_cycles));
    void'($value$plusargs("strobe=%d", strobe_cycles));
    void'($value$plusargs("vcd=%s", dump_file));

    // Hold both resets past their minimum low times
    repeat (64) @(posedge clk_smp);
    repeat (2) @(negedge apb_pclk);
    rst_smp_n = 1;
    @(negedge apb_pclk);
    apb_presetn = 1;
    $display("IDLE resets released at %0t", $time);

    // Wait for STATUS.SMP_RESET to fall, then set CTRL.ENABLE
    for (int poll = 0; poll < 100; poll++) begin
      apb_access(0, 16'h0004, 0, read_data, error);
      if (!error && read_data[1] == 1'b0) break;
    end
    if (read_data[1] !== 1'b0) begin
      $display("IDLE FAIL STATUS.SMP_RESET stays %b", read_data[1]);
      $finish;
    end
    apb_access(1, 16'h0000, 32'h1, read_data, error);
    if (error) begin
      $display("IDLE FAIL the write of CTRL.ENABLE ended with PSLVERR");
      $finish;
    end
    apb_access(0, 16'h0000, 0, read_data, error);
    if (error || read_data[0] !== 1'b1) begin
      $display("IDLE FAIL CTRL reads %h", read_data);
      $finish;
    end
    $display("IDLE enabled at %0t", $time);

    // Settle, then record the window from one rising sample edge to another
    repeat (settle_cycles) @(posedge clk_smp);
    #0.2;
    $dumpfile(dump_file);
    $dumpvars(0, dut);
    $display("IDLE window from %0t", $time);
    repeat (window_cycles) @(posedge clk_smp);
    #0.2;
    $display("IDLE window to %0t", $time);
    $display("IDLE cycles %0d out_valid %b", window_cycles, out_valid);
    $dumpflush;
    $display("IDLE DONE");
    $finish;
  end

endmodule
