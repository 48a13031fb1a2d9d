module qrr_top
  import qrr_pkg::*;
(
  // Clocks and resets
  input  logic                            ref_clk,
  input  logic                            reg_clk,
  input  logic                            rst_core_n,
  input  logic                            rst_ref_n,
  input  logic                            rst_reg_n,
  output logic                            core_clk_out,
  output logic                            core_rst_out_n,

  // Ingress 0
  input  logic [127:0]                    ingress0_tdata,
  input  logic [15:0]                     ingress0_tkeep,
  input  logic                            ingress0_tlast,
  input  logic [INGRESS_USER_BITS-1:0]    ingress0_tuser,
  input  logic                            ingress0_tvalid,
  output logic                            ingress0_tready,

  // Ingress 1
  input  logic [127:0]                    ingress1_tdata,
  input  logic [15:0]                     ingress1_tkeep,
  input  logic                            ingress1_tlast,
  input  logic [INGRESS_USER_BITS-1:0]    ingress1_tuser,
  input  logic                            ingress1_tvalid,
  output logic                            ingress1_tready,

  // Ingress 2
  input  logic [127:0]                    ingress2_tdata,
  input  logic [15:0]                     ingress2_tkeep,
  input  logic                            ingress2_tlast,
  input  logic [INGRESS_USER_BITS-1:0]    ingress2_tuser,
  input  logic                            ingress2_tvalid,
  output logic                            ingress2_tready,

  // Ingress 3
  input  logic [127:0]                    ingress3_tdata,
  input  logic [15:0]                     ingress3_tkeep,
  input  logic                            ingress3_tlast,
  input  logic [INGRESS_USER_BITS-1:0]    ingress3_tuser,
  input  logic                            ingress3_tvalid,
  output logic                            ingress3_tready,

  // Egress 0
  output logic [127:0]                    egress0_tdata,
  output logic [15:0]                     egress0_tkeep,
  output logic                            egress0_tlast,
  output logic [EGRESS_USER_BITS-1:0]     egress0_tuser,
  output logic                            egress0_tvalid,
  input  logic                            egress0_tready,

  // Egress 1
  output logic [127:0]                    egress1_tdata,
  output logic [15:0]                     egress1_tkeep,
  output logic                            egress1_tlast,
  output logic [EGRESS_USER_BITS-1:0]     egress1_tuser,
  output logic                            egress1_tvalid,
  input  logic                            egress1_tready,

  // Egress 2
  output logic [127:0]                    egress2_tdata,
  output logic [15:0]                     egress2_tkeep,
  output logic                            egress2_tlast,
  output logic [EGRESS_USER_BITS-1:0]     egress2_tuser,
  output logic                            egress2_tvalid,
  input  logic                            egress2_tready,

  // Egress 3
  output logic [127:0]                    egress3_tdata,
  output logic [15:0]                     egress3_tkeep,
  output logic                            egress3_tlast,
  output logic [EGRESS_USER_BITS-1:0]     egress3_tuser,
  output logic                            egress3_tvalid,
  input  logic                            egress3_tready,

  // Seal request and response 0
  output logic [127:0]                    seal_req0_tdata,
  output logic [15:0]                     seal_req0_tkeep,
  output logic                            seal_req0_tlast,
  output logic [SEAL_REQ_USER_BITS-1:0]   seal_req0_tuser,
  output logic                            seal_req0_tvalid,
  input  logic                            seal_req0_tready,
  input  logic [127:0]                    seal_rsp0_tdata,
  input  logic [15:0]                     seal_rsp0_tkeep,
  input  logic                            seal_rsp0_tlast,
  input  logic [SEAL_RSP_USER_BITS-1:0]   seal_rsp0_tuser,
  input  logic                            seal_rsp0_tvalid,
  output logic                            seal_rsp0_tready,

  // Seal request and response 1
  output logic [127:0]                    seal_req1_tdata,
  output logic [15:0]                     seal_req1_tkeep,
  output logic                            seal_req1_tlast,
  output logic [SEAL_REQ_USER_BITS-1:0]   seal_req1_tuser,
  output logic                            seal_req1_tvalid,
  input  logic                            seal_req1_tready,
  input  logic [127:0]                    seal_rsp1_tdata,
  input  logic [15:0]                     seal_rsp1_tkeep,
  input  logic                            seal_rsp1_tlast,
  input  logic [SEAL_RSP_USER_BITS-1:0]   seal_rsp1_tuser,
  input  logic                            seal_rsp1_tvalid,
  output logic                            seal_rsp1_tready,

  // Seal request and response 2
  output logic [127:0]                    seal_req2_tdata,
  output logic [15:0]                     seal_req2_tkeep,
  output logic                            seal_req2_tlast,
  output logic [SEAL_REQ_USER_BITS-1:0]   seal_req2_tuser,
  output logic                            seal_req2_tvalid,
  input  logic                            seal_req2_tready,
  input  logic [127:0]                    seal_rsp2_tdata,
  input  logic [15:0]                     seal_rsp2_tkeep,
  input  logic                            seal_rsp2_tlast,
  input  logic [SEAL_RSP_USER_BITS-1:0]   seal_rsp2_tuser,
  input  logic                            seal_rsp2_tvalid,
  output logic                            seal_rsp2_tready,

  // Seal request and response 3
  output logic [127:0]                    seal_req3_tdata,
  output logic [15:0]                     seal_req3_tkeep,
  output logic                            seal_req3_tlast,
  output logic [SEAL_REQ_USER_BITS-1:0]   seal_req3_tuser,
  output logic                            seal_req3_tvalid,
  input  logic                            seal_req3_tready,
  input  logic [127:0]                    seal_rsp3_tdata,
  input  logic [15:0]                     seal_rsp3_tkeep,
  input  logic                            seal_rsp3_tlast,
  input  logic [SEAL_RSP_USER_BITS-1:0]   seal_rsp3_tuser,
  input  logic                            seal_rsp3_tvalid,
  output logic                            seal_rsp3_tready,

  // ACK frames
  input  logic [63:0]                     ack_tdata,
  input  logic [7:0]                      ack_tkeep,
  input  logic                            ack_tlast,
  input  logic [ACK_USER_BITS-1:0]        ack_tuser,
  input  logic                            ack_tvalid,
  output logic                            ack_tready,

  // Register port
  input  logic                            reg_req,
  input  logic                            reg_write,
  input  logic [15:0]                     reg_addr,
  input  logic [31:0]                     reg_wdata,
  output logic                            reg_ack,
  output logic [31:0]                     reg_rdata,

  // Scan
  input  logic                            test_mode,
  input  logic                            scan_en,
  input  logic [SCAN_CHAINS-1:0]          scan_in,
  output logic [SCAN_CHAINS-1:0]          scan_out
);

endmodule
