// Behavioural model of the hard PLL for simulation, in place of the black-box stub.
// It measures the reference period and locks after LOCK_CYCLES reference
// edges of a steady, legal configuration. Lock falls at once when the pins
// leave the configuration it locked to, and the output stops while unlocked.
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

  realtime     last_edge;
  realtime     ref_period;
  realtime     half_period;
  realtime     phase_start;
  int          steady_cycles;
  int          half_cycles;
  logic [10:0] seen_config;
  logic [10:0] locked_config;
  logic        locked;

  initial begin
    last_edge = 0.0;
    ref_period = 0.0;
    steady_cycles = 0;
    seen_config = '0;
    locked_config = '0;
    locked = 1'b0;
    clk_out = 1'b0;
  end

  assign lock = locked && {cfg_refdiv, cfg_fbdiv} == locked_config;

  // Lock detection on the reference clock
  always @(posedge ref_clk) begin
    if (last_edge > 0.0) begin
      ref_period = $realtime - last_edge;
    end
    last_edge = $realtime;

    if ({cfg_refdiv, cfg_fbdiv} != seen_config || cfg_fbdiv == '0 || cfg_refdiv == '0) begin
      steady_cycles = 0;
      locked <= 1'b0;
    end else if (steady_cycles < LOCK_CYCLES) begin
      steady_cycles = steady_cycles + 1;
    end else if (!locked) begin
      locked_config <= seen_config;
      locked <= 1'b1;
    end
    seen_config = {cfg_refdiv, cfg_fbdiv};
  end

  // Output clock, with edges on the ideal grid so that the mean period is exact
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
