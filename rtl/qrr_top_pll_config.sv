// PLL configuration register and core run permission on ref_clk.
// A write that changes PLL_CONFIG first withdraws core_run, which resets the
// core at once, and reaches the PLL pins two reference cycles later, so the
// core is already in reset when the PLL clock is disturbed. core_run returns
// only after the synchronized lock has been high for LOCK_CYCLES cycles with
// the pins equal to the register, which outlasts a stale lock from the
// synchronizer after a change.
module qrr_top_pll_config (
  input  logic        clk,
  input  logic        rst_n,

  // Register access
  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] access_rdata,

  // PLL
  output logic [6:0]  pll_fbdiv,
  output logic [3:0]  pll_refdiv,
  input  logic        pll_lock,

  output logic        core_run
);

  localparam logic [6:0] FBDIV_RESET = 7'd34;
  localparam logic [3:0] REFDIV_RESET = 4'd5;
  localparam int LOCK_CYCLES = 4;

  logic [6:0] fbdiv_q;
  logic [3:0] refdiv_q;
  logic       config_write;
  logic       config_change;
  logic       pins_current;
  logic       run_delayed;
  logic       lock_sync;
  logic [2:0] lock_count;

  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_lock_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (pll_lock),
    .q    (lock_sync)
  );

  // PLL_CONFIG
  assign config_write = access && access_write && access_addr == 10'h000;
  assign config_change = config_write && {access_wdata[11:8], access_wdata[6:0]} != {refdiv_q, fbdiv_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fbdiv_q <= FBDIV_RESET;
      refdiv_q <= REFDIV_RESET;
    end else if (config_write) begin
      fbdiv_q <= access_wdata[6:0];
      refdiv_q <= access_wdata[11:8];
    end
  end

  assign access_rdata = access_addr == 10'h000 ? {20'd0, refdiv_q, 1'b0, fbdiv_q} : '0;

  // PLL pins follow the register once the core has been held for a cycle
  assign pins_current = pll_fbdiv == fbdiv_q && pll_refdiv == refdiv_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pll_fbdiv <= FBDIV_RESET;
      pll_refdiv <= REFDIV_RESET;
      run_delayed <= 1'b0;
    end else begin
      run_delayed <= core_run;
      if (!core_run && !run_delayed) begin
        pll_fbdiv <= fbdiv_q;
        pll_refdiv <= refdiv_q;
      end
    end
  end

  // Core run permission
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_count <= '0;
      core_run <= 1'b0;
    end else if (config_change || !pins_current || !lock_sync) begin
      lock_count <= '0;
      core_run <= 1'b0;
    end else if (lock_count != 3'(LOCK_CYCLES)) begin
      lock_count <= lock_count + 3'd1;
      core_run <= 1'b0;
    end else begin
      core_run <= 1'b1;
    end
  end

endmodule
