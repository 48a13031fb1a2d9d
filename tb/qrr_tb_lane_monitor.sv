// Scoreboard and handshake checks of one lane's seal request and egress streams
module qrr_tb_lane_monitor
  import qrr_pkg::*;
  import qrr_tb_model_pkg::*;
#(
  parameter int LANE = 0
) (
  input logic                          clk,
  input logic                          rst_n,
  input logic                          quiet,
  input longint                        cycle,
  input logic [127:0]                  seal_tdata,
  input logic [15:0]                   seal_tkeep,
  input logic                          seal_tlast,
  input logic [SEAL_REQ_USER_BITS-1:0] seal_tuser,
  input logic                          seal_tvalid,
  input logic                          seal_tready,
  input logic [127:0]                  egress_tdata,
  input logic [15:0]                   egress_tkeep,
  input logic                          egress_tlast,
  input logic [EGRESS_USER_BITS-1:0]   egress_tuser,
  input logic                          egress_tvalid,
  input logic                          egress_tready
);

  logic [127:0] seal_data [$];
  logic [15:0] seal_keep [$];
  logic [SEAL_REQ_USER_BITS-1:0] seal_user [$];
  longint seal_first_valid = -1;
  longint seal_first_cycle = 0;
  real seal_first_time = 0;

  logic [127:0] egress_data [$];
  logic [15:0] egress_keep [$];
  logic [EGRESS_USER_BITS-1:0] egress_user [$];

  always @(posedge clk) begin
    if (!rst_n || flush || !checks_on) begin
      seal_data.delete();
      seal_keep.delete();
      seal_user.delete();
      seal_first_valid = -1;
      egress_data.delete();
      egress_keep.delete();
      egress_user.delete();
    end else begin
      if (seal_tvalid && seal_first_valid < 0) begin
        seal_first_valid = cycle;
        seal_first_time = $realtime;
      end
      if (seal_tvalid && seal_tready) begin
        if (seal_data.size() == 0) seal_first_cycle = cycle;
        if (trace) $display("trace %0d seal_req%0d: %h keep %h last %b user %h", cycle, LANE, seal_tdata, seal_tkeep, seal_tlast, seal_tuser);
        seal_data.push_back(seal_tdata);
        seal_keep.push_back(seal_tkeep);
        seal_user.push_back(seal_tuser);
        if (seal_tlast || seal_data.size() > 64) begin
          if (!seal_tlast) fail($sformatf("seal_req%0d: packet longer than 64 beats", LANE));
          check_seal(LANE, seal_data, seal_keep, seal_user, seal_first_valid, seal_first_cycle, seal_first_time);
          seal_data.delete();
          seal_keep.delete();
          seal_user.delete();
          seal_first_valid = -1;
        end
      end

      if (egress_tvalid && egress_tready) begin
        if (trace) $display("trace %0d egress%0d: %h keep %h last %b user %h", cycle, LANE, egress_tdata, egress_tkeep, egress_tlast, egress_tuser);
        egress_data.push_back(egress_tdata);
        egress_keep.push_back(egress_tkeep);
        egress_user.push_back(egress_tuser);
        if (egress_tlast || egress_data.size() > 64) begin
          if (!egress_tlast) fail($sformatf("egress%0d: packet longer than 64 beats", LANE));
          check_egress(LANE, egress_data, egress_keep, egress_user);
          egress_data.delete();
          egress_keep.delete();
          egress_user.delete();
        end
      end
    end
  end

  // A sender holds valid and the beat until it transfers
  seal_held: assert property (@(posedge clk) disable iff (quiet)
    seal_tvalid && !seal_tready |=> seal_tvalid && $stable({seal_tdata, seal_tkeep, seal_tlast, seal_tuser}))
    else fail($sformatf("seal_req%0d: beat withdrawn or changed before it transferred", LANE));

  egress_held: assert property (@(posedge clk) disable iff (quiet)
    egress_tvalid && !egress_tready |=> egress_tvalid && $stable({egress_tdata, egress_tkeep, egress_tlast, egress_tuser}))
    else fail($sformatf("egress%0d: beat withdrawn or changed before it transferred", LANE));

endmodule
