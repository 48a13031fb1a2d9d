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

  localparam int INGRESS_BITS = 128 + 16 + 1 + INGRESS_USER_BITS;
  localparam int EGRESS_BITS = 128 + 16 + 1 + EGRESS_USER_BITS;
  localparam int ACK_BITS = 64 + 8 + 1 + ACK_USER_BITS;
  localparam int EGRESS_LAST = 128 + 16;
  localparam int EGRESS_DROP = EGRESS_LAST + 1 + EU_DROP;

  // Clocks
  logic                     pll_clk;
  logic                     pll_lock;
  logic [6:0]               pll_fbdiv;
  logic [3:0]               pll_refdiv;
  logic                     core_clk;
  logic                     reg_clk_root;
  logic [LANES-1:0]         lane_clk;
  logic                     table_clk;

  // Resets
  logic                     core_run;
  logic                     core_reset_n;
  logic [2*LANES:0]         port_reset_n;
  logic                     core_por_n;
  logic                     ref_reset_n;
  logic                     reg_reset_n;
  logic [LANES-1:0]         lane_rst_n;
  logic                     table_rst_n;
  logic [LANES-1:0]         lane_slice_rst_n;
  logic                     ack_slice_rst_n;
  logic                     core_logic_rst_n;
  logic                     ref_logic_rst_n;
  logic                     reg_logic_rst_n;

  // Sleep
  logic                     sleep_enable;
  logic [LANES-1:0]         lane_idle;
  logic [LANES-1:0]         lane_wake;
  logic [LANES-1:0]         lane_sleep_req;
  logic [LANES-1:0]         lane_sleep_ack;
  logic [LANES-1:0]         lane_gate_enable;
  logic [LANES-1:0]         lane_clock_ran;
  logic [LANES-1:0]         lane_asleep;
  logic                     table_idle;
  logic                     table_wake;
  logic                     ack_wake;
  logic                     table_sleep_req;
  logic                     table_sleep_ack;
  logic                     table_gate_enable;
  logic                     table_clock_ran;
  logic                     table_asleep;

  // Ingress slices
  logic [INGRESS_BITS-1:0]  ingress_port_data [LANES];
  logic [LANES-1:0]         ingress_port_valid;
  logic [LANES-1:0]         ingress_port_ready;
  logic [INGRESS_BITS-1:0]  ingress_lane_data [LANES];
  logic [LANES-1:0]         ingress_lane_valid;
  logic [LANES-1:0]         ingress_lane_ready;
  logic [LANES-1:0]         ingress_holding;

  // Egress slices
  logic [EGRESS_BITS-1:0]   egress_lane_data [LANES];
  logic [LANES-1:0]         egress_lane_valid;
  logic [LANES-1:0]         egress_lane_ready;
  logic [EGRESS_BITS-1:0]   egress_port_data [LANES];
  logic [LANES-1:0]         egress_port_valid;
  logic [LANES-1:0]         egress_port_ready;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]         egress_holding;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [LANES-1:0]         packet_sent;
  logic [LANES-1:0]         drop_sent;

  // ACK slice
  logic [ACK_BITS-1:0]      ack_table_data;
  logic                     ack_table_valid;
  logic                     ack_table_ready;
  logic                     ack_port_ready;
  logic                     ack_holding;

  // Seal readies before the reset gate
  logic [LANES-1:0]         seal_rsp_lane_ready;

  // Lane and table
  logic [LANES-1:0]         lane_req_valid;
  logic [LANES-1:0]         lane_req_ready;
  logic [LANES*CONN_BITS-1:0] lane_req_conn;
  logic [LANES*SEQ_BITS-1:0] lane_req_seq;
  logic [LANES-1:0]         lane_rsp_valid;
  logic [LANES-1:0]         lane_rsp_drop;
  logic [LANES*DCID_BITS-1:0] lane_rsp_dcid;
  logic [LANES*DCID_LEN_BITS-1:0] lane_rsp_dcid_len;
  logic [LANES*KEY_BITS-1:0] lane_rsp_key;
  logic [LANES*PN_BITS-1:0] lane_rsp_pn;
  logic [LANES*PN_BITS-1:0] lane_rsp_largest;
  logic [LANES-1:0]         lane_rsp_acked;
  logic [LANES-1:0]         lane_enable;
  logic [LANES-1:0]         lane_tag_drop;
  logic                     table_ack_applied;
  logic                     table_ack_ignored;
  logic                     table_ready;

  // Table command
  logic                     cfg_req_valid;
  logic                     cfg_req_ready;
  logic [1:0]               cfg_req_cmd;
  logic [CONN_BITS-1:0]     cfg_req_conn;
  logic [DCID_BITS-1:0]     cfg_req_dcid;
  logic [DCID_LEN_BITS-1:0] cfg_req_dcid_len;
  logic [KEY_BITS-1:0]      cfg_req_key;
  logic                     cfg_req_conn_valid;
  logic [PN_BITS-1:0]       cfg_req_pn;
  logic [PN_BITS-1:0]       cfg_req_largest;
  logic                     cfg_req_acked;
  logic                     cfg_rsp_valid;
  logic                     cfg_rsp_refused;
  logic [DCID_BITS-1:0]     cfg_rsp_dcid;
  logic [DCID_LEN_BITS-1:0] cfg_rsp_dcid_len;
  logic [KEY_BITS-1:0]      cfg_rsp_key;
  logic                     cfg_rsp_conn_valid;
  logic                     cfg_rsp_conn_error;
  logic [PN_BITS-1:0]       cfg_rsp_pn;
  logic [PN_BITS-1:0]       cfg_rsp_largest;
  logic                     cfg_rsp_acked;

  // Register handshakes
  logic                     held_write;
  logic [11:2]              held_addr;
  logic [31:0]              held_wdata;
  logic                     core_req;
  logic                     core_ack;
  logic [31:0]              core_rdata;
  logic                     ref_req;
  logic                     ref_ack;
  logic [31:0]              ref_rdata;
  logic                     csr_access;
  logic                     csr_write;
  logic [9:0]               csr_addr;
  logic [31:0]              csr_wdata;
  logic [31:0]              csr_rdata;
  logic                     pll_access;
  logic                     pll_write;
  logic [9:0]               pll_addr;
  logic [31:0]              pll_wdata;
  logic [31:0]              pll_rdata;
  logic                     pll_locked;
  logic                     pll_running;

  // Scan
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_chain_start;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [TOP_SCAN_CHAINS-1:0] top_chain_end;
  logic [LANES*LANE_SCAN_CHAINS-1:0] lane_chain_end;
  logic [TABLE_SCAN_CHAINS-1:0] table_chain_end;

  // PLL and root clocks
  qrr_pll u_pll (
    .ref_clk   (ref_clk),
    .cfg_fbdiv (pll_fbdiv),
    .cfg_refdiv(pll_refdiv),
    .clk_out   (pll_clk),
    .lock      (pll_lock)
  );

  // In scan test ref_clk drives the core and register trees
  qrr_clock_mux u_core_clock_mux (
    .clk0   (pll_clk),
    .clk1   (ref_clk),
    .select (test_mode),
    .clk_out(core_clk)
  );

  qrr_clock_mux u_reg_clock_mux (
    .clk0   (reg_clk),
    .clk1   (ref_clk),
    .select (test_mode),
    .clk_out(reg_clk_root)
  );

  assign core_clk_out = core_clk;

  qrr_clock_gate u_lane0_clock_gate (
    .clk        (core_clk),
    .enable     (lane_gate_enable[0]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[0])
  );

  qrr_clock_gate u_lane1_clock_gate (
    .clk        (core_clk),
    .enable     (lane_gate_enable[1]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[1])
  );

  qrr_clock_gate u_lane2_clock_gate (
    .clk        (core_clk),
    .enable     (lane_gate_enable[2]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[2])
  );

  qrr_clock_gate u_lane3_clock_gate (
    .clk        (core_clk),
    .enable     (lane_gate_enable[3]),
    .test_enable(scan_en),
    .gated_clk  (lane_clk[3])
  );

  qrr_clock_gate u_table_clock_gate (
    .clk        (core_clk),
    .enable     (table_gate_enable),
    .test_enable(scan_en),
    .gated_clk  (table_clk)
  );

  // Resets
  qrr_top_reset u_reset (
    .core_clk        (core_clk),
    .ref_clk         (ref_clk),
    .reg_clk         (reg_clk_root),
    .test_mode       (test_mode),
    .rst_core_n      (rst_core_n),
    .rst_ref_n       (rst_ref_n),
    .rst_reg_n       (rst_reg_n),
    .core_run        (core_run),
    .core_reset_n    (core_reset_n),
    .port_reset_n    (port_reset_n),
    .core_por_n      (core_por_n),
    .ref_reset_n     (ref_reset_n),
    .reg_reset_n     (reg_reset_n),
    .lane_rst_n      (lane_rst_n),
    .table_rst_n     (table_rst_n),
    .lane_slice_rst_n(lane_slice_rst_n),
    .ack_slice_rst_n (ack_slice_rst_n),
    .core_logic_rst_n(core_logic_rst_n),
    .ref_logic_rst_n (ref_logic_rst_n),
    .reg_logic_rst_n (reg_logic_rst_n)
  );

  assign core_rst_out_n = core_reset_n;

  // Stream ports
  assign ingress_port_data[0] = {ingress0_tuser, ingress0_tlast, ingress0_tkeep, ingress0_tdata};
  assign ingress_port_valid[0] = ingress0_tvalid;
  assign ingress0_tready = ingress_port_ready[0] && port_reset_n[0];
  assign {egress0_tuser, egress0_tlast, egress0_tkeep, egress0_tdata} = egress_port_data[0];
  assign egress0_tvalid = egress_port_valid[0];
  assign egress_port_ready[0] = egress0_tready;
  assign seal_rsp0_tready = seal_rsp_lane_ready[0] && port_reset_n[4];

  assign ingress_port_data[1] = {ingress1_tuser, ingress1_tlast, ingress1_tkeep, ingress1_tdata};
  assign ingress_port_valid[1] = ingress1_tvalid;
  assign ingress1_tready = ingress_port_ready[1] && port_reset_n[1];
  assign {egress1_tuser, egress1_tlast, egress1_tkeep, egress1_tdata} = egress_port_data[1];
  assign egress1_tvalid = egress_port_valid[1];
  assign egress_port_ready[1] = egress1_tready;
  assign seal_rsp1_tready = seal_rsp_lane_ready[1] && port_reset_n[5];

  assign ingress_port_data[2] = {ingress2_tuser, ingress2_tlast, ingress2_tkeep, ingress2_tdata};
  assign ingress_port_valid[2] = ingress2_tvalid;
  assign ingress2_tready = ingress_port_ready[2] && port_reset_n[2];
  assign {egress2_tuser, egress2_tlast, egress2_tkeep, egress2_tdata} = egress_port_data[2];
  assign egress2_tvalid = egress_port_valid[2];
  assign egress_port_ready[2] = egress2_tready;
  assign seal_rsp2_tready = seal_rsp_lane_ready[2] && port_reset_n[6];

  assign ingress_port_data[3] = {ingress3_tuser, ingress3_tlast, ingress3_tkeep, ingress3_tdata};
  assign ingress_port_valid[3] = ingress3_tvalid;
  assign ingress3_tready = ingress_port_ready[3] && port_reset_n[3];
  assign {egress3_tuser, egress3_tlast, egress3_tkeep, egress3_tdata} = egress_port_data[3];
  assign egress3_tvalid = egress_port_valid[3];
  assign egress_port_ready[3] = egress3_tready;
  assign seal_rsp3_tready = seal_rsp_lane_ready[3] && port_reset_n[7];

  // Register slices

  qrr_top_slice #(
    .WIDTH(INGRESS_BITS)
  ) u_ingress_slice0 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[0]),
    .in_data  (ingress_port_data[0]),
    .in_valid (ingress_port_valid[0]),
    .in_ready (ingress_port_ready[0]),
    .out_data (ingress_lane_data[0]),
    .out_valid(ingress_lane_valid[0]),
    .out_ready(ingress_lane_ready[0]),
    .holding  (ingress_holding[0])
  );

  qrr_top_slice #(
    .WIDTH(EGRESS_BITS)
  ) u_egress_slice0 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[0]),
    .in_data  (egress_lane_data[0]),
    .in_valid (egress_lane_valid[0]),
    .in_ready (egress_lane_ready[0]),
    .out_data (egress_port_data[0]),
    .out_valid(egress_port_valid[0]),
    .out_ready(egress_port_ready[0]),
    .holding  (egress_holding[0])
  );

  qrr_top_slice #(
    .WIDTH(INGRESS_BITS)
  ) u_ingress_slice1 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[1]),
    .in_data  (ingress_port_data[1]),
    .in_valid (ingress_port_valid[1]),
    .in_ready (ingress_port_ready[1]),
    .out_data (ingress_lane_data[1]),
    .out_valid(ingress_lane_valid[1]),
    .out_ready(ingress_lane_ready[1]),
    .holding  (ingress_holding[1])
  );

  qrr_top_slice #(
    .WIDTH(EGRESS_BITS)
  ) u_egress_slice1 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[1]),
    .in_data  (egress_lane_data[1]),
    .in_valid (egress_lane_valid[1]),
    .in_ready (egress_lane_ready[1]),
    .out_data (egress_port_data[1]),
    .out_valid(egress_port_valid[1]),
    .out_ready(egress_port_ready[1]),
    .holding  (egress_holding[1])
  );

  qrr_top_slice #(
    .WIDTH(INGRESS_BITS)
  ) u_ingress_slice2 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[2]),
    .in_data  (ingress_port_data[2]),
    .in_valid (ingress_port_valid[2]),
    .in_ready (ingress_port_ready[2]),
    .out_data (ingress_lane_data[2]),
    .out_valid(ingress_lane_valid[2]),
    .out_ready(ingress_lane_ready[2]),
    .holding  (ingress_holding[2])
  );

  qrr_top_slice #(
    .WIDTH(EGRESS_BITS)
  ) u_egress_slice2 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[2]),
    .in_data  (egress_lane_data[2]),
    .in_valid (egress_lane_valid[2]),
    .in_ready (egress_lane_ready[2]),
    .out_data (egress_port_data[2]),
    .out_valid(egress_port_valid[2]),
    .out_ready(egress_port_ready[2]),
    .holding  (egress_holding[2])
  );

  qrr_top_slice #(
    .WIDTH(INGRESS_BITS)
  ) u_ingress_slice3 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[3]),
    .in_data  (ingress_port_data[3]),
    .in_valid (ingress_port_valid[3]),
    .in_ready (ingress_port_ready[3]),
    .out_data (ingress_lane_data[3]),
    .out_valid(ingress_lane_valid[3]),
    .out_ready(ingress_lane_ready[3]),
    .holding  (ingress_holding[3])
  );

  qrr_top_slice #(
    .WIDTH(EGRESS_BITS)
  ) u_egress_slice3 (
    .clk      (core_clk),
    .rst_n    (lane_slice_rst_n[3]),
    .in_data  (egress_lane_data[3]),
    .in_valid (egress_lane_valid[3]),
    .in_ready (egress_lane_ready[3]),
    .out_data (egress_port_data[3]),
    .out_valid(egress_port_valid[3]),
    .out_ready(egress_port_ready[3]),
    .holding  (egress_holding[3])
  );

  qrr_top_slice #(
    .WIDTH(ACK_BITS)
  ) u_ack_slice (
    .clk      (core_clk),
    .rst_n    (ack_slice_rst_n),
    .in_data  ({ack_tuser, ack_tlast, ack_tkeep, ack_tdata}),
    .in_valid (ack_tvalid),
    .in_ready (ack_port_ready),
    .out_data (ack_table_data),
    .out_valid(ack_table_valid),
    .out_ready(ack_table_ready),
    .holding  (ack_holding)
  );

  assign ack_tready = ack_port_ready && port_reset_n[2 * LANES];

  // Packets and drop markers leaving on egress
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      packet_sent[lane] = egress_port_valid[lane] && egress_port_ready[lane] && egress_port_data[lane][EGRESS_LAST] && !egress_port_data[lane][EGRESS_DROP];
      drop_sent[lane] = egress_port_valid[lane] && egress_port_ready[lane] && egress_port_data[lane][EGRESS_LAST] && egress_port_data[lane][EGRESS_DROP];
    end
  end

  // Wake terms, registered beside their slices so that the path across the
  // die to the sleep controllers is a full cycle. A beat that a slice holds
  // keeps its term high, so a gate that closes as the beat arrives opens
  // again a cycle later, and the first transfer still waits at most 2 cycles.
  always_ff @(posedge core_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_slice_rst_n[lane]) begin
        lane_wake[lane] <= 1'b0;
      end else begin
        lane_wake[lane] <= ingress_port_valid[lane] || ingress_holding[lane];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!ack_slice_rst_n) begin
      ack_wake <= 1'b0;
    end else begin
      ack_wake <= ack_tvalid || ack_holding;
    end
  end

  // Sleep controllers
  assign table_wake = (|lane_wake) || (|lane_gate_enable) || ack_wake || cfg_req_valid;

  qrr_top_sleep u_lane0_sleep (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sleep_enable(sleep_enable),
    .idle        (lane_idle[0]),
    .wake        (lane_wake[0]),
    .sleep_req   (lane_sleep_req[0]),
    .sleep_ack   (lane_sleep_ack[0]),
    .gate_enable (lane_gate_enable[0]),
    .clock_ran   (lane_clock_ran[0]),
    .asleep      (lane_asleep[0])
  );

  qrr_top_sleep u_lane1_sleep (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sleep_enable(sleep_enable),
    .idle        (lane_idle[1]),
    .wake        (lane_wake[1]),
    .sleep_req   (lane_sleep_req[1]),
    .sleep_ack   (lane_sleep_ack[1]),
    .gate_enable (lane_gate_enable[1]),
    .clock_ran   (lane_clock_ran[1]),
    .asleep      (lane_asleep[1])
  );

  qrr_top_sleep u_lane2_sleep (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sleep_enable(sleep_enable),
    .idle        (lane_idle[2]),
    .wake        (lane_wake[2]),
    .sleep_req   (lane_sleep_req[2]),
    .sleep_ack   (lane_sleep_ack[2]),
    .gate_enable (lane_gate_enable[2]),
    .clock_ran   (lane_clock_ran[2]),
    .asleep      (lane_asleep[2])
  );

  qrr_top_sleep u_lane3_sleep (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sleep_enable(sleep_enable),
    .idle        (lane_idle[3]),
    .wake        (lane_wake[3]),
    .sleep_req   (lane_sleep_req[3]),
    .sleep_ack   (lane_sleep_ack[3]),
    .gate_enable (lane_gate_enable[3]),
    .clock_ran   (lane_clock_ran[3]),
    .asleep      (lane_asleep[3])
  );

  qrr_top_sleep u_table_sleep (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .sleep_enable(sleep_enable),
    .idle        (table_idle),
    .wake        (table_wake),
    .sleep_req   (table_sleep_req),
    .sleep_ack   (table_sleep_ack),
    .gate_enable (table_gate_enable),
    .clock_ran   (table_clock_ran),
    .asleep      (table_asleep)
  );

  // Lanes

  qrr_lane u_lane0 (
    .clk             (lane_clk[0]),
    .rst_n           (lane_rst_n[0]),
    .ingress_tdata   (ingress_lane_data[0][127:0]),
    .ingress_tkeep   (ingress_lane_data[0][143:128]),
    .ingress_tlast   (ingress_lane_data[0][144]),
    .ingress_tuser   (ingress_lane_data[0][INGRESS_BITS-1:145]),
    .ingress_tvalid  (ingress_lane_valid[0]),
    .ingress_tready  (ingress_lane_ready[0]),
    .egress_tdata    (egress_lane_data[0][127:0]),
    .egress_tkeep    (egress_lane_data[0][143:128]),
    .egress_tlast    (egress_lane_data[0][144]),
    .egress_tuser    (egress_lane_data[0][EGRESS_BITS-1:145]),
    .egress_tvalid   (egress_lane_valid[0]),
    .egress_tready   (egress_lane_ready[0]),
    .seal_req_tdata  (seal_req0_tdata),
    .seal_req_tkeep  (seal_req0_tkeep),
    .seal_req_tlast  (seal_req0_tlast),
    .seal_req_tuser  (seal_req0_tuser),
    .seal_req_tvalid (seal_req0_tvalid),
    .seal_req_tready (seal_req0_tready),
    .seal_rsp_tdata  (seal_rsp0_tdata),
    .seal_rsp_tkeep  (seal_rsp0_tkeep),
    .seal_rsp_tlast  (seal_rsp0_tlast),
    .seal_rsp_tuser  (seal_rsp0_tuser),
    .seal_rsp_tvalid (seal_rsp0_tvalid),
    .seal_rsp_tready (seal_rsp_lane_ready[0]),
    .lane_req_valid  (lane_req_valid[0]),
    .lane_req_ready  (lane_req_ready[0]),
    .lane_req_conn   (lane_req_conn[0*CONN_BITS +: CONN_BITS]),
    .lane_req_seq    (lane_req_seq[0*SEQ_BITS +: SEQ_BITS]),
    .lane_rsp_valid  (lane_rsp_valid[0]),
    .lane_rsp_drop   (lane_rsp_drop[0]),
    .lane_rsp_dcid   (lane_rsp_dcid[0*DCID_BITS +: DCID_BITS]),
    .lane_rsp_dcid_len(lane_rsp_dcid_len[0*DCID_LEN_BITS +: DCID_LEN_BITS]),
    .lane_rsp_key    (lane_rsp_key[0*KEY_BITS +: KEY_BITS]),
    .lane_rsp_pn     (lane_rsp_pn[0*PN_BITS +: PN_BITS]),
    .lane_rsp_largest(lane_rsp_largest[0*PN_BITS +: PN_BITS]),
    .lane_rsp_acked  (lane_rsp_acked[0]),
    .cfg_enable      (lane_enable[0]),
    .cfg_tag_drop    (lane_tag_drop[0]),
    .idle            (lane_idle[0]),
    .sleep_req       (lane_sleep_req[0]),
    .sleep_ack       (lane_sleep_ack[0]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (lane_chain_end[0*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  qrr_lane u_lane1 (
    .clk             (lane_clk[1]),
    .rst_n           (lane_rst_n[1]),
    .ingress_tdata   (ingress_lane_data[1][127:0]),
    .ingress_tkeep   (ingress_lane_data[1][143:128]),
    .ingress_tlast   (ingress_lane_data[1][144]),
    .ingress_tuser   (ingress_lane_data[1][INGRESS_BITS-1:145]),
    .ingress_tvalid  (ingress_lane_valid[1]),
    .ingress_tready  (ingress_lane_ready[1]),
    .egress_tdata    (egress_lane_data[1][127:0]),
    .egress_tkeep    (egress_lane_data[1][143:128]),
    .egress_tlast    (egress_lane_data[1][144]),
    .egress_tuser    (egress_lane_data[1][EGRESS_BITS-1:145]),
    .egress_tvalid   (egress_lane_valid[1]),
    .egress_tready   (egress_lane_ready[1]),
    .seal_req_tdata  (seal_req1_tdata),
    .seal_req_tkeep  (seal_req1_tkeep),
    .seal_req_tlast  (seal_req1_tlast),
    .seal_req_tuser  (seal_req1_tuser),
    .seal_req_tvalid (seal_req1_tvalid),
    .seal_req_tready (seal_req1_tready),
    .seal_rsp_tdata  (seal_rsp1_tdata),
    .seal_rsp_tkeep  (seal_rsp1_tkeep),
    .seal_rsp_tlast  (seal_rsp1_tlast),
    .seal_rsp_tuser  (seal_rsp1_tuser),
    .seal_rsp_tvalid (seal_rsp1_tvalid),
    .seal_rsp_tready (seal_rsp_lane_ready[1]),
    .lane_req_valid  (lane_req_valid[1]),
    .lane_req_ready  (lane_req_ready[1]),
    .lane_req_conn   (lane_req_conn[1*CONN_BITS +: CONN_BITS]),
    .lane_req_seq    (lane_req_seq[1*SEQ_BITS +: SEQ_BITS]),
    .lane_rsp_valid  (lane_rsp_valid[1]),
    .lane_rsp_drop   (lane_rsp_drop[1]),
    .lane_rsp_dcid   (lane_rsp_dcid[1*DCID_BITS +: DCID_BITS]),
    .lane_rsp_dcid_len(lane_rsp_dcid_len[1*DCID_LEN_BITS +: DCID_LEN_BITS]),
    .lane_rsp_key    (lane_rsp_key[1*KEY_BITS +: KEY_BITS]),
    .lane_rsp_pn     (lane_rsp_pn[1*PN_BITS +: PN_BITS]),
    .lane_rsp_largest(lane_rsp_largest[1*PN_BITS +: PN_BITS]),
    .lane_rsp_acked  (lane_rsp_acked[1]),
    .cfg_enable      (lane_enable[1]),
    .cfg_tag_drop    (lane_tag_drop[1]),
    .idle            (lane_idle[1]),
    .sleep_req       (lane_sleep_req[1]),
    .sleep_ack       (lane_sleep_ack[1]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (lane_chain_end[1*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  qrr_lane u_lane2 (
    .clk             (lane_clk[2]),
    .rst_n           (lane_rst_n[2]),
    .ingress_tdata   (ingress_lane_data[2][127:0]),
    .ingress_tkeep   (ingress_lane_data[2][143:128]),
    .ingress_tlast   (ingress_lane_data[2][144]),
    .ingress_tuser   (ingress_lane_data[2][INGRESS_BITS-1:145]),
    .ingress_tvalid  (ingress_lane_valid[2]),
    .ingress_tready  (ingress_lane_ready[2]),
    .egress_tdata    (egress_lane_data[2][127:0]),
    .egress_tkeep    (egress_lane_data[2][143:128]),
    .egress_tlast    (egress_lane_data[2][144]),
    .egress_tuser    (egress_lane_data[2][EGRESS_BITS-1:145]),
    .egress_tvalid   (egress_lane_valid[2]),
    .egress_tready   (egress_lane_ready[2]),
    .seal_req_tdata  (seal_req2_tdata),
    .seal_req_tkeep  (seal_req2_tkeep),
    .seal_req_tlast  (seal_req2_tlast),
    .seal_req_tuser  (seal_req2_tuser),
    .seal_req_tvalid (seal_req2_tvalid),
    .seal_req_tready (seal_req2_tready),
    .seal_rsp_tdata  (seal_rsp2_tdata),
    .seal_rsp_tkeep  (seal_rsp2_tkeep),
    .seal_rsp_tlast  (seal_rsp2_tlast),
    .seal_rsp_tuser  (seal_rsp2_tuser),
    .seal_rsp_tvalid (seal_rsp2_tvalid),
    .seal_rsp_tready (seal_rsp_lane_ready[2]),
    .lane_req_valid  (lane_req_valid[2]),
    .lane_req_ready  (lane_req_ready[2]),
    .lane_req_conn   (lane_req_conn[2*CONN_BITS +: CONN_BITS]),
    .lane_req_seq    (lane_req_seq[2*SEQ_BITS +: SEQ_BITS]),
    .lane_rsp_valid  (lane_rsp_valid[2]),
    .lane_rsp_drop   (lane_rsp_drop[2]),
    .lane_rsp_dcid   (lane_rsp_dcid[2*DCID_BITS +: DCID_BITS]),
    .lane_rsp_dcid_len(lane_rsp_dcid_len[2*DCID_LEN_BITS +: DCID_LEN_BITS]),
    .lane_rsp_key    (lane_rsp_key[2*KEY_BITS +: KEY_BITS]),
    .lane_rsp_pn     (lane_rsp_pn[2*PN_BITS +: PN_BITS]),
    .lane_rsp_largest(lane_rsp_largest[2*PN_BITS +: PN_BITS]),
    .lane_rsp_acked  (lane_rsp_acked[2]),
    .cfg_enable      (lane_enable[2]),
    .cfg_tag_drop    (lane_tag_drop[2]),
    .idle            (lane_idle[2]),
    .sleep_req       (lane_sleep_req[2]),
    .sleep_ack       (lane_sleep_ack[2]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (lane_chain_end[2*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  qrr_lane u_lane3 (
    .clk             (lane_clk[3]),
    .rst_n           (lane_rst_n[3]),
    .ingress_tdata   (ingress_lane_data[3][127:0]),
    .ingress_tkeep   (ingress_lane_data[3][143:128]),
    .ingress_tlast   (ingress_lane_data[3][144]),
    .ingress_tuser   (ingress_lane_data[3][INGRESS_BITS-1:145]),
    .ingress_tvalid  (ingress_lane_valid[3]),
    .ingress_tready  (ingress_lane_ready[3]),
    .egress_tdata    (egress_lane_data[3][127:0]),
    .egress_tkeep    (egress_lane_data[3][143:128]),
    .egress_tlast    (egress_lane_data[3][144]),
    .egress_tuser    (egress_lane_data[3][EGRESS_BITS-1:145]),
    .egress_tvalid   (egress_lane_valid[3]),
    .egress_tready   (egress_lane_ready[3]),
    .seal_req_tdata  (seal_req3_tdata),
    .seal_req_tkeep  (seal_req3_tkeep),
    .seal_req_tlast  (seal_req3_tlast),
    .seal_req_tuser  (seal_req3_tuser),
    .seal_req_tvalid (seal_req3_tvalid),
    .seal_req_tready (seal_req3_tready),
    .seal_rsp_tdata  (seal_rsp3_tdata),
    .seal_rsp_tkeep  (seal_rsp3_tkeep),
    .seal_rsp_tlast  (seal_rsp3_tlast),
    .seal_rsp_tuser  (seal_rsp3_tuser),
    .seal_rsp_tvalid (seal_rsp3_tvalid),
    .seal_rsp_tready (seal_rsp_lane_ready[3]),
    .lane_req_valid  (lane_req_valid[3]),
    .lane_req_ready  (lane_req_ready[3]),
    .lane_req_conn   (lane_req_conn[3*CONN_BITS +: CONN_BITS]),
    .lane_req_seq    (lane_req_seq[3*SEQ_BITS +: SEQ_BITS]),
    .lane_rsp_valid  (lane_rsp_valid[3]),
    .lane_rsp_drop   (lane_rsp_drop[3]),
    .lane_rsp_dcid   (lane_rsp_dcid[3*DCID_BITS +: DCID_BITS]),
    .lane_rsp_dcid_len(lane_rsp_dcid_len[3*DCID_LEN_BITS +: DCID_LEN_BITS]),
    .lane_rsp_key    (lane_rsp_key[3*KEY_BITS +: KEY_BITS]),
    .lane_rsp_pn     (lane_rsp_pn[3*PN_BITS +: PN_BITS]),
    .lane_rsp_largest(lane_rsp_largest[3*PN_BITS +: PN_BITS]),
    .lane_rsp_acked  (lane_rsp_acked[3]),
    .cfg_enable      (lane_enable[3]),
    .cfg_tag_drop    (lane_tag_drop[3]),
    .idle            (lane_idle[3]),
    .sleep_req       (lane_sleep_req[3]),
    .sleep_ack       (lane_sleep_ack[3]),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS]),
    .scan_out        (lane_chain_end[3*LANE_SCAN_CHAINS +: LANE_SCAN_CHAINS])
  );

  // Connection table
  qrr_table u_table (
    .clk               (table_clk),
    .rst_n             (table_rst_n),
    .lane_req_valid    (lane_req_valid),
    .lane_req_ready    (lane_req_ready),
    .lane_req_conn     (lane_req_conn),
    .lane_req_seq      (lane_req_seq),
    .lane_rsp_valid    (lane_rsp_valid),
    .lane_rsp_drop     (lane_rsp_drop),
    .lane_rsp_dcid     (lane_rsp_dcid),
    .lane_rsp_dcid_len (lane_rsp_dcid_len),
    .lane_rsp_key      (lane_rsp_key),
    .lane_rsp_pn       (lane_rsp_pn),
    .lane_rsp_largest  (lane_rsp_largest),
    .lane_rsp_acked    (lane_rsp_acked),
    .ack_tdata         (ack_table_data[63:0]),
    .ack_tkeep         (ack_table_data[71:64]),
    .ack_tlast         (ack_table_data[72]),
    .ack_tuser         (ack_table_data[ACK_BITS-1:73]),
    .ack_tvalid        (ack_table_valid),
    .ack_tready        (ack_table_ready),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_req_cmd       (cfg_req_cmd),
    .cfg_req_conn      (cfg_req_conn),
    .cfg_req_dcid      (cfg_req_dcid),
    .cfg_req_dcid_len  (cfg_req_dcid_len),
    .cfg_req_key       (cfg_req_key),
    .cfg_req_conn_valid(cfg_req_conn_valid),
    .cfg_req_pn        (cfg_req_pn),
    .cfg_req_largest   (cfg_req_largest),
    .cfg_req_acked     (cfg_req_acked),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_refused   (cfg_rsp_refused),
    .cfg_rsp_dcid      (cfg_rsp_dcid),
    .cfg_rsp_dcid_len  (cfg_rsp_dcid_len),
    .cfg_rsp_key       (cfg_rsp_key),
    .cfg_rsp_conn_valid(cfg_rsp_conn_valid),
    .cfg_rsp_conn_error(cfg_rsp_conn_error),
    .cfg_rsp_pn        (cfg_rsp_pn),
    .cfg_rsp_largest   (cfg_rsp_largest),
    .cfg_rsp_acked     (cfg_rsp_acked),
    .cfg_ready         (table_ready),
    .cfg_ack_applied   (table_ack_applied),
    .cfg_ack_ignored   (table_ack_ignored),
    .idle              (table_idle),
    .sleep_req         (table_sleep_req),
    .sleep_ack         (table_sleep_ack),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[LANES*LANE_SCAN_CHAINS +: TABLE_SCAN_CHAINS]),
    .scan_out          (table_chain_end)
  );

  // Register port
  qrr_top_reg_port u_reg_port (
    .clk         (reg_clk_root),
    .rst_n       (reg_logic_rst_n),
    .port_reset_n(reg_reset_n),
    .reg_req     (reg_req),
    .reg_write   (reg_write),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .held_write  (held_write),
    .held_addr   (held_addr),
    .held_wdata  (held_wdata),
    .core_req    (core_req),
    .core_ack    (core_ack),
    .core_rdata  (core_rdata),
    .core_reset_n(core_reset_n),
    .ref_req     (ref_req),
    .ref_ack     (ref_ack),
    .ref_rdata   (ref_rdata),
    .ref_reset_n (ref_reset_n)
  );

  // Core registers
  qrr_top_reg_target #(
    .ADDR_BITS(10)
  ) u_core_target (
    .clk         (core_clk),
    .rst_n       (core_logic_rst_n),
    .req         (core_req),
    .req_write   (held_write),
    .req_addr    (held_addr),
    .req_wdata   (held_wdata),
    .ack         (core_ack),
    .ack_rdata   (core_rdata),
    .access      (csr_access),
    .access_write(csr_write),
    .access_addr (csr_addr),
    .access_wdata(csr_wdata),
    .access_rdata(csr_rdata)
  );

  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_lock_sync (
    .clk  (core_clk),
    .rst_n(core_logic_rst_n),
    .d    (pll_lock),
    .q    (pll_locked)
  );

  qrr_sync #(
    .STAGES     (2),
    .RESET_VALUE(1'b0)
  ) u_run_sync (
    .clk  (core_clk),
    .rst_n(core_por_n),
    .d    (core_run),
    .q    (pll_running)
  );

  qrr_top_csr u_csr (
    .clk               (core_clk),
    .rst_n             (core_logic_rst_n),
    .por_n             (core_por_n),
    .access            (csr_access),
    .access_write      (csr_write),
    .access_addr       (csr_addr),
    .access_wdata      (csr_wdata),
    .access_rdata      (csr_rdata),
    .lane_enable       (lane_enable),
    .sleep_enable      (sleep_enable),
    .pll_locked        (pll_locked),
    .pll_running       (pll_running || test_mode),
    .table_ready       (table_ready),
    .lane_asleep       (lane_asleep),
    .table_asleep      (table_asleep),
    .packet_sent       (packet_sent),
    .drop_sent         (drop_sent),
    .tag_drop          (lane_tag_drop & lane_clock_ran),
    .ack_ignored       (table_ack_ignored && table_clock_ran),
    .ack_applied       (table_ack_applied && table_clock_ran),
    .cfg_req_valid     (cfg_req_valid),
    .cfg_req_ready     (cfg_req_ready),
    .cfg_req_cmd       (cfg_req_cmd),
    .cfg_req_conn      (cfg_req_conn),
    .cfg_req_dcid      (cfg_req_dcid),
    .cfg_req_dcid_len  (cfg_req_dcid_len),
    .cfg_req_key       (cfg_req_key),
    .cfg_req_conn_valid(cfg_req_conn_valid),
    .cfg_req_pn        (cfg_req_pn),
    .cfg_req_largest   (cfg_req_largest),
    .cfg_req_acked     (cfg_req_acked),
    .cfg_rsp_valid     (cfg_rsp_valid),
    .cfg_rsp_refused   (cfg_rsp_refused),
    .cfg_rsp_dcid      (cfg_rsp_dcid),
    .cfg_rsp_dcid_len  (cfg_rsp_dcid_len),
    .cfg_rsp_key       (cfg_rsp_key),
    .cfg_rsp_conn_valid(cfg_rsp_conn_valid),
    .cfg_rsp_conn_error(cfg_rsp_conn_error),
    .cfg_rsp_pn        (cfg_rsp_pn),
    .cfg_rsp_largest   (cfg_rsp_largest),
    .cfg_rsp_acked     (cfg_rsp_acked)
  );

  // Reference registers
  qrr_top_reg_target #(
    .ADDR_BITS(10)
  ) u_ref_target (
    .clk         (ref_clk),
    .rst_n       (ref_logic_rst_n),
    .req         (ref_req),
    .req_write   (held_write),
    .req_addr    (held_addr),
    .req_wdata   (held_wdata),
    .ack         (ref_ack),
    .ack_rdata   (ref_rdata),
    .access      (pll_access),
    .access_write(pll_write),
    .access_addr (pll_addr),
    .access_wdata(pll_wdata),
    .access_rdata(pll_rdata)
  );

  qrr_top_pll_config u_pll_config (
    .clk         (ref_clk),
    .rst_n       (ref_logic_rst_n),
    .access      (pll_access),
    .access_write(pll_write),
    .access_addr (pll_addr),
    .access_wdata(pll_wdata),
    .access_rdata(pll_rdata),
    .pll_fbdiv   (pll_fbdiv),
    .pll_refdiv  (pll_refdiv),
    .pll_lock    (pll_lock),
    .core_run    (core_run)
  );

  // Scan outputs are constant outside scan test; the top's chains are stitched in the layout
  assign top_chain_start = scan_in[SCAN_CHAINS-1 -: TOP_SCAN_CHAINS];
  assign top_chain_end = '0;
  assign scan_out = {SCAN_CHAINS{test_mode}} & {top_chain_end, table_chain_end, lane_chain_end};

endmodule
