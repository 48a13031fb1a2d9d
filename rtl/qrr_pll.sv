// Hard PLL, supplied as a black box with its own abstract and timing views
(* blackbox *)
module qrr_pll (
  input  logic       ref_clk,
  input  logic [6:0] cfg_fbdiv,
  input  logic [3:0] cfg_refdiv,
  output logic       clk_out,
  output logic       lock
);
endmodule
