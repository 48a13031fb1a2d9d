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

  // Test bypass, built like the clock multiplexers so that test_mode = 0
  // cuts the raw reset off the output in the timer
  qrr_clock_mux u_bypass (
    .clk0   (stage[STAGES-1]),
    .clk1   (rst_n),
    .select (test_mode),
    .clk_out(rst_sync_n)
  );

endmodule
