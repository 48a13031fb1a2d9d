// Two-port 64x64 register file, one write and one read port on the same clock
module qrr_regfile_64x64 (
  input  logic        clk,
  input  logic        write,
  input  logic [5:0]  write_addr,
  input  logic [63:0] wdata,
  input  logic        read,
  input  logic [5:0]  read_addr,
  output logic [63:0] rdata
);

  fakeregfile_64x64 u_macro (
    .wclk     (clk),
    .wen_in   (write),
    .waddr_in (write_addr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}}),
    .rclk     (clk),
    .ren_in   (read),
    .raddr_in (read_addr),
    .rdata_out(rdata)
  );

endmodule
