module qrr_table
  import qrr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Lane requests, one port per lane
  input  logic [LANES-1:0]              lane_req_valid,
  output logic [LANES-1:0]              lane_req_ready,
  input  logic [LANES*CONN_BITS-1:0]    lane_req_conn,
  input  logic [LANES*SEQ_BITS-1:0]     lane_req_seq,

  // Lane responses
  output logic [LANES-1:0]              lane_rsp_valid,
  output logic [LANES-1:0]              lane_rsp_drop,
  output logic [LANES*DCID_BITS-1:0]    lane_rsp_dcid,
  output logic [LANES*DCID_LEN_BITS-1:0] lane_rsp_dcid_len,
  output logic [LANES*KEY_BITS-1:0]     lane_rsp_key,
  output logic [LANES*PN_BITS-1:0]      lane_rsp_pn,
  output logic [LANES*PN_BITS-1:0]      lane_rsp_largest,
  output logic [LANES-1:0]              lane_rsp_acked,

  // ACK frames from the top's slice
  input  logic [63:0]                   ack_tdata,
  input  logic [7:0]                    ack_tkeep,
  input  logic                          ack_tlast,
  input  logic [ACK_USER_BITS-1:0]      ack_tuser,
  input  logic                          ack_tvalid,
  output logic                          ack_tready,

  // Register access port
  input  logic                          cfg_req_valid,
  output logic                          cfg_req_ready,
  input  logic [1:0]                    cfg_req_cmd,
  input  logic [CONN_BITS-1:0]          cfg_req_conn,
  input  logic [DCID_BITS-1:0]          cfg_req_dcid,
  input  logic [DCID_LEN_BITS-1:0]      cfg_req_dcid_len,
  input  logic [KEY_BITS-1:0]           cfg_req_key,
  input  logic                          cfg_req_conn_valid,
  input  logic [PN_BITS-1:0]            cfg_req_pn,
  input  logic [PN_BITS-1:0]            cfg_req_largest,
  input  logic                          cfg_req_acked,
  output logic                          cfg_rsp_valid,
  output logic                          cfg_rsp_refused,
  output logic [DCID_BITS-1:0]          cfg_rsp_dcid,
  output logic [DCID_LEN_BITS-1:0]      cfg_rsp_dcid_len,
  output logic [KEY_BITS-1:0]           cfg_rsp_key,
  output logic                          cfg_rsp_conn_valid,
  output logic                          cfg_rsp_conn_error,
  output logic [PN_BITS-1:0]            cfg_rsp_pn,
  output logic [PN_BITS-1:0]            cfg_rsp_largest,
  output logic                          cfg_rsp_acked,

  // Status events
  output logic                          cfg_ready,
  output logic                          cfg_ack_applied,
  output logic                          cfg_ack_ignored,

  // Sleep handshake
  output logic                          idle,
  input  logic                          sleep_req,
  output logic                          sleep_ack,

  // Scan
  input  logic                          test_mode,
  input  logic                          scan_en,
  input  logic [TABLE_SCAN_CHAINS-1:0]  scan_in,
  output logic [TABLE_SCAN_CHAINS-1:0]  scan_out
);

endmodule
