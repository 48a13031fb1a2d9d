// Connection table partition: 1,024 connections in four banks, served to the
// four lanes, the ACK decoder and the register port. Lane requests are granted
// in sequence order, every operation is an atomic read-modify-write in its
// bank's pipeline, and responses return through a registered crossbar.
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

  // Reset, registered once before use
  logic reset;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  // Reset sweep over all 256 addresses of every bank
  logic       sweep_active;
  logic [7:0] sweep_addr;
  logic       run;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_active <= 1'b1;
      sweep_addr <= '0;
      cfg_ready <= 1'b0;
    end else if (sweep_active) begin
      sweep_addr <= sweep_addr + 1'b1;
      if (&sweep_addr) begin
        sweep_active <= 1'b0;
        cfg_ready <= 1'b1;
      end
    end
  end

  assign run = cfg_ready && !sleep_req;

  // Lane front end
  logic [BANKS-1:0]   lane_op_valid;
  logic [BANKS*8-1:0] lane_op_addr;
  logic [BANKS*2-1:0] lane_op_lane;
  logic [BANKS-1:0]   lane_op_issue;
  logic [LANES-1:0]   hold_next;
  logic [LANES*2-1:0] hold_bank;
  logic [LANES-1:0]   grant;
  logic               front_busy;

  qrr_table_front u_front (
    .clk           (clk),
    .reset         (reset),
    .run           (run),
    .lane_req_valid(lane_req_valid),
    .lane_req_ready(lane_req_ready),
    .lane_req_conn (lane_req_conn),
    .lane_req_seq  (lane_req_seq),
    .op_valid      (lane_op_valid),
    .op_addr       (lane_op_addr),
    .op_lane       (lane_op_lane),
    .op_issue      (lane_op_issue),
    .hold_next     (hold_next),
    .hold_bank     (hold_bank),
    .grant         (grant),
    .busy          (front_busy)
  );

  // ACK decoder
  logic                 ack_op_valid;
  logic [CONN_BITS-1:0] ack_op_conn;
  logic [PN_BITS-1:0]   ack_op_value;
  logic                 ack_op_over;
  logic                 ack_op_issue;
  logic                 ack_bad_ignored;
  logic                 ack_op_load;
  logic                 ack_busy;

  qrr_table_ack u_ack (
    .clk        (clk),
    .reset      (reset),
    .run        (run),
    .ack_tdata  (ack_tdata),
    .ack_tkeep  (ack_tkeep),
    .ack_tlast  (ack_tlast),
    .ack_tuser  (ack_tuser),
    .ack_tvalid (ack_tvalid),
    .ack_tready (ack_tready),
    .op_valid   (ack_op_valid),
    .op_conn    (ack_op_conn),
    .op_value   (ack_op_value),
    .op_over    (ack_op_over),
    .op_issue   (ack_op_issue),
    .bad_ignored(ack_bad_ignored),
    .op_load    (ack_op_load),
    .busy       (ack_busy)
  );

  // Register access port
  logic                           cfg_op_valid;
  logic [CONN_BITS-1:0]           cfg_op_conn;
  logic [1:0]                     cfg_op_kind;
  logic                           cfg_op_issue;
  logic [DCID_BITS-1:0]           cfg_hold_dcid;
  logic [KEY_BITS-1:0]            cfg_hold_key;
  logic [DCID_LEN_BITS-1:0]       cfg_hold_dcid_len;
  logic                           cfg_hold_conn_valid;
  logic [PN_BITS-1:0]             cfg_hold_pn;
  logic [PN_BITS-1:0]             cfg_hold_largest;
  logic                           cfg_hold_acked;
  logic                           cfg_busy;

  // Bank responses
  logic [BANKS-1:0]               bank_lane_valid;
  logic [BANKS*2-1:0]             bank_lane;
  logic [BANKS-1:0]               bank_cfg_valid;
  logic [BANKS*2-1:0]             bank_cfg_kind;
  logic [BANKS-1:0]               bank_drop;
  logic [BANKS*DCID_BITS-1:0]     bank_dcid;
  logic [BANKS*DCID_LEN_BITS-1:0] bank_dcid_len;
  logic [BANKS*KEY_BITS-1:0]      bank_key;
  logic [BANKS*PN_BITS-1:0]       bank_pn;
  logic [BANKS*PN_BITS-1:0]       bank_largest;
  logic [BANKS-1:0]               bank_acked;
  logic [BANKS-1:0]               bank_conn_valid;
  logic [BANKS-1:0]               bank_conn_error;
  logic [BANKS-1:0]               bank_ack_applied;
  logic [BANKS-1:0]               bank_ack_ignored;
  logic [BANKS-1:0]               bank_busy;

  qrr_table_cfg u_cfg (
    .clk               (clk),
    .reset             (reset),
    .run               (run),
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
    .op_valid          (cfg_op_valid),
    .op_conn           (cfg_op_conn),
    .op_kind           (cfg_op_kind),
    .op_issue          (cfg_op_issue),
    .hold_dcid         (cfg_hold_dcid),
    .hold_key          (cfg_hold_key),
    .hold_dcid_len     (cfg_hold_dcid_len),
    .hold_conn_valid   (cfg_hold_conn_valid),
    .hold_pn           (cfg_hold_pn),
    .hold_largest      (cfg_hold_largest),
    .hold_acked        (cfg_hold_acked),
    .bank_valid        (bank_cfg_valid),
    .bank_kind         (bank_cfg_kind),
    .bank_dcid         (bank_dcid),
    .bank_dcid_len     (bank_dcid_len),
    .bank_key          (bank_key),
    .bank_conn_valid   (bank_conn_valid),
    .bank_conn_error   (bank_conn_error),
    .bank_pn           (bank_pn),
    .bank_largest      (bank_largest),
    .bank_acked        (bank_acked),
    .busy              (cfg_busy)
  );

  // Banks
  logic [BANKS-1:0] bank_ack_valid;
  logic [BANKS-1:0] bank_cfg_op_valid;
  logic [BANKS-1:0] bank_ack_issue;
  logic [BANKS-1:0] bank_cfg_issue;
  logic [BANKS-1:0] bank_stall;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    assign bank_ack_valid[b] = ack_op_valid && (ack_op_conn[1:0] == 2'(b));
    assign bank_cfg_op_valid[b] = cfg_op_valid && (cfg_op_conn[1:0] == 2'(b));

    qrr_table_bank u_bank (
      .clk           (clk),
      .reset         (reset),
      .sweep_valid   (sweep_active),
      .sweep_addr    (sweep_addr),
      .ack_valid     (bank_ack_valid[b]),
      .ack_addr      (ack_op_conn[9:2]),
      .ack_value     (ack_op_value),
      .ack_over      (ack_op_over),
      .cfg_valid     (bank_cfg_op_valid[b]),
      .cfg_addr      (cfg_op_conn[9:2]),
      .cfg_kind      (cfg_op_kind),
      .lane_valid    (lane_op_valid[b]),
      .lane_addr     (lane_op_addr[8*b +: 8]),
      .lane_id       (lane_op_lane[2*b +: 2]),
      .ack_issue     (bank_ack_issue[b]),
      .cfg_issue     (bank_cfg_issue[b]),
      .lane_issue    (lane_op_issue[b]),
      .stall         (bank_stall[b]),
      .cfg_dcid      (cfg_hold_dcid),
      .cfg_key       (cfg_hold_key),
      .cfg_dcid_len  (cfg_hold_dcid_len),
      .cfg_conn_valid(cfg_hold_conn_valid),
      .cfg_pn        (cfg_hold_pn),
      .cfg_largest   (cfg_hold_largest),
      .cfg_acked     (cfg_hold_acked),
      .rsp_lane_valid(bank_lane_valid[b]),
      .rsp_lane_id   (bank_lane[2*b +: 2]),
      .rsp_cfg_valid (bank_cfg_valid[b]),
      .rsp_cfg_kind  (bank_cfg_kind[2*b +: 2]),
      .rsp_drop      (bank_drop[b]),
      .rsp_dcid      (bank_dcid[DCID_BITS*b +: DCID_BITS]),
      .rsp_dcid_len  (bank_dcid_len[DCID_LEN_BITS*b +: DCID_LEN_BITS]),
      .rsp_key       (bank_key[KEY_BITS*b +: KEY_BITS]),
      .rsp_pn        (bank_pn[PN_BITS*b +: PN_BITS]),
      .rsp_largest   (bank_largest[PN_BITS*b +: PN_BITS]),
      .rsp_acked     (bank_acked[b]),
      .rsp_conn_valid(bank_conn_valid[b]),
      .rsp_conn_error(bank_conn_error[b]),
      .ack_applied   (bank_ack_applied[b]),
      .ack_ignored   (bank_ack_ignored[b]),
      .busy          (bank_busy[b])
    );
  end

  assign ack_op_issue = |bank_ack_issue;
  assign cfg_op_issue = |bank_cfg_issue;

  // Crossbar to the lanes
  qrr_table_xbar u_xbar (
    .clk              (clk),
    .reset            (reset),
    .bank_valid       (bank_lane_valid),
    .bank_lane        (bank_lane),
    .bank_drop        (bank_drop),
    .bank_dcid        (bank_dcid),
    .bank_dcid_len    (bank_dcid_len),
    .bank_key         (bank_key),
    .bank_pn          (bank_pn),
    .bank_largest     (bank_largest),
    .bank_acked       (bank_acked),
    .lane_rsp_valid   (lane_rsp_valid),
    .lane_rsp_drop    (lane_rsp_drop),
    .lane_rsp_dcid    (lane_rsp_dcid),
    .lane_rsp_dcid_len(lane_rsp_dcid_len),
    .lane_rsp_key     (lane_rsp_key),
    .lane_rsp_pn      (lane_rsp_pn),
    .lane_rsp_largest (lane_rsp_largest),
    .lane_rsp_acked   (lane_rsp_acked)
  );

  // ACK events; at most one frame reaches this stage in a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_ack_applied <= 1'b0;
      cfg_ack_ignored <= 1'b0;
    end else begin
      cfg_ack_applied <= |bank_ack_applied;
      cfg_ack_ignored <= |bank_ack_ignored || ack_bad_ignored;
    end
  end

  // Sleep handshake
  logic busy;
  logic any_ready;

  assign busy = front_busy || ack_busy || cfg_busy || |bank_busy || |lane_rsp_valid || cfg_ack_applied || cfg_ack_ignored || sweep_active;
  assign any_ready = |lane_req_ready || ack_tready || cfg_req_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
      sleep_ack <= 1'b0;
    end else begin
      idle <= !busy;
      sleep_ack <= sleep_req && !busy && !any_ready;
    end
  end

  // Chains are stitched in the layout
  assign scan_out = '0;

  // Latency assertions
  logic [LANES-1:0] lane_transfer;
  logic [LANES-1:0] lane_next_free;
  logic [LANES-1:0] lane_quiet;
  logic [LANES-1:0] lane_issued;
  logic [BANKS-1:0] bank_quiet;
  logic             ack_final_empty;
  logic             ack_quiet;

  assign lane_transfer = lane_req_valid & lane_req_ready;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_quiet[b] = !sweep_active && !bank_ack_valid[b] && !bank_cfg_op_valid[b] && !bank_stall[b];
    end
    for (int l = 0; l < LANES; l++) begin
      lane_next_free[l] = hold_next[l] && !lane_op_valid[hold_bank[2*l +: 2]];
      lane_quiet[l] = 1'b0;
      lane_issued[l] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (lane_op_valid[b] && (lane_op_lane[2*b +: 2] == 2'(l))) begin
          lane_quiet[l] = lane_quiet[l] | bank_quiet[b];
          lane_issued[l] = lane_issued[l] | lane_op_issue[b];
        end
      end
    end
  end

  assign ack_final_empty = ack_tvalid && ack_tready && ack_tlast && !ack_busy;
  assign ack_quiet = !(|(bank_ack_valid & bank_stall));

  for (genvar l = 0; l < LANES; l++) begin : g_lane_check
    // A request that is next in sequence and meets nothing in its bank is
    // answered 6 cycles after it transfers, within the 7 allowed
    a_lane_latency: assert property (@(posedge clk) disable iff (reset)
      $past(lane_transfer[l], 6) && $past(lane_next_free[l], 5) && $past(lane_quiet[l], 4) |-> lane_rsp_valid[l]);

    // The bank pipeline and crossbar take exactly 4 cycles
    a_lane_pipeline: assert property (@(posedge clk) disable iff (reset)
      $past(lane_issued[l], 4) |-> lane_rsp_valid[l]);
  end

  // An ACK whose final beat finds the decoder empty issues 2 cycles later
  // unless its bank stalls, which makes it visible to every lane request
  // granted 1 cycle after the beat or later, within the 5 allowed
  a_ack_latency: assert property (@(posedge clk) disable iff (reset)
    $past(ack_final_empty, 2) && $past(ack_op_load, 1) && ack_op_valid && ack_quiet |-> ack_op_issue);

  // An ACK waiting for its bank is never overtaken by a lane request
  a_ack_first: assert property (@(posedge clk) disable iff (reset)
    !(|(lane_op_issue & bank_ack_valid)));

  // Grants follow the sequence counter, one at a time
  a_one_grant: assert property (@(posedge clk) disable iff (reset)
    $onehot0(grant));

  // Nothing is accepted before the sweep has cleared every live word
  a_closed_in_sweep: assert property (@(posedge clk) disable iff (reset)
    !cfg_ready |-> !any_ready);

endmodule
