// Receiving side of the register handshake in one clock domain.
// The request is synchronized, and the held address and data are copied once
// it is seen; the access strobe follows one cycle later and the acknowledge
// with the read data one cycle after that. The acknowledge is high from reset
// until the request has been seen low, so the register port never starts an
// access that this side could take for one it has given up on. The read data
// has no reset and changes only as the acknowledge rises.
module qrr_top_reg_target #(
  parameter int ADDR_BITS = 10
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // From the register port, held while req is high
  input  logic                 req,
  input  logic                 req_write,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [31:0]          req_wdata,
  output logic                 ack,
  output logic [31:0]          ack_rdata,

  // Local access
  output logic                 access,
  output logic                 access_write,
  output logic [ADDR_BITS-1:0] access_addr,
  output logic [31:0]          access_wdata,
  input  logic [31:0]          access_rdata
);

  logic req_sync;
  logic armed;

  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b1)
  ) u_req_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (req),
    .q    (req_sync)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      access <= 1'b0;
      access_write <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
      ack <= 1'b1;
    end else begin
      access <= 1'b0;

      if (!req_sync) begin
        armed <= 1'b1;
        ack <= 1'b0;
      end else if (armed && !ack && !access) begin
        access <= 1'b1;
        access_write <= req_write;
        access_addr <= req_addr;
        access_wdata <= req_wdata;
      end

      if (access) begin
        ack <= 1'b1;
      end
    end
  end

  // Read data
  // No reset, because the acknowledge stays high through this side's reset
  // and the register port may be taking the data as the reset arrives
  always_ff @(posedge clk) begin
    if (rst_n && access) begin
      ack_rdata <= access_rdata;
    end
  end

  // Crossing checks
  // The held access must stay still from the edge at which the synchronizer
  // may first have caught the request until it is copied. The read data must
  // stay still while the acknowledge is high, this side's reset included.
  held_access_stable: assert property (@(posedge clk) disable iff (!rst_n)
    armed && req_sync && !ack && !access |-> $stable({req_write, req_addr, req_wdata})
      && {req_write, req_addr, req_wdata} == $past({req_write, req_addr, req_wdata}, 2));

  read_data_stable: assert property (@(posedge clk)
    ack && $past(ack) |-> $stable(ack_rdata));

endmodule
