// Reset synchronizers and the registered resets of each domain and partition.
// The core is held in reset by rst_core_n, by rst_ref_n, and while the
// reference domain withholds core_run (before the first lock, after a loss of
// lock or a PLL_CONFIG change, until relock). All three assert at once and
// release through the core reset synchronizer. The lock-lost flag takes
// rst_core_n alone through a second synchronizer.
module qrr_top_reset
  import qrr_pkg::*;
(
  input  logic             core_clk,
  input  logic             ref_clk,
  input  logic             reg_clk,
  input  logic             test_mode,

  input  logic             rst_core_n,
  input  logic             rst_ref_n,
  input  logic             rst_reg_n,
  input  logic             core_run,

  // Synchronizer outputs, asserted at once
  output logic             core_reset_n,
  output logic [2*LANES:0] port_reset_n,
  output logic             core_por_n,
  output logic             ref_reset_n,
  output logic             reg_reset_n,

  // Registered synchronous resets
  output logic [LANES-1:0] lane_rst_n,
  output logic             table_rst_n,
  output logic [LANES-1:0] lane_slice_rst_n,
  output logic             ack_slice_rst_n,
  output logic             core_logic_rst_n,
  output logic             ref_logic_rst_n,
  output logic             reg_logic_rst_n
);

  logic core_hold_n;

  // In scan test the core reset comes from rst_core_n alone
  assign core_hold_n = rst_core_n && (test_mode || (rst_ref_n && core_run));

  qrr_reset_sync #(
    .STAGES(2)
  ) u_core_reset_sync (
    .clk       (core_clk),
    .rst_n     (core_hold_n),
    .test_mode (test_mode),
    .rst_sync_n(core_reset_n)
  );

  // Port ready gating
  // Each group of stream ports (ingress L, seal response L, ACK) has a reset
  // synchronizer of its own beside its ports, so that the readies fall at
  // once in reset without a path from the south strip to every die edge.
  for (genvar port = 0; port <= 2 * LANES; port++) begin : g_port_reset
    qrr_reset_sync #(
      .STAGES(2)
    ) u_sync (
      .clk       (core_clk),
      .rst_n     (core_hold_n),
      .test_mode (test_mode),
      .rst_sync_n(port_reset_n[port])
    );
  end

  qrr_reset_sync #(
    .STAGES(2)
  ) u_core_por_sync (
    .clk       (core_clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .rst_sync_n(core_por_n)
  );

  qrr_reset_sync #(
    .STAGES(2)
  ) u_ref_reset_sync (
    .clk       (ref_clk),
    .rst_n     (rst_ref_n),
    .test_mode (test_mode),
    .rst_sync_n(ref_reset_n)
  );

  qrr_reset_sync #(
    .STAGES(2)
  ) u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_n     (rst_reg_n),
    .test_mode (test_mode),
    .rst_sync_n(reg_reset_n)
  );

  // Core partitions and the top's core logic
  always_ff @(posedge core_clk) begin
    if (!core_reset_n) begin
      lane_rst_n <= '0;
      table_rst_n <= 1'b0;
      lane_slice_rst_n <= '0;
      ack_slice_rst_n <= 1'b0;
      core_logic_rst_n <= 1'b0;
    end else begin
      lane_rst_n <= '1;
      table_rst_n <= 1'b1;
      lane_slice_rst_n <= '1;
      ack_slice_rst_n <= 1'b1;
      core_logic_rst_n <= 1'b1;
    end
  end

  // Reference and register domains
  always_ff @(posedge ref_clk) begin
    if (!ref_reset_n) begin
      ref_logic_rst_n <= 1'b0;
    end else begin
      ref_logic_rst_n <= 1'b1;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_reset_n) begin
      reg_logic_rst_n <= 1'b0;
    end else begin
      reg_logic_rst_n <= 1'b1;
    end
  end

endmodule
