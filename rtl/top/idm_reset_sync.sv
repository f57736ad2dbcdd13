// Reset synchronizer

module idm_reset_sync #(
  parameter int COPIES = 1,
  parameter int DEPTH  = 0
) (
  input  logic              clk,
  input  logic              reset_in_n,
  output logic [COPIES-1:0] reset_n
);

  logic [1:0] sync;

  // Synchronize the raw reset
  always_ff @(posedge clk) begin
    sync[0] <= reset_in_n;
    sync[1] <= sync[0];
  end

  // Pipeline one copy per destination
  generate
    if (DEPTH == 0) begin : g_direct
      assign reset_n = {COPIES{sync[1]}};
    end else begin : g_pipeline
      logic [COPIES-1:0] stage [DEPTH];

      always_ff @(posedge clk) begin
        stage[0] <= {COPIES{sync[1]}};
        for (int i = 1; i < DEPTH; i++) begin
          stage[i] <= stage[i-1];
        end
      end

      assign reset_n = stage[DEPTH-1];
    end
  endgenerate

endmodule
