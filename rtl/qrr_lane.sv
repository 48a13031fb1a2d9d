module qrr_lane
  import qrr_pkg::*;
#(
  parameter int AES_CYCLES_PER_ROUND = qrr_pkg::AES_CYCLES_PER_ROUND
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // Ingress from the top's slice
  input  logic [127:0]                  ingress_tdata,
  input  logic [15:0]                   ingress_tkeep,
  input  logic                          ingress_tlast,
  input  logic [INGRESS_USER_BITS-1:0]  ingress_tuser,
  input  logic                          ingress_tvalid,
  output logic                          ingress_tready,

  // Egress to the top's slice
  output logic [127:0]                  egress_tdata,
  output logic [15:0]                   egress_tkeep,
  output logic                          egress_tlast,
  output logic [EGRESS_USER_BITS-1:0]   egress_tuser,
  output logic                          egress_tvalid,
  input  logic                          egress_tready,

  // Seal request to the AEAD engine
  output logic [127:0]                  seal_req_tdata,
  output logic [15:0]                   seal_req_tkeep,
  output logic                          seal_req_tlast,
  output logic [SEAL_REQ_USER_BITS-1:0] seal_req_tuser,
  output logic                          seal_req_tvalid,
  input  logic                          seal_req_tready,

  // Seal response from the AEAD engine
  input  logic [127:0]                  seal_rsp_tdata,
  input  logic [15:0]                   seal_rsp_tkeep,
  input  logic                          seal_rsp_tlast,
  input  logic [SEAL_RSP_USER_BITS-1:0] seal_rsp_tuser,
  input  logic                          seal_rsp_tvalid,
  output logic                          seal_rsp_tready,

  // Connection state request to the table
  output logic                          lane_req_valid,
  input  logic                          lane_req_ready,
  output logic [CONN_BITS-1:0]          lane_req_conn,
  output logic [SEQ_BITS-1:0]           lane_req_seq,

  // Connection state response from the table
  input  logic                          lane_rsp_valid,
  input  logic                          lane_rsp_drop,
  input  logic [DCID_BITS-1:0]          lane_rsp_dcid,
  input  logic [DCID_LEN_BITS-1:0]      lane_rsp_dcid_len,
  input  logic [KEY_BITS-1:0]           lane_rsp_key,
  input  logic [PN_BITS-1:0]            lane_rsp_pn,
  input  logic [PN_BITS-1:0]            lane_rsp_largest,
  input  logic                          lane_rsp_acked,

  // Control and status
  input  logic                          cfg_enable,
  output logic                          cfg_tag_drop,

  // Sleep handshake
  output logic                          idle,
  input  logic                          sleep_req,
  output logic                          sleep_ack,

  // Scan
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [LANE_SCAN_CHAINS-1:0]   scan_in,
  output logic [LANE_SCAN_CHAINS-1:0]   scan_out
);

endmodule
