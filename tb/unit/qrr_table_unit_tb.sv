// Unit testbench of the connection table against a model of its own
`timescale 1ns/1ps
module qrr_table_unit_tb;
  import qrr_pkg::*;

  localparam int CONNS = 1024;
  localparam logic [PN_BITS-1:0] PN_MAX = {PN_BITS{1'b1}};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  int   seed = 1;

  always #0.5 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Design
  logic [LANES-1:0]              lane_req_valid;
  logic [LANES-1:0]              lane_req_ready;
  logic [LANES*CONN_BITS-1:0]    lane_req_conn;
  logic [LANES*SEQ_BITS-1:0]     lane_req_seq;
  logic [LANES-1:0]              lane_rsp_valid;
  logic [LANES-1:0]              lane_rsp_drop;
  logic [LANES*DCID_BITS-1:0]    lane_rsp_dcid;
  logic [LANES*DCID_LEN_BITS-1:0] lane_rsp_dcid_len;
  logic [LANES*KEY_BITS-1:0]     lane_rsp_key;
  logic [LANES*PN_BITS-1:0]      lane_rsp_pn;
  logic [LANES*PN_BITS-1:0]      lane_rsp_largest;
  logic [LANES-1:0]              lane_rsp_acked;
  logic [63:0]                   ack_tdata;
  logic [7:0]                    ack_tkeep;
  logic                          ack_tlast;
  logic [ACK_USER_BITS-1:0]      ack_tuser;
  logic                          ack_tvalid;
  logic                          ack_tready;
  logic                          cfg_req_valid;
  logic                          cfg_req_ready;
  logic [1:0]                    cfg_req_cmd;
  logic [CONN_BITS-1:0]          cfg_req_conn;
  logic [DCID_BITS-1:0]          cfg_req_dcid;
  logic [DCID_LEN_BITS-1:0]      cfg_req_dcid_len;
  logic [KEY_BITS-1:0]           cfg_req_key;
  logic                          cfg_req_conn_valid;
  logic [PN_BITS-1:0]            cfg_req_pn;
  logic [PN_BITS-1:0]            cfg_req_largest;
  logic                          cfg_req_acked;
  logic                          cfg_rsp_valid;
  logic                          cfg_rsp_refused;
  logic [DCID_BITS-1:0]          cfg_rsp_dcid;
  logic [DCID_LEN_BITS-1:0]      cfg_rsp_dcid_len;
  logic [KEY_BITS-1:0]           cfg_rsp_key;
  logic                          cfg_rsp_conn_valid;
  logic                          cfg_rsp_conn_error;
  logic [PN_BITS-1:0]            cfg_rsp_pn;
  logic [PN_BITS-1:0]            cfg_rsp_largest;
  logic                          cfg_rsp_acked;
  logic                          cfg_ready;
  logic                          cfg_ack_applied;
  logic                          cfg_ack_ignored;
  logic                          idle;
  logic                          sleep_req;
  logic                          sleep_ack;
  logic [TABLE_SCAN_CHAINS-1:0]  scan_out;

  qrr_table dut (
    .clk               (clk),
    .rst_n             (rst_n),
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
    .ack_tdata         (ack_tdata),
    .ack_tkeep         (ack_tkeep),
    .ack_tlast         (ack_tlast),
    .ack_tuser         (ack_tuser),
    .ack_tvalid        (ack_tvalid),
    .ack_tready        (ack_tready),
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
    .cfg_ready         (cfg_ready),
    .cfg_ack_applied   (cfg_ack_applied),
    .cfg_ack_ignored   (cfg_ack_ignored),
    .idle              (idle),
    .sleep_req         (sleep_req),
    .sleep_ack         (sleep_ack),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           ('0),
    .scan_out          (scan_out)
  );

  task automatic fail(input string what);
    errors++;
    $error("cycle %0d: %s", cycle, what);
  endtask

  // Connection model
  logic                     m_valid [CONNS];
  logic                     m_error [CONNS];
  logic [PN_BITS-1:0]       m_next [CONNS];
  logic [PN_BITS-1:0]       m_largest [CONNS];
  logic                     m_acked [CONNS];
  logic [DCID_LEN_BITS-1:0] m_len [CONNS];
  logic [DCID_BITS-1:0]     m_dcid [CONNS];
  logic [KEY_BITS-1:0]      m_key [CONNS];
  int                       m_last_seq [CONNS];
  logic [PN_BITS-1:0]       m_seen_largest [CONNS];

  // ACKs sent: connection, value, cycle of the final beat, applied
  int                 ack_conn_log [$];
  logic [PN_BITS-1:0] ack_value_log [$];
  int                 ack_cycle_log [$];
  int                 expected_applied = 0;
  int                 expected_ignored = 0;
  int                 seen_applied = 0;
  int                 seen_ignored = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (cfg_ack_applied) begin
        seen_applied++;
      end
      if (cfg_ack_ignored) begin
        seen_ignored++;
      end
      if (cfg_ack_applied && cfg_ack_ignored) begin
        fail("both ACK events in one cycle");
      end
    end
  end

  task automatic model_clear();
    for (int c = 0; c < CONNS; c++) begin
      m_valid[c] = 1'b0;
      m_error[c] = 1'b0;
      m_next[c] = '0;
      m_largest[c] = '0;
      m_acked[c] = 1'b0;
      m_len[c] = '0;
      m_dcid[c] = '0;
      m_key[c] = '0;
      m_last_seq[c] = -1;
      m_seen_largest[c] = '0;
    end
    ack_conn_log.delete();
    ack_value_log.delete();
    ack_cycle_log.delete();
  endtask

  int next_seq = 0;

  // Readies as seen at the clock edge
  logic ack_tready_seen;
  logic cfg_req_ready_seen;

  always @(posedge clk) begin
    ack_tready_seen <= ack_tready;
    cfg_req_ready_seen <= cfg_req_ready;
  end

  // Reset and wait for the sweep; nothing may be ready until cfg_ready
  task automatic reset_table(input int length);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    while (!cfg_ready) begin
      @(posedge clk);
      #0.1;
      if (!cfg_ready && (lane_req_ready != '0 || ack_tready || cfg_req_ready)) begin
        fail("a ready is high while the sweep runs");
      end
    end
    @(posedge clk);
    #0.1;
    model_clear();
    next_seq = 0;
  endtask

  // Register commands
  task automatic cfg_command(input logic [1:0] cmd, input int conn, input logic [DCID_BITS-1:0] dcid,
                             input logic [DCID_LEN_BITS-1:0] len, input logic [KEY_BITS-1:0] key,
                             input logic valid, input logic [PN_BITS-1:0] pn,
                             input logic [PN_BITS-1:0] largest, input logic acked);
    #0.1;
    cfg_req_valid = 1'b1;
    cfg_req_cmd = cmd;
    cfg_req_conn = CONN_BITS'(conn);
    cfg_req_dcid = dcid;
    cfg_req_dcid_len = len;
    cfg_req_key = key;
    cfg_req_conn_valid = valid;
    cfg_req_pn = pn;
    cfg_req_largest = largest;
    cfg_req_acked = acked;
    do begin
      @(posedge clk);
      #0.05;
    end while (!cfg_req_ready_seen);
    #0.1;
    cfg_req_valid = 1'b0;
    while (!cfg_rsp_valid) begin
      @(posedge clk);
      #0.1;
    end
  endtask

  task automatic cfg_read_check(input int conn);
    cfg_command(CMD_READ, conn, '0, '0, '0, 1'b0, '0, '0, 1'b0);
    if (cfg_rsp_refused) fail("read refused");
    if (cfg_rsp_conn_valid !== m_valid[conn]) fail($sformatf("read %0d valid %b, model %b", conn, cfg_rsp_conn_valid, m_valid[conn]));
    if (cfg_rsp_conn_error !== m_error[conn]) fail($sformatf("read %0d error %b, model %b", conn, cfg_rsp_conn_error, m_error[conn]));
    if (cfg_rsp_pn !== m_next[conn]) fail($sformatf("read %0d next %0d, model %0d", conn, cfg_rsp_pn, m_next[conn]));
    if (cfg_rsp_largest !== m_largest[conn]) fail($sformatf("read %0d largest %0d, model %0d", conn, cfg_rsp_largest, m_largest[conn]));
    if (cfg_rsp_acked !== m_acked[conn]) fail($sformatf("read %0d acked %b, model %b", conn, cfg_rsp_acked, m_acked[conn]));
    if (cfg_rsp_dcid_len !== m_len[conn]) fail($sformatf("read %0d length", conn));
    if (cfg_rsp_dcid !== m_dcid[conn]) fail($sformatf("read %0d dcid", conn));
    if (cfg_rsp_key !== m_key[conn]) fail($sformatf("read %0d key", conn));
  endtask

  task automatic cfg_init(input int conn, input logic [PN_BITS-1:0] pn, input logic [PN_BITS-1:0] largest,
                          input logic acked, input logic expect_refused);
    logic [DCID_BITS-1:0]     dcid;
    logic [KEY_BITS-1:0]      key;
    logic [DCID_LEN_BITS-1:0] len;
    dcid = {$urandom, $urandom, $urandom, $urandom, $urandom};
    key = {$urandom, $urandom, $urandom, $urandom};
    len = DCID_LEN_BITS'($urandom_range(0, 20));
    cfg_command(CMD_INIT, conn, dcid, len, key, 1'b1, pn, largest, acked);
    if (cfg_rsp_refused !== expect_refused) fail($sformatf("initialize %0d refused %b", conn, cfg_rsp_refused));
    if (!expect_refused) begin
      m_valid[conn] = 1'b1;
      m_error[conn] = 1'b0;
      m_next[conn] = pn;
      m_largest[conn] = largest;
      m_acked[conn] = acked;
      m_len[conn] = len;
      m_dcid[conn] = dcid;
      m_key[conn] = key;
      m_seen_largest[conn] = largest;
    end
  endtask

  // While a write is in the table, lanes may see the old or the new DCID
  logic [DCID_BITS-1:0] alt_dcid [CONNS];
  logic [KEY_BITS-1:0]  alt_key [CONNS];
  int                   dcid_window_end [CONNS];

  task automatic cfg_write(input int conn, input logic valid);
    logic [DCID_BITS-1:0]     dcid;
    logic [KEY_BITS-1:0]      key;
    logic [DCID_LEN_BITS-1:0] len;
    dcid = {$urandom, $urandom, $urandom, $urandom, $urandom};
    key = {$urandom, $urandom, $urandom, $urandom};
    len = DCID_LEN_BITS'($urandom_range(0, 20));
    alt_dcid[conn] = dcid;
    alt_key[conn] = key;
    dcid_window_end[conn] = 1 << 30;
    cfg_command(CMD_WRITE, conn, dcid, len, key, valid, PN_MAX, PN_MAX, 1'b1);
    if (cfg_rsp_refused) fail("write refused");
    alt_dcid[conn] = m_dcid[conn];
    alt_key[conn] = m_key[conn];
    dcid_window_end[conn] = cycle + 8;
    m_valid[conn] = valid;
    m_len[conn] = len;
    m_dcid[conn] = dcid;
    m_key[conn] = key;
  endtask

  // ACK frames: type, Largest Acknowledged varint, then a few bytes
  int ack_last_cycle;

  task automatic send_ack(input int conn, input logic [61:0] value, input int code, input logic [7:0] frame_type,
                          input int extra, input int cut);
    logic [7:0] bytes [$];
    int         length;
    int         beats;
    #0.1;
    length = 1 << code;
    bytes.push_back(frame_type);
    for (int k = length - 1; k >= 0; k--) begin
      logic [7:0] b;
      b = value[8*k +: 8];
      if (k == length - 1) begin
        b[7:6] = 2'(code);
      end
      bytes.push_back(b);
    end
    for (int k = 0; k < extra; k++) begin
      bytes.push_back(8'($urandom));
    end
    while (cut > 0 && bytes.size() > cut) begin
      void'(bytes.pop_back());
    end
    beats = (bytes.size() + 7) / 8;
    for (int beat = 0; beat < beats; beat++) begin
      ack_tvalid = 1'b1;
      ack_tuser = ACK_USER_BITS'(conn);
      ack_tlast = (beat == beats - 1);
      ack_tdata = '0;
      ack_tkeep = '0;
      for (int k = 0; k < 8; k++) begin
        if (8 * beat + k < bytes.size()) begin
          ack_tdata[8*k +: 8] = bytes[8*beat + k];
          ack_tkeep[k] = 1'b1;
        end
      end
      do begin
        @(posedge clk);
        #0.05;
      end while (!ack_tready_seen);
      ack_last_cycle = cycle - 1;
      #0.05;
    end
    ack_tvalid = 1'b0;
  endtask

  // Send a good ACK and model it; values below the next packet number apply
  task automatic ack_modelled(input int conn, input logic [PN_BITS-1:0] value, input int code);
    logic applies;
    int   needed;
    needed = (value < 60'd64) ? 0 : (value < 60'd16384) ? 1 : (value < 60'h4000_0000) ? 2 : 3;
    if (code < needed) begin
      code = needed;
    end
    applies = m_valid[conn] && (value < m_next[conn]);
    send_ack(conn, {2'b00, value}, code, 8'h02 + 8'($urandom_range(0, 1)), $urandom_range(3, 12), 0);
    if (applies) begin
      expected_applied++;
      m_acked[conn] = 1'b1;
      if (value > m_largest[conn]) begin
        m_largest[conn] = value;
      end
      ack_conn_log.push_back(conn);
      ack_value_log.push_back(value);
      ack_cycle_log.push_back(ack_last_cycle);
    end else begin
      expected_ignored++;
    end
  endtask

  // Lane drivers: each lane sends its own queue in sequence order
  int  lane_queue_seq [LANES][$];
  int  lane_queue_conn [LANES][$];
  int  lane_busy [LANES];
  int  lane_sent_cycle [LANES];
  int  lane_sent_conn [LANES];
  int  lane_sent_seq [LANES];
  int  lane_gap [LANES];
  int  responses = 0;
  int  drops = 0;
  int  latency_min = 1000;
  int  latency_max = 0;
  int  ack_window = 20;
  logic check_lower = 1'b1;

  logic [LANES-1:0] lane_req_ready_seen;

  always @(posedge clk) begin
    lane_req_ready_seen <= lane_req_ready;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_driver
    always @(posedge clk) begin
      #0.1;
      if (lane_req_valid[l] && lane_req_ready_seen[l]) begin
        lane_req_valid[l] = 1'b0;
        lane_busy[l] = 1;
        lane_sent_cycle[l] = cycle - 1;
      end
      if (!lane_req_valid[l] && lane_busy[l] == 0 && lane_queue_seq[l].size() > 0) begin
        if (lane_gap[l] > 0) begin
          lane_gap[l]--;
        end else begin
          lane_sent_seq[l] = lane_queue_seq[l].pop_front();
          lane_sent_conn[l] = lane_queue_conn[l].pop_front();
          lane_req_valid[l] = 1'b1;
          lane_req_conn[CONN_BITS*l +: CONN_BITS] = CONN_BITS'(lane_sent_conn[l]);
          lane_req_seq[SEQ_BITS*l +: SEQ_BITS] = SEQ_BITS'(lane_sent_seq[l]);
        end
      end
    end
  end


  // Lane response checks
  task automatic check_response(input int l);
    int                       conn;
    int                       latency;
    logic [PN_BITS-1:0]       lower;
    logic                     limit;
    logic [PN_BITS-1:0]       unacked;
    logic                     rsp_drop;
    logic [PN_BITS-1:0]       rsp_pn;
    logic [PN_BITS-1:0]       rsp_largest;
    logic [DCID_BITS-1:0]     rsp_dcid;
    logic [KEY_BITS-1:0]      rsp_key;
    conn = lane_sent_conn[l];
    rsp_drop = lane_rsp_drop[l];
    rsp_pn = lane_rsp_pn[PN_BITS*l +: PN_BITS];
    rsp_largest = lane_rsp_largest[PN_BITS*l +: PN_BITS];
    rsp_dcid = lane_rsp_dcid[DCID_BITS*l +: DCID_BITS];
    rsp_key = lane_rsp_key[KEY_BITS*l +: KEY_BITS];
    latency = cycle - lane_sent_cycle[l];
    if (latency < latency_min) latency_min = latency;
    if (latency > latency_max) latency_max = latency;
    if (lane_busy[l] == 0) fail($sformatf("lane %0d response without a request", l));
    lane_busy[l] = 0;
    responses++;

    // Grants in sequence order within the connection
    if (lane_sent_seq[l] <= m_last_seq[conn]) fail($sformatf("connection %0d sequence %0d after %0d", conn, lane_sent_seq[l], m_last_seq[conn]));
    m_last_seq[conn] = lane_sent_seq[l];

    unacked = m_acked[conn] ? (m_next[conn] - m_largest[conn]) : (m_next[conn] + 1'b1);
    limit = unacked >= PN_BITS'(64'h8000_0000);
    if (!m_valid[conn] || m_error[conn]) begin
      if (!rsp_drop) fail($sformatf("lane %0d connection %0d not dropped", l, conn));
      drops++;
    end else if (limit) begin
      if (!rsp_drop) fail($sformatf("lane %0d connection %0d at its limit not dropped", l, conn));
      m_error[conn] = 1'b1;
      drops++;
    end else begin
      if (rsp_drop) fail($sformatf("lane %0d connection %0d dropped", l, conn));
      if (rsp_pn !== m_next[conn]) fail($sformatf("lane %0d connection %0d packet number %0d, model %0d", l, conn, rsp_pn, m_next[conn]));
      if (cycle > dcid_window_end[conn]) begin
        if (rsp_dcid !== m_dcid[conn] || rsp_key !== m_key[conn]) fail($sformatf("lane %0d connection %0d DCID or key", l, conn));
        if (lane_rsp_dcid_len[DCID_LEN_BITS*l +: DCID_LEN_BITS] !== m_len[conn]) fail("DCID length");
      end else if ((rsp_dcid !== m_dcid[conn] || rsp_key !== m_key[conn]) && (rsp_dcid !== alt_dcid[conn] || rsp_key !== alt_key[conn])) begin
        fail($sformatf("lane %0d connection %0d DCID or key neither old nor new", l, conn));
      end
      // The last number 2^60 - 1 is sent and refuses the next packet
      if (m_next[conn] == PN_MAX) m_error[conn] = 1'b1;
      else m_next[conn] = m_next[conn] + 1'b1;

      // Largest acknowledged: never above the model, never below an ACK
      // that came well ahead of the request, never decreasing
      lower = '0;
      for (int i = 0; i < ack_conn_log.size(); i++) begin
        if (ack_conn_log[i] == conn && ack_cycle_log[i] <= lane_sent_cycle[l] - ack_window && ack_value_log[i] > lower) begin
          lower = ack_value_log[i];
        end
      end
      if (rsp_largest > m_largest[conn]) fail($sformatf("connection %0d largest %0d above model %0d", conn, rsp_largest, m_largest[conn]));
      if (check_lower && rsp_largest < lower) fail($sformatf("connection %0d largest %0d misses ACK %0d", conn, rsp_largest, lower));
      if (rsp_largest < m_seen_largest[conn]) fail($sformatf("connection %0d largest decreased", conn));
      m_seen_largest[conn] = rsp_largest;
    end
  endtask

  always @(posedge clk) begin
    #0.2;
    for (int l = 0; l < LANES; l++) begin
      if (lane_rsp_valid[l] && rst_n) begin
        check_response(l);
      end
    end
  end

  function automatic logic lanes_empty();
    for (int l = 0; l < LANES; l++) begin
      if (lane_busy[l] != 0 || lane_req_valid[l] || lane_queue_seq[l].size() > 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic wait_lanes();
    int guard;
    guard = 0;
    while (!lanes_empty()) begin
      @(posedge clk);
      guard++;
      if (guard > 20000) begin
        fail("lanes hang");
        return;
      end
    end
    repeat (12) @(posedge clk);
    #0.1;
  endtask

  task automatic deal(input int lane, input int conn);
    lane_queue_seq[lane].push_back(next_seq);
    lane_queue_conn[lane].push_back(conn);
    next_seq++;
  endtask


  // Command fields are taken in the transfer cycle. A requester may change them as soon as the transfer is done,
  // so the bench moves every field to another connection's values and the command must still act on its own.
  task automatic cfg_fields_moved(input logic [1:0] cmd, input int conn, input int other,
                                  input logic [DCID_BITS-1:0] dcid, input logic [DCID_LEN_BITS-1:0] len,
                                  input logic [KEY_BITS-1:0] key, input logic [PN_BITS-1:0] pn);
    #0.1;
    cfg_req_valid = 1'b1;
    cfg_req_cmd = cmd;
    cfg_req_conn = CONN_BITS'(conn);
    cfg_req_dcid = dcid;
    cfg_req_dcid_len = len;
    cfg_req_key = key;
    cfg_req_conn_valid = 1'b1;
    cfg_req_pn = pn;
    cfg_req_largest = '0;
    cfg_req_acked = 1'b0;
    do begin
      @(posedge clk);
      #0.05;
    end while (!cfg_req_ready_seen);
    #0.1;
    cfg_req_valid = 1'b0;
    cfg_req_cmd = CMD_READ;
    cfg_req_conn = CONN_BITS'(other);
    cfg_req_dcid = ~dcid;
    cfg_req_dcid_len = ~len;
    cfg_req_key = ~key;
    cfg_req_conn_valid = 1'b0;
    cfg_req_pn = ~pn;
    cfg_req_largest = ~pn;
    cfg_req_acked = 1'b1;
    while (!cfg_rsp_valid) begin
      @(posedge clk);
      #0.1;
    end
    if (cfg_rsp_refused) fail($sformatf("command %0d on connection %0d refused", cmd, conn));
    m_valid[conn] = 1'b1;
    m_len[conn] = len;
    m_dcid[conn] = dcid;
    m_key[conn] = key;
    if (cmd == CMD_INIT) begin
      m_error[conn] = 1'b0;
      m_next[conn] = pn;
      m_largest[conn] = '0;
      m_acked[conn] = 1'b0;
      m_seen_largest[conn] = '0;
    end
    repeat (4) @(posedge clk);
    cfg_read_check(conn);
    cfg_read_check(other);
  endtask

  // Sleep requested while a command, a lane request and an ACK are still in the table. The readies fall at once,
  // and sleep_ack waits until every one of them has answered.
  task automatic sleep_in_flight(input int conn, input int lane_conn, input int ack_conn);
    int   guard;
    int   last_event;
    int   applied_before;
    logic command_done;
    logic [PN_BITS-1:0] read_pn;
    logic read_valid;
    applied_before = seen_applied;
    @(posedge clk);
    #0.15;
    cfg_req_valid = 1'b1;
    cfg_req_cmd = CMD_READ;
    cfg_req_conn = CONN_BITS'(conn);
    lane_sent_seq[2] = next_seq;
    lane_sent_conn[2] = lane_conn;
    lane_req_valid[2] = 1'b1;
    lane_req_conn[CONN_BITS*2 +: CONN_BITS] = CONN_BITS'(lane_conn);
    lane_req_seq[SEQ_BITS*2 +: SEQ_BITS] = SEQ_BITS'(next_seq);
    next_seq++;
    ack_tvalid = 1'b1;
    ack_tuser = ACK_USER_BITS'(ack_conn);
    ack_tlast = 1'b1;
    ack_tdata = {48'd0, 8'd40, 8'h02};
    ack_tkeep = 8'h03;
    @(posedge clk);
    #0.15;
    if (!cfg_req_ready_seen || !lane_req_ready_seen[2] || !ack_tready_seen) fail("table not ready for the sleep case");
    cfg_req_valid = 1'b0;
    ack_tvalid = 1'b0;
    sleep_req = 1'b1;
    expected_applied++;
    m_acked[ack_conn] = 1'b1;
    if (60'd40 > m_largest[ack_conn]) m_largest[ack_conn] = 60'd40;
    ack_conn_log.push_back(ack_conn);
    ack_value_log.push_back(60'd40);
    ack_cycle_log.push_back(cycle - 1);

    // Every event of the three must come before sleep_ack
    command_done = 1'b0;
    last_event = cycle;
    guard = 0;
    while (!sleep_ack && guard < 40) begin
      @(posedge clk);
      #0.2;
      guard++;
      if ((lane_req_ready != '0 || ack_tready || cfg_req_ready)) fail("ready high while sleep_req is held");
      if (cfg_rsp_valid || lane_rsp_valid != '0 || cfg_ack_applied) last_event = cycle;
      if (cfg_rsp_valid) begin
        command_done = 1'b1;
        read_pn = cfg_rsp_pn;
        read_valid = cfg_rsp_conn_valid;
      end
    end
    if (!sleep_ack) fail("no sleep_ack after the table emptied");
    if (!command_done || lane_busy[2] != 0 || seen_applied == applied_before)
      fail($sformatf("sleep_ack with work in the table: command done %b, lane request open %0d, ACK applied %0d",
                     command_done, lane_busy[2], seen_applied - applied_before));
    if (cycle - last_event < 2)
      fail($sformatf("sleep_ack %0d cycles after the last response", cycle - last_event));
    if (command_done && (read_pn !== m_next[conn] || read_valid !== m_valid[conn])) fail("read under sleep_req");
    $display("sleep_ack %0d cycles after sleep_req, %0d after the last response", guard, cycle - last_event);
    repeat (4) begin
      @(posedge clk);
      #0.2;
      if (!sleep_ack || cfg_rsp_valid || lane_rsp_valid != '0 || cfg_ack_applied) fail("output activity while asleep");
    end
    sleep_req = 1'b0;
    @(posedge clk);
    #0.1;
    if (sleep_ack) fail("sleep_ack after sleep_req fell");
    if (lane_req_ready != '1 || !ack_tready || !cfg_req_ready) fail("readies not back one cycle after sleep_req fell");
  endtask

  // Four operations in one bank in four cycles: ACK, lane, ACK, lane. The first ACK dirties its entry and the next
  // two are in R and X, so the last request, a miss, needs the fourth buffer entry to issue without a stall.
  // Expected cycles, from the ACK's beat in t: ACK issues in t + 2 and t + 4, lane requests in t + 3 and t + 5,
  // and every result appears 4 cycles after its issue.
  task automatic fourth_entry(input int first, input int second, input int third, input int missing);
    int t;
    int rsp_cycle [2];
    int applied_cycle [$];
    rsp_cycle = '{-1, -1};
    @(posedge clk);
    #0.15;
    t = cycle;
    ack_tvalid = 1'b1;
    ack_tuser = ACK_USER_BITS'(first);
    ack_tlast = 1'b1;
    ack_tdata = {48'd0, 8'd50, 8'h02};
    ack_tkeep = 8'h03;
    @(posedge clk);
    #0.15;
    if (!ack_tready_seen) fail("first ACK beat not taken");
    ack_tuser = ACK_USER_BITS'(third);
    lane_sent_seq[0] = next_seq;
    lane_sent_conn[0] = second;
    lane_req_valid[0] = 1'b1;
    lane_req_conn[0 +: CONN_BITS] = CONN_BITS'(second);
    lane_req_seq[0 +: SEQ_BITS] = SEQ_BITS'(next_seq);
    next_seq++;
    @(posedge clk);
    #0.15;
    if (!ack_tready_seen || !lane_req_ready_seen[0]) fail("second ACK beat or first request not taken");
    ack_tvalid = 1'b0;
    lane_sent_seq[1] = next_seq;
    lane_sent_conn[1] = missing;
    lane_req_valid[1] = 1'b1;
    lane_req_conn[CONN_BITS +: CONN_BITS] = CONN_BITS'(missing);
    lane_req_seq[SEQ_BITS +: SEQ_BITS] = SEQ_BITS'(next_seq);
    next_seq++;
    for (int k = 0; k < 2; k++) begin
      int c = (k == 0) ? first : third;
      expected_applied++;
      m_acked[c] = 1'b1;
      if (60'd50 > m_largest[c]) m_largest[c] = 60'd50;
      ack_conn_log.push_back(c);
      ack_value_log.push_back(60'd50);
      ack_cycle_log.push_back(t + k);
    end
    for (int k = 0; k < 16; k++) begin
      @(posedge clk);
      #0.2;
      for (int l = 0; l < 2; l++) if (lane_rsp_valid[l]) rsp_cycle[l] = cycle;
      if (cfg_ack_applied) applied_cycle.push_back(cycle);
    end
    if (lane_sent_cycle[1] != t + 2) fail("second request not taken in its cycle");
    if (applied_cycle.size() != 2 || applied_cycle[0] != t + 6 || applied_cycle[1] != t + 8)
      fail($sformatf("ACK events at %p, expected t + 6 and t + 8 (t = %0d)", applied_cycle, t));
    if (rsp_cycle[0] != t + 7 || rsp_cycle[1] != t + 9)
      fail($sformatf("lane responses in t + %0d and t + %0d, expected t + 7 and t + 9", rsp_cycle[0] - t, rsp_cycle[1] - t));
    $display("four operations in one bank: responses in t + %0d and t + %0d", rsp_cycle[0] - t, rsp_cycle[1] - t);
  endtask

  initial begin
    int latency;
    int conns [$];
    int t_ack;
    logic [PN_BITS-1:0] earlier_next;

    if ($value$plusargs("seed=%d", seed)) begin
    end
    void'($urandom(seed));
    lane_req_valid = '0;
    lane_req_conn = '0;
    lane_req_seq = '0;
    ack_tvalid = 1'b0;
    ack_tdata = '0;
    ack_tkeep = '0;
    ack_tlast = 1'b0;
    ack_tuser = '0;
    cfg_req_valid = 1'b0;
    cfg_req_cmd = '0;
    cfg_req_conn = '0;
    cfg_req_dcid = '0;
    cfg_req_dcid_len = '0;
    cfg_req_key = '0;
    cfg_req_conn_valid = 1'b0;
    cfg_req_pn = '0;
    cfg_req_largest = '0;
    cfg_req_acked = 1'b0;
    sleep_req = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_busy[l] = 0;
      lane_gap[l] = 0;
    end
    for (int c = 0; c < CONNS; c++) begin
      dcid_window_end[c] = 0;
    end

    // Reset sweep and the ready flags
    reset_table(4);
    $display("cfg_ready at cycle %0d", cycle);
    for (int c = 0; c < CONNS; c += 97) begin
      cfg_read_check(c);
    end

    // Initialize and refusal
    cfg_init(4, 60'd6, 60'd0, 1'b0, 1'b0);
    cfg_init(4, 60'd100, 60'd0, 1'b0, 1'b1);
    cfg_read_check(4);

    // Uncontended lane latency
    deal(0, 4);
    wait_lanes();
    if (latency_min != 6 || latency_max != 6) fail($sformatf("lone request latency %0d to %0d", latency_min, latency_max));
    $display("lone request latency %0d cycles", latency_max);
    cfg_read_check(4);

    // Second-review case 3: the new next packet number 7 sits in the buffer
    // when the core reset comes, and the connection must come back invalid
    reset_table(3);
    cfg_read_check(4);
    cfg_init(4, 60'd0, 60'd0, 1'b0, 1'b0);
    cfg_read_check(4);

    // ACK visibility: a lane request that transfers in the cycle of the ACK's
    // final beat is granted one cycle later and must see it
    cfg_init(9, 60'd50, 60'd0, 1'b0, 1'b0);
    for (int code = 0; code < 4; code++) begin
      earlier_next = m_next[9];
      @(posedge clk);
      #0.05;
      lane_gap[code % LANES] = (code == 3) ? 1 : 0;
      deal(code % LANES, 9);
      #0.05;
      send_ack(9, {2'b00, earlier_next - 60'd1}, code, 8'h02, 0, 0);
      expected_applied++;
      m_acked[9] = 1'b1;
      m_largest[9] = earlier_next - 60'd1;
      wait_lanes();
      if (m_seen_largest[9] != earlier_next - 60'd1) fail($sformatf("ACK with code %0d not seen by a request in its final beat's cycle", code));
      if (lane_sent_cycle[code % LANES] != ack_last_cycle) fail("request and final ACK beat not in one cycle");
      $display("ACK code %0d: final beat cycle %0d, request at %0d, largest %0d", code, ack_last_cycle, lane_sent_cycle[code % LANES], m_seen_largest[9]);
    end

    // Encoding limits
    cfg_init(12, 60'h7fff_fffe, 60'd0, 1'b0, 1'b0);
    deal(1, 12);
    deal(2, 12);
    deal(3, 12);
    wait_lanes();
    cfg_read_check(12);
    cfg_init(16, PN_MAX - 60'd1, PN_MAX - 60'd10, 1'b1, 1'b0);
    deal(0, 16);
    deal(1, 16);
    deal(2, 16);
    wait_lanes();
    cfg_read_check(16);
    cfg_init(20, 60'd1000 + 60'h7fff_fffe, 60'd1000, 1'b1, 1'b0);
    deal(3, 20);
    deal(3, 20);
    deal(3, 20);
    wait_lanes();
    cfg_read_check(20);

    // ACKs ignored: at or above next, to an invalid connection, other types, cut short
    ack_modelled(20, m_next[20], 0);
    ack_modelled(20, m_next[20] + 60'd5, 2);
    ack_modelled(21, 60'd3, 0);
    send_ack(4, 62'd0, 0, 8'h1e, 4, 0);
    expected_ignored++;
    send_ack(4, 62'd0, 3, 8'h02, 0, 2);
    expected_ignored++;
    send_ack(4, 62'd0, 2, 8'h02, 0, 4);
    expected_ignored++;
    repeat (10) @(posedge clk);
    cfg_read_check(20);

    // Sleep handshake
    repeat (20) @(posedge clk);
    if (!idle) fail("not idle when empty");
    sleep_req = 1'b1;
    @(posedge clk);
    #0.1;
    if (lane_req_ready != '0 || ack_tready || cfg_req_ready) fail("ready high one cycle after sleep_req");
    repeat (3) @(posedge clk);
    #0.1;
    if (!sleep_ack) fail("no sleep_ack");
    sleep_req = 1'b0;
    @(posedge clk);
    #0.1;
    if (sleep_ack) fail("sleep_ack after sleep_req fell");
    if (lane_req_ready != '1 || !ack_tready || !cfg_req_ready) fail("readies not back one cycle after sleep_req fell");

    // Random traffic over a few connections in two banks
    conns = '{4, 8, 9, 13, 17, 32, 36, 41};
    foreach (conns[i]) begin
      if (!m_valid[conns[i]]) begin
        cfg_init(conns[i], 60'($urandom_range(0, 1000)), 60'd0, 1'b0, 1'b0);
      end else begin
        cfg_write(conns[i], 1'b1);
      end
    end
    for (int n = 0; n < 1500; n++) begin
      int l;
      l = $urandom_range(0, LANES - 1);
      deal(l, conns[$urandom_range(0, conns.size() - 1)]);
    end
    fork
      begin
        wait_lanes();
      end
      begin
        for (int n = 0; n < 300; n++) begin
          int c;
          c = conns[$urandom_range(0, conns.size() - 1)];
          if (m_next[c] > m_largest[c] + 60'd1 && $urandom_range(0, 3) != 0) begin
            ack_modelled(c, m_next[c] - 60'($urandom_range(1, 4)), $urandom_range(0, 3));
          end else begin
            ack_modelled(c, m_next[c] + 60'd100, $urandom_range(0, 3));
          end
          repeat ($urandom_range(0, 6)) @(posedge clk);
        end
      end
      begin
        for (int n = 0; n < 30; n++) begin
          int c;
          c = conns[$urandom_range(0, conns.size() - 1)];
          repeat ($urandom_range(20, 80)) @(posedge clk);
          cfg_write(c, 1'b1);
          cfg_init(c, '0, '0, 1'b0, 1'b1);
        end
      end
    join
    repeat (20) @(posedge clk);
    foreach (conns[i]) begin
      cfg_read_check(conns[i]);
    end

    // Fields moved after the transfer, for a write and for an initialize
    cfg_fields_moved(CMD_WRITE, 8, 37, {$urandom, $urandom, $urandom, $urandom, $urandom}, 5'd11,
                     {$urandom, $urandom, $urandom, $urandom}, PN_MAX);
    cfg_fields_moved(CMD_INIT, 45, 8, {$urandom, $urandom, $urandom, $urandom, $urandom}, 5'd17,
                     {$urandom, $urandom, $urandom, $urandom}, 60'd3000);
    wait_lanes();

    // Sleep with work in flight
    sleep_in_flight(13, 32, 45);
    wait_lanes();

    // Buffer depth, from an empty buffer after reset
    reset_table(3);
    cfg_init(1, 60'd100, 60'd0, 1'b0, 1'b0);
    cfg_init(5, 60'd100, 60'd0, 1'b0, 1'b0);
    cfg_init(9, 60'd100, 60'd0, 1'b0, 1'b0);
    repeat (10) @(posedge clk);
    fourth_entry(1, 5, 9, 13);
    wait_lanes();
    cfg_read_check(1);
    cfg_read_check(5);
    cfg_read_check(9);
    cfg_read_check(13);

    $display("responses %0d, drops %0d, latency %0d to %0d cycles", responses, drops, latency_min, latency_max);
    $display("ACK events applied %0d (model %0d), ignored %0d (model %0d)", seen_applied, expected_applied, seen_ignored, expected_ignored);
    if (seen_applied != expected_applied || seen_ignored != expected_ignored) fail("ACK event counts");

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #200000;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
