// Static select for test, changed only with the clocks stopped. It is built
// from kit cells because a mapped mux can keep a consensus term through which
// the unselected input still reaches the output, and case analysis on the
// select would then leave both clocks on the tree.
module qrr_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx1_ASAP7_75t_L u_select_inv (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1(select),
    .A2(clk1),
    .B1(select_n),
    .B2(clk0),
    .Y (clk_out)
  );

endmodule
