// Reset synchronizer: asserts at once, releases after STAGES edges of clk.
// In scan test the raw reset passes straight through so that the tester controls it.
module qrr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  assign rst_sync_n = test_mode ? rst_n : stage[STAGES-1];

endmodule
