// Bank branch clock probe

module bank_branch_probe #(
  parameter int BANKS = 16,
  parameter int SETTLE_CYCLES = 8
) (
  input logic             clk,
  input logic             scan_en,
  input logic             test_mode,
  input logic             branch_clk,
  input logic [BANKS-1:0] write_clk,
  input logic [BANKS-1:0] read_clk,
  input logic [BANKS-1:0] write_enable,
  input logic [BANKS-1:0] read_enable
);

  logic             branch_before = 1'b0;
  logic             branch_rose = 1'b0;
  logic [BANKS-1:0] write_before = '0;
  logic [BANKS-1:0] read_before = '0;
  logic [BANKS-1:0] write_rose = '0;
  logic [BANKS-1:0] read_rose = '0;
  logic [BANKS-1:0] write_seen = '0;
  logic [BANKS-1:0] read_seen = '0;
  logic             access_seen = 1'b0;
  logic             test_enable_seen = 1'b0;
  longint           cycles = 0;
  longint           branch_edges = 0;
  longint           stopped_cycles = 0;
  longint           bank_accesses = 0;
  longint           forced_cycles = 0;
  longint           failures = 0;

  // Mark rising edges of the branch and of every bank pin
  always @(branch_clk) begin
    if (branch_before === 1'b0 && branch_clk === 1'b1) begin
      branch_rose = 1'b1;
    end
    branch_before = branch_clk;
  end

  always @(write_clk or read_clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (write_before[b] === 1'b0 && write_clk[b] === 1'b1) begin
        write_rose[b] = 1'b1;
      end
      if (read_before[b] === 1'b0 && read_clk[b] === 1'b1) begin
        read_rose[b] = 1'b1;
      end
    end
    write_before = write_clk;
    read_before = read_clk;
  end

  // Count failures in the bench, so that the run ends in BENCH FAIL
  function automatic void flag(input string message);
    failures++;
    nile_tb.fail($sformatf("bank branch: %s", message));
  endfunction

  // Judge the rising edge of clk_smp just passed
  // The enables and test inputs were sampled at the falling edge before it,
  // which is what the gate latches and the RAM ports saw at that edge. The
  // first cycles are skipped while the gate latches are unknown.
  always @(negedge clk) begin
    cycles++;
    if (cycles > SETTLE_CYCLES) begin
      if (access_seen && !branch_rose) begin
        flag("branch clock stopped in a cycle in which a bank was written or read");
      end
      if (test_enable_seen && !branch_rose) begin
        flag("branch clock stopped with test_mode or scan_en high");
      end
      if (!access_seen && !test_enable_seen && branch_rose) begin
        flag("branch clock ran in a cycle in which no bank was written or read");
      end
      if ((|{write_rose, read_rose}) && !branch_rose) begin
        flag($sformatf("bank clock pins rose while the branch clock was stopped (write %h, read %h)",
                       write_rose, read_rose));
      end

      branch_edges += branch_rose;
      stopped_cycles += !branch_rose;
      bank_accesses += $countones(write_seen) + $countones(read_seen);
      forced_cycles += test_enable_seen;
    end

    branch_rose = 1'b0;
    write_rose = '0;
    read_rose = '0;
    write_seen = write_enable;
    read_seen = read_enable;
    access_seen = (|{write_enable, read_enable}) === 1'b1;
    test_enable_seen = (scan_en | test_mode) === 1'b1;
  end

  final begin
    $display("bank branch gate: %0d edges, %0d cycles stopped, %0d bank accesses, %0d forced open, %0d failures, over %0d cycles",
             branch_edges, stopped_cycles, bank_accesses, forced_cycles, failures, cycles - SETTLE_CYCLES);
  end

endmodule

// Attach to the top, whose ports and line buffer the probe watches
bind nile_idm bank_branch_probe u_bank_branch_probe (
  .clk          (clk_smp),
  .scan_en      (scan_en),
  .test_mode    (test_mode),
  .branch_clk   (u_linebuf.u_branch_gate.gated_clk),
  .write_clk    ({u_linebuf.bank[15].u_bank.write_clk, u_linebuf.bank[14].u_bank.write_clk, u_linebuf.bank[13].u_bank.write_clk, u_linebuf.bank[12].u_bank.write_clk,
                  u_linebuf.bank[11].u_bank.write_clk, u_linebuf.bank[10].u_bank.write_clk, u_linebuf.bank[9].u_bank.write_clk, u_linebuf.bank[8].u_bank.write_clk,
                  u_linebuf.bank[7].u_bank.write_clk, u_linebuf.bank[6].u_bank.write_clk, u_linebuf.bank[5].u_bank.write_clk, u_linebuf.bank[4].u_bank.write_clk,
                  u_linebuf.bank[3].u_bank.write_clk, u_linebuf.bank[2].u_bank.write_clk, u_linebuf.bank[1].u_bank.write_clk, u_linebuf.bank[0].u_bank.write_clk}),
  .read_clk     ({u_linebuf.bank[15].u_bank.read_clk, u_linebuf.bank[14].u_bank.read_clk, u_linebuf.bank[13].u_bank.read_clk, u_linebuf.bank[12].u_bank.read_clk,
                  u_linebuf.bank[11].u_bank.read_clk, u_linebuf.bank[10].u_bank.read_clk, u_linebuf.bank[9].u_bank.read_clk, u_linebuf.bank[8].u_bank.read_clk,
                  u_linebuf.bank[7].u_bank.read_clk, u_linebuf.bank[6].u_bank.read_clk, u_linebuf.bank[5].u_bank.read_clk, u_linebuf.bank[4].u_bank.read_clk,
                  u_linebuf.bank[3].u_bank.read_clk, u_linebuf.bank[2].u_bank.read_clk, u_linebuf.bank[1].u_bank.read_clk, u_linebuf.bank[0].u_bank.read_clk}),
  .write_enable ({u_linebuf.bank[15].u_bank.write_enable, u_linebuf.bank[14].u_bank.write_enable, u_linebuf.bank[13].u_bank.write_enable, u_linebuf.bank[12].u_bank.write_enable,
                  u_linebuf.bank[11].u_bank.write_enable, u_linebuf.bank[10].u_bank.write_enable, u_linebuf.bank[9].u_bank.write_enable, u_linebuf.bank[8].u_bank.write_enable,
                  u_linebuf.bank[7].u_bank.write_enable, u_linebuf.bank[6].u_bank.write_enable, u_linebuf.bank[5].u_bank.write_enable, u_linebuf.bank[4].u_bank.write_enable,
                  u_linebuf.bank[3].u_bank.write_enable, u_linebuf.bank[2].u_bank.write_enable, u_linebuf.bank[1].u_bank.write_enable, u_linebuf.bank[0].u_bank.write_enable}),
  .read_enable  ({u_linebuf.bank[15].u_bank.read_enable, u_linebuf.bank[14].u_bank.read_enable, u_linebuf.bank[13].u_bank.read_enable, u_linebuf.bank[12].u_bank.read_enable,
                  u_linebuf.bank[11].u_bank.read_enable, u_linebuf.bank[10].u_bank.read_enable, u_linebuf.bank[9].u_bank.read_enable, u_linebuf.bank[8].u_bank.read_enable,
                  u_linebuf.bank[7].u_bank.read_enable, u_linebuf.bank[6].u_bank.read_enable, u_linebuf.bank[5].u_bank.read_enable, u_linebuf.bank[4].u_bank.read_enable,
                  u_linebuf.bank[3].u_bank.read_enable, u_linebuf.bank[2].u_bank.read_enable, u_linebuf.bank[1].u_bank.read_enable, u_linebuf.bank[0].u_bank.read_enable})
);
