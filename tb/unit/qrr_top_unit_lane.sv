// Lane stand-in for the top's unit testbench: a short FIFO from ingress to
// egress with the sleep handshake. A packet whose connection is 1023 leaves as
// a drop marker, and a seal response with tag 15 gives a tag drop pulse.
module qrr_lane
  import qrr_pkg::*;
#(
  parameter int AES_CYCLES_PER_ROUND = qrr_pkg::AES_CYCLES_PER_ROUND
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic [127:0]                  ingress_tdata,
  input  logic [15:0]                   ingress_tkeep,
  input  logic                          ingress_tlast,
  input  logic [INGRESS_USER_BITS-1:0]  ingress_tuser,
  input  logic                          ingress_tvalid,
  output logic                          ingress_tready,
  output logic [127:0]                  egress_tdata,
  output logic [15:0]                   egress_tkeep,
  output logic                          egress_tlast,
  output logic [EGRESS_USER_BITS-1:0]   egress_tuser,
  output logic                          egress_tvalid,
  input  logic                          egress_tready,
  output logic [127:0]                  seal_req_tdata,
  output logic [15:0]                   seal_req_tkeep,
  output logic                          seal_req_tlast,
  output logic [SEAL_REQ_USER_BITS-1:0] seal_req_tuser,
  output logic                          seal_req_tvalid,
  input  logic                          seal_req_tready,
  input  logic [127:0]                  seal_rsp_tdata,
  input  logic [15:0]                   seal_rsp_tkeep,
  input  logic                          seal_rsp_tlast,
  input  logic [SEAL_RSP_USER_BITS-1:0] seal_rsp_tuser,
  input  logic                          seal_rsp_tvalid,
  output logic                          seal_rsp_tready,
  output logic                          lane_req_valid,
  input  logic                          lane_req_ready,
  output logic [CONN_BITS-1:0]          lane_req_conn,
  output logic [SEQ_BITS-1:0]           lane_req_seq,
  input  logic                          lane_rsp_valid,
  input  logic                          lane_rsp_drop,
  input  logic [DCID_BITS-1:0]          lane_rsp_dcid,
  input  logic [DCID_LEN_BITS-1:0]      lane_rsp_dcid_len,
  input  logic [KEY_BITS-1:0]           lane_rsp_key,
  input  logic [PN_BITS-1:0]            lane_rsp_pn,
  input  logic [PN_BITS-1:0]            lane_rsp_largest,
  input  logic                          lane_rsp_acked,
  input  logic                          cfg_enable,
  output logic                          cfg_tag_drop,
  output logic                          idle,
  input  logic                          sleep_req,
  output logic                          sleep_ack,
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

  localparam int DEPTH = 4;
  localparam int BEAT_BITS = 128 + 16 + 1 + EGRESS_USER_BITS;

  logic [BEAT_BITS-1:0] fifo [DEPTH];
  logic [2:0]           count;
  logic [1:0]           head;
  logic [1:0]           tail;
  logic [15:0]          packet_seq;
  logic                 packet_drop;
  logic                 in_packet;
  logic                 push;
  logic                 pop;
  logic [15:0]          beat_seq;
  logic                 beat_drop;
  int unsigned          edges;
  int unsigned          accepted_edge [$];

  assign push = ingress_tvalid && ingress_tready;
  assign pop = egress_tvalid && egress_tready;
  assign beat_seq = in_packet ? packet_seq : ingress_tuser[IU_SEQ_LSB +: SEQ_BITS];
  assign beat_drop = in_packet ? packet_drop : ingress_tuser[IU_CONN_LSB +: CONN_BITS] == '1;

  always_ff @(posedge clk) begin
    edges <= edges + 1;
    if (!rst_n) begin
      count <= '0;
      head <= '0;
      tail <= '0;
      in_packet <= 1'b0;
      packet_seq <= '0;
      packet_drop <= 1'b0;
      ingress_tready <= 1'b0;
      sleep_ack <= 1'b0;
      cfg_tag_drop <= 1'b0;
      seal_rsp_tready <= 1'b0;
    end else begin
      if (push) begin
        fifo[tail] <= {beat_drop, beat_seq, ingress_tlast, ingress_tkeep, ingress_tdata};
        tail <= tail + 2'd1;
        in_packet <= !ingress_tlast;
        packet_seq <= beat_seq;
        packet_drop <= beat_drop;
        accepted_edge.push_back(edges);
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      count <= count + 3'(push) - 3'(pop);
      ingress_tready <= cfg_enable && !sleep_req && (count + 3'(push) - 3'(pop)) < 3'(DEPTH - 1);
      sleep_ack <= sleep_req && count == 0 && !push;
      seal_rsp_tready <= !sleep_req;
      cfg_tag_drop <= seal_rsp_tvalid && seal_rsp_tready && seal_rsp_tlast && seal_rsp_tuser == 4'hF;
    end
  end

  assign egress_tvalid = count != 0;
  assign {egress_tuser, egress_tlast, egress_tkeep, egress_tdata} = fifo[head];
  assign idle = count == 0 && !in_packet;

  assign seal_req_tdata = '0;
  assign seal_req_tkeep = '0;
  assign seal_req_tlast = 1'b0;
  assign seal_req_tuser = '0;
  assign seal_req_tvalid = 1'b0;
  assign lane_req_valid = 1'b0;
  assign lane_req_conn = '0;
  assign lane_req_seq = '0;
  assign scan_out = '0;

endmodule
