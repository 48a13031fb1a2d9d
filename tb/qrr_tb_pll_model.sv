// PLL model for the testbench, with a loss of lock on request
module qrr_pll (
  input  logic       ref_clk,
  input  logic [6:0] cfg_fbdiv,
  input  logic [3:0] cfg_refdiv,
  output logic       clk_out,
  output logic       lock
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int LOCK_CYCLES = 32;

  realtime     last_edge = 0.0;
  realtime     ref_period = 0.0;
  realtime     half_period;
  realtime     phase_start;
  int          steady_cycles = 0;
  int          half_cycles;
  logic [10:0] pins;
  logic [10:0] seen_config = '0;
  logic [10:0] locked_config = '0;
  logic        locked = 1'b0;

  initial clk_out = 1'b0;

  assign pins = {cfg_refdiv, cfg_fbdiv};
  assign lock = locked && pins == locked_config;

  always @(lock) qrr_tb_pll_pkg::pll_locked = lock;

  // Lock detection on the reference clock. A requested loss of lock restarts
  // the count, so the model relocks after LOCK_CYCLES steady edges.
  always @(posedge ref_clk) begin
    if (last_edge > 0.0) ref_period = $realtime - last_edge;
    last_edge = $realtime;

    if (qrr_tb_pll_pkg::lock_drop_request) begin
      qrr_tb_pll_pkg::lock_drop_request = 0;
      steady_cycles = 0;
      locked <= 1'b0;
    end else if (pins != seen_config || cfg_fbdiv == '0 || cfg_refdiv == '0) begin
      steady_cycles = 0;
      locked <= 1'b0;
    end else if (steady_cycles < LOCK_CYCLES) begin
      steady_cycles = steady_cycles + 1;
    end else if (!locked) begin
      locked_config <= seen_config;
      locked <= 1'b1;
    end
    seen_config = pins;
  end

  // Output clock on the ideal grid of the locked period, stopped while unlocked
  always begin
    wait (lock);
    half_period = ref_period * real'(cfg_refdiv) / (2.0 * real'(cfg_fbdiv));
    phase_start = $realtime;
    half_cycles = 0;
    while (lock) begin
      half_cycles = half_cycles + 1;
      #(phase_start + half_cycles * half_period - $realtime);
      clk_out = lock ? !clk_out : 1'b0;
    end
    clk_out = 1'b0;
  end

endmodule
