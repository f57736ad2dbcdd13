// Sample and trigger ingress

module idm_ingress (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [11:0] smp_data0,
  input  logic [11:0] smp_data1,
  input  logic [11:0] smp_data2,
  input  logic [11:0] smp_data3,
  input  logic        smp_period,
  input  logic        trig_event,
  output logic [11:0] data0,
  output logic [11:0] data1,
  output logic [11:0] data2,
  output logic [11:0] data3,
  output logic [3:0]  period,
  output logic        frame_period,
  output logic        trigger
);

  // Register the sample buses
  always_ff @(posedge clk) begin
    data0 <= smp_data0;
    data1 <= smp_data1;
    data2 <= smp_data2;
    data3 <= smp_data3;
  end

  // Register the strobe once per partition and once for frame control
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      period       <= '0;
      frame_period <= 1'b0;
      trigger      <= 1'b0;
    end else begin
      period       <= {4{smp_period}};
      frame_period <= smp_period;
      trigger      <= trig_event;
    end
  end

endmodule
