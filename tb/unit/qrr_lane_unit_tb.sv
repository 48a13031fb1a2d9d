`timescale 1ns / 1ps
// Unit testbench of one rewrite lane, with its own table, AEAD engine and MAC
module qrr_lane_unit_tb;
  import qrr_pkg::*;

  parameter int CYCLES = 1;

  typedef logic [7:0] byte_t;

  // Clock and the root gate that the top would close on sleep. Both clocks
  // rise in one process, so the lane and the bench see the same edge.
  logic clk = 1'b0;
  logic lane_clk = 1'b0;
  logic gate_enable = 1'b1;
  logic gate_latched = 1'b1;

  always begin
    #0.5;
    clk = 1'b1;
    lane_clk = gate_latched;
    #0.5;
    clk = 1'b0;
    lane_clk = 1'b0;
    gate_latched = gate_enable;
  end

  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH ERROR at cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $fatal(1, "too many errors");
    end
  endtask

  // Reference AES-128 with byte 0 in bits [7:0]
  byte_t sbox_table [256];

  function automatic byte_t xtime(input byte_t value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic byte_t gf_multiply(input byte_t a, input byte_t b);
    byte_t result;
    byte_t term;
    result = 8'h00;
    term = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        result = result ^ term;
      end
      term = xtime(term);
    end
    return result;
  endfunction

  function automatic void build_sbox_table();
    for (int value = 0; value < 256; value++) begin
      byte_t inverse;
      byte_t result;
      inverse = 8'h00;
      for (int candidate = 1; candidate < 256; candidate++) begin
        if (gf_multiply(8'(value), 8'(candidate)) == 8'h01) begin
          inverse = 8'(candidate);
        end
      end
      for (int i = 0; i < 8; i++) begin
        result[i] = inverse[i] ^ inverse[(i + 4) % 8] ^ inverse[(i + 5) % 8] ^ inverse[(i + 6) % 8] ^ inverse[(i + 7) % 8];
      end
      sbox_table[value] = result ^ 8'h63;
    end
  endfunction

  function automatic logic [127:0] aes_reference(input logic [127:0] key_bits, input logic [127:0] block);
    byte_t state [16];
    byte_t key [16];
    byte_t work [16];
    byte_t temp [4];
    byte_t round_constant;
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      state[i] = block[8 * i +: 8] ^ key_bits[8 * i +: 8];
      key[i] = key_bits[8 * i +: 8];
    end
    round_constant = 8'h01;
    for (int round = 1; round <= 10; round++) begin
      temp[0] = sbox_table[key[13]] ^ round_constant;
      temp[1] = sbox_table[key[14]];
      temp[2] = sbox_table[key[15]];
      temp[3] = sbox_table[key[12]];
      for (int i = 0; i < 4; i++) begin
        key[i] = key[i] ^ temp[i];
      end
      for (int i = 4; i < 16; i++) begin
        key[i] = key[i] ^ key[i - 4];
      end
      round_constant = xtime(round_constant);
      for (int column = 0; column < 4; column++) begin
        for (int row = 0; row < 4; row++) begin
          work[4 * column + row] = sbox_table[state[4 * ((column + row) % 4) + row]];
        end
      end
      for (int column = 0; column < 4; column++) begin
        byte_t a0;
        byte_t a1;
        byte_t a2;
        byte_t a3;
        a0 = work[4 * column];
        a1 = work[4 * column + 1];
        a2 = work[4 * column + 2];
        a3 = work[4 * column + 3];
        if (round != 10) begin
          work[4 * column] = gf_multiply(a0, 8'h02) ^ gf_multiply(a1, 8'h03) ^ a2 ^ a3;
          work[4 * column + 1] = a0 ^ gf_multiply(a1, 8'h02) ^ gf_multiply(a2, 8'h03) ^ a3;
          work[4 * column + 2] = a0 ^ a1 ^ gf_multiply(a2, 8'h02) ^ gf_multiply(a3, 8'h03);
          work[4 * column + 3] = gf_multiply(a0, 8'h03) ^ a1 ^ a2 ^ gf_multiply(a3, 8'h02);
        end
      end
      for (int i = 0; i < 16; i++) begin
        state[i] = work[i] ^ key[i];
      end
    end
    for (int i = 0; i < 16; i++) begin
      result[8 * i +: 8] = state[i];
    end
    return result;
  endfunction

  // Test vectors are typed in the order their documents print them
  function automatic logic [127:0] wire_order(input logic [127:0] printed);
    logic [127:0] result;
    for (int i = 0; i < 16; i++) begin
      result[8 * i +: 8] = printed[8 * (15 - i) +: 8];
    end
    return result;
  endfunction

  // Device under test
  logic                          rst_n;
  logic [127:0]                  ingress_tdata;
  logic [15:0]                   ingress_tkeep;
  logic                          ingress_tlast;
  logic [INGRESS_USER_BITS-1:0]  ingress_tuser;
  logic                          ingress_tvalid;
  logic                          ingress_tready;
  logic [127:0]                  egress_tdata;
  logic [15:0]                   egress_tkeep;
  logic                          egress_tlast;
  logic [EGRESS_USER_BITS-1:0]   egress_tuser;
  logic                          egress_tvalid;
  logic                          egress_tready;
  logic [127:0]                  seal_req_tdata;
  logic [15:0]                   seal_req_tkeep;
  logic                          seal_req_tlast;
  logic [SEAL_REQ_USER_BITS-1:0] seal_req_tuser;
  logic                          seal_req_tvalid;
  logic                          seal_req_tready;
  logic [127:0]                  seal_rsp_tdata;
  logic [15:0]                   seal_rsp_tkeep;
  logic                          seal_rsp_tlast;
  logic [SEAL_RSP_USER_BITS-1:0] seal_rsp_tuser;
  logic                          seal_rsp_tvalid;
  logic                          seal_rsp_tready;
  logic                          lane_req_valid;
  logic                          lane_req_ready;
  logic [CONN_BITS-1:0]          lane_req_conn;
  logic [SEQ_BITS-1:0]           lane_req_seq;
  logic                          lane_rsp_valid;
  logic                          lane_rsp_drop;
  logic [DCID_BITS-1:0]          lane_rsp_dcid;
  logic [DCID_LEN_BITS-1:0]      lane_rsp_dcid_len;
  logic [KEY_BITS-1:0]           lane_rsp_key;
  logic [PN_BITS-1:0]            lane_rsp_pn;
  logic [PN_BITS-1:0]            lane_rsp_largest;
  logic                          lane_rsp_acked;
  logic                          cfg_enable;
  logic                          cfg_tag_drop;
  logic                          idle;
  logic                          sleep_req;
  logic                          sleep_ack;
  logic [LANE_SCAN_CHAINS-1:0]   scan_out;

  qrr_lane #(
    .AES_CYCLES_PER_ROUND(CYCLES)
  ) dut (
    .clk              (lane_clk),
    .rst_n            (rst_n),
    .ingress_tdata    (ingress_tdata),
    .ingress_tkeep    (ingress_tkeep),
    .ingress_tlast    (ingress_tlast),
    .ingress_tuser    (ingress_tuser),
    .ingress_tvalid   (ingress_tvalid),
    .ingress_tready   (ingress_tready),
    .egress_tdata     (egress_tdata),
    .egress_tkeep     (egress_tkeep),
    .egress_tlast     (egress_tlast),
    .egress_tuser     (egress_tuser),
    .egress_tvalid    (egress_tvalid),
    .egress_tready    (egress_tready),
    .seal_req_tdata   (seal_req_tdata),
    .seal_req_tkeep   (seal_req_tkeep),
    .seal_req_tlast   (seal_req_tlast),
    .seal_req_tuser   (seal_req_tuser),
    .seal_req_tvalid  (seal_req_tvalid),
    .seal_req_tready  (seal_req_tready),
    .seal_rsp_tdata   (seal_rsp_tdata),
    .seal_rsp_tkeep   (seal_rsp_tkeep),
    .seal_rsp_tlast   (seal_rsp_tlast),
    .seal_rsp_tuser   (seal_rsp_tuser),
    .seal_rsp_tvalid  (seal_rsp_tvalid),
    .seal_rsp_tready  (seal_rsp_tready),
    .lane_req_valid   (lane_req_valid),
    .lane_req_ready   (lane_req_ready),
    .lane_req_conn    (lane_req_conn),
    .lane_req_seq     (lane_req_seq),
    .lane_rsp_valid   (lane_rsp_valid),
    .lane_rsp_drop    (lane_rsp_drop),
    .lane_rsp_dcid    (lane_rsp_dcid),
    .lane_rsp_dcid_len(lane_rsp_dcid_len),
    .lane_rsp_key     (lane_rsp_key),
    .lane_rsp_pn      (lane_rsp_pn),
    .lane_rsp_largest (lane_rsp_largest),
    .lane_rsp_acked   (lane_rsp_acked),
    .cfg_enable       (cfg_enable),
    .cfg_tag_drop     (cfg_tag_drop),
    .idle             (idle),
    .sleep_req        (sleep_req),
    .sleep_ack        (sleep_ack),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          ('0),
    .scan_out         (scan_out)
  );

  // Stand-alone S-box and engine for the known-answer checks
  logic [7:0]   sbox_in;
  logic [7:0]   sbox_out;
  logic         engine_load = 1'b0;
  logic [127:0] engine_block;
  logic [127:0] engine_key;
  logic         engine_ready;
  logic         engine_done;
  logic         engine_take = 1'b0;
  logic [127:0] engine_result;
  logic         engine_rst = 1'b1;

  qrr_aes_sbox u_sbox (
    .data_in (sbox_in),
    .data_out(sbox_out)
  );

  qrr_aes_engine #(
    .CYCLES_PER_ROUND(CYCLES)
  ) u_engine (
    .clk      (clk),
    .rst      (engine_rst),
    .load     (engine_load),
    .block_in (engine_block),
    .key_in   (engine_key),
    .ready    (engine_ready),
    .done     (engine_done),
    .take     (engine_take),
    .block_out(engine_result)
  );

  task automatic engine_encrypt(input logic [127:0] key, input logic [127:0] block, output logic [127:0] result, output int latency);
    while (!engine_ready) @(posedge clk);
    engine_load <= 1'b1;
    engine_block <= block;
    engine_key <= key;
    @(posedge clk);
    engine_load <= 1'b0;
    latency = 0;
    while (!engine_done) begin
      @(posedge clk);
      latency++;
    end
    result = engine_result;
    engine_take <= 1'b1;
    @(posedge clk);
    engine_take <= 1'b0;
  endtask

  // Packet records, one per sequence number
  class packet_record;
    int    seq;
    int    conn;
    byte_t ingress [$];
    int    old_header;
    bit    broken;
    bit    plain;
    bit    responded;
    bit    drop;
    int    dcid_len;
    byte_t dcid [20];
    logic [127:0] key;
    longint unsigned pn;
    int    pn_len;
    int    new_header;
    byte_t rebuilt [$];
    byte_t sealed [$];
    bit    sealed_ready;
  endclass

  packet_record records [int];
  int request_order [$];
  int seal_order [$];
  int egress_order [$];

  // Connection table model
  localparam int CONNS = 16;

  bit              conn_valid [CONNS];
  int              conn_dcid_len [CONNS];
  byte_t           conn_dcid [CONNS][20];
  logic [127:0]    conn_key [CONNS];
  longint unsigned conn_next [CONNS];
  longint unsigned conn_largest [CONNS];
  bit              conn_acked [CONNS];

  int table_delay_min = 1;
  int table_delay_max = 5;
  int table_ready_percent = 80;

  function automatic int pn_length(input longint unsigned pn, input bit acked, input longint unsigned largest);
    longint unsigned unacked;
    unacked = acked ? pn - largest : pn + 1;
    if (unacked < 64'd128) return 1;
    if (unacked < 64'd32768) return 2;
    if (unacked < 64'd8388608) return 3;
    return 4;
  endfunction

  function automatic void rebuild(packet_record record, input bit acked, input longint unsigned largest);
    int payload;
    int padding;
    byte_t first;
    record.pn_len = pn_length(record.pn, acked, largest);
    record.new_header = 1 + record.dcid_len + record.pn_len;
    payload = record.ingress.size() - record.old_header - 16;
    padding = (record.pn_len + payload < 4) ? 4 - record.pn_len - payload : 0;
    first = 8'h40 | (record.ingress[0] & 8'h24) | 8'(record.pn_len - 1);
    record.rebuilt = {};
    record.rebuilt.push_back(first);
    for (int i = 0; i < record.dcid_len; i++) begin
      record.rebuilt.push_back(record.dcid[i]);
    end
    for (int i = record.pn_len - 1; i >= 0; i--) begin
      record.rebuilt.push_back(8'(record.pn >> (8 * i)));
    end
    for (int i = 0; i < padding; i++) begin
      record.rebuilt.push_back(8'h00);
    end
    for (int i = record.old_header; i < record.ingress.size(); i++) begin
      record.rebuilt.push_back(record.ingress[i]);
    end
  endfunction

  bit table_pending = 1'b0;
  int table_due;
  int table_seq;

  always @(posedge clk) begin
    if (!rst_n) begin
      lane_req_ready <= 1'b0;
      lane_rsp_valid <= 1'b0;
      table_pending = 1'b0;
    end else begin
      lane_rsp_valid <= 1'b0;
      if (lane_req_valid && lane_req_ready) begin
        packet_record record;
        if (table_pending) fail("second request while one is outstanding");
        if (request_order.size() == 0) begin
          fail("request with no packet sent");
        end else begin
          int expected;
          expected = request_order.pop_front();
          if (int'(lane_req_seq) != (expected & 16'hffff)) fail($sformatf("request for sequence %0d, expected %0d", lane_req_seq, expected));
          record = records[expected];
          if (int'(lane_req_conn) != record.conn) fail("request carries the wrong connection");
          table_pending = 1'b1;
          table_seq = expected;
          table_due = cycle + $urandom_range(table_delay_max, table_delay_min);
        end
      end
      if (table_pending && cycle >= table_due) begin
        packet_record record;
        int conn;
        bit acked;
        longint unsigned largest;
        record = records[table_seq];
        conn = record.conn;
        acked = conn_acked[conn];
        largest = conn_largest[conn];
        record.responded = 1'b1;
        // The table's encoding limits set the connection's error flag
        if (conn_next[conn] > 64'h0fff_ffff_ffff_ffff || (acked ? conn_next[conn] - largest : conn_next[conn] + 1) >= 64'h8000_0000) begin
          conn_valid[conn] = 1'b0;
        end
        record.drop = !conn_valid[conn];
        record.dcid_len = conn_dcid_len[conn];
        record.dcid = conn_dcid[conn];
        record.key = conn_key[conn];
        record.pn = conn_next[conn];
        lane_rsp_valid <= 1'b1;
        lane_rsp_drop <= record.drop;
        for (int i = 0; i < 20; i++) begin
          lane_rsp_dcid[8 * i +: 8] <= conn_dcid[conn][i];
        end
        lane_rsp_dcid_len <= 5'(record.dcid_len);
        lane_rsp_key <= record.key;
        lane_rsp_pn <= 60'(record.pn);
        lane_rsp_largest <= 60'(largest);
        lane_rsp_acked <= acked;
        if (!record.drop) begin
          conn_next[conn] = conn_next[conn] + 1;
          rebuild(record, acked, largest);
          seal_order.push_back(record.seq);
        end
        table_pending = 1'b0;
      end
      lane_req_ready <= ($urandom_range(99, 0) < table_ready_percent);
    end
  end

  // Ingress driver, standing for the top's slice
  typedef struct packed {
    logic [127:0]                 data;
    logic [15:0]                  keep;
    logic                         last;
    logic [INGRESS_USER_BITS-1:0] user;
  } beat_t;

  beat_t ingress_queue [$];
  int ingress_gap_percent = 0;
  int accepted_starts = 0;
  int ingress_starts [$];
  bit sleep_with_start = 1'b0;
  bit sleep_at_start = 1'b0;

  always @(posedge clk) begin
    logic fire;
    fire = ingress_tvalid && ingress_tready;
    if (!rst_n) begin
      ingress_tvalid <= 1'b0;
    end else begin
      if (fire) begin
        if (ingress_tuser[IU_SOP]) accepted_starts++;
        if (ingress_tuser[IU_SOP]) ingress_starts.push_back(cycle);
        if (sleep_at_start && ingress_tuser[IU_SOP]) begin
          sleep_req <= 1'b1;
          sleep_at_start = 1'b0;
        end
        void'(ingress_queue.pop_front());
      end
      if (fire || !ingress_tvalid) begin
        if (ingress_queue.size() != 0 && ($urandom_range(99, 0) >= ingress_gap_percent)) begin
          if (sleep_with_start && ingress_queue[0].user[IU_SOP]) begin
            sleep_req <= 1'b1;
            sleep_with_start = 1'b0;
          end
          ingress_tvalid <= 1'b1;
          ingress_tdata <= ingress_queue[0].data;
          ingress_tkeep <= ingress_queue[0].keep;
          ingress_tlast <= ingress_queue[0].last;
          ingress_tuser <= ingress_queue[0].user;
        end else begin
          ingress_tvalid <= 1'b0;
        end
      end
    end
  end

  int next_seq = 0;

  function automatic void queue_bytes(input byte_t bytes [$], input int beats, input logic [INGRESS_USER_BITS-1:0] user, input bit whole);
    for (int beat = 0; beat < beats; beat++) begin
      beat_t entry;
      entry.data = '0;
      entry.keep = '0;
      for (int i = 0; i < 16; i++) begin
        if (16 * beat + i < bytes.size()) begin
          entry.data[8 * i +: 8] = bytes[16 * beat + i];
          entry.keep[i] = 1'b1;
        end
      end
      entry.last = whole && (beat == beats - 1);
      entry.user = '0;
      if (beat == 0) entry.user = user;
      ingress_queue.push_back(entry);
    end
  endfunction

  // A packet of old_dcid_len + old_pn_len header bytes and payload bytes before
  // the tag placeholder; broken_beats > 0 sends only that many beats.
  function automatic packet_record make_packet(input int conn, input int old_dcid_len, input int old_pn_len, input int payload, input bit plain);
    packet_record record;
    int length;
    record = new();
    record.seq = next_seq;
    record.conn = conn;
    record.old_header = 1 + old_dcid_len + old_pn_len;
    record.plain = plain;
    length = record.old_header + payload + 16;
    for (int i = 0; i < length; i++) begin
      record.ingress.push_back(8'($urandom));
    end
    record.ingress[0] = (record.ingress[0] & 8'h3f) | 8'h40;
    return record;
  endfunction

  function automatic void queue_packet(packet_record record, input int broken_beats);
    int beats;
    logic [INGRESS_USER_BITS-1:0] user;
    beats = (record.ingress.size() + 15) / 16;
    record.broken = (broken_beats > 0);
    user = '0;
    user[IU_SOP] = 1'b1;
    user[IU_SEQ_LSB +: SEQ_BITS] = SEQ_BITS'(record.seq);
    user[IU_CONN_LSB +: CONN_BITS] = CONN_BITS'(record.conn);
    user[IU_HLEN_LSB +: HLEN_BITS] = HLEN_BITS'(record.old_header);
    queue_bytes(record.ingress, record.broken ? broken_beats : beats, user, !record.broken);
    records[record.seq] = record;
    request_order.push_back(record.seq);
    egress_order.push_back(record.seq);
    next_seq++;
  endfunction

  function automatic packet_record send_packet(input int conn, input int old_dcid_len, input int old_pn_len, input int payload, input int broken_beats, input bit plain);
    packet_record record;
    record = make_packet(conn, old_dcid_len, old_pn_len, payload, plain);
    queue_packet(record, broken_beats);
    return record;
  endfunction

  function automatic void send_garbage(input int beats);
    byte_t bytes [$];
    for (int i = 0; i < 16 * beats; i++) begin
      bytes.push_back(8'($urandom));
    end
    queue_bytes(bytes, beats, '0, 1'b1);
  endfunction

  // AEAD engine model: checks each rebuilt packet and returns it with the
  // bytes after the header changed, as sealing would
  int aead_ready_percent = 90;
  int aead_delay_min = 2;
  int aead_delay_max = 20;
  int aead_gap_percent = 10;
  int spurious_percent = 0;
  int spurious_sent = 0;
  int tag_drops = 0;
  int sealed_packets = 0;
  int expected_tag = 0;

  byte_t seal_bytes [$];
  logic [SEAL_REQ_USER_BITS-1:0] seal_user;

  typedef struct {
    int seq;
    int due;
    int tag;
    bit spurious;
  } response_t;

  response_t response_queue [$];
  byte_t response_bytes [$];
  int response_offset = 0;
  bit response_active = 1'b0;

  always @(posedge clk) begin
    if (cfg_tag_drop) tag_drops++;
  end

  task automatic check_seal(input byte_t bytes [$], input logic [SEAL_REQ_USER_BITS-1:0] user);
    packet_record record;
    int seq;
    response_t response;
    if (seal_order.size() == 0) begin
      fail("seal request with no packet expected");
      return;
    end
    seq = seal_order.pop_front();
    record = records[seq];
    if (int'(user[SU_TAG_LSB +: TAG_BITS]) != expected_tag) fail($sformatf("seal tag %0d, expected %0d", user[SU_TAG_LSB +: TAG_BITS], expected_tag));
    expected_tag = (expected_tag + 1) % 16;
    if (int'(user[SU_CONN_LSB +: CONN_BITS]) != record.conn) fail("seal request connection");
    if (user[SU_PN_LSB +: PN_BITS] != 60'(record.pn)) fail("seal request packet number");
    if (int'(user[SU_HLEN_LSB +: HLEN_BITS]) != record.new_header) fail($sformatf("seal header length %0d, expected %0d", user[SU_HLEN_LSB +: HLEN_BITS], record.new_header));
    if (!record.broken) begin
      if (bytes.size() != record.rebuilt.size()) begin
        fail($sformatf("sequence %0d: seal request of %0d bytes, expected %0d", seq, bytes.size(), record.rebuilt.size()));
      end else begin
        for (int i = 0; i < bytes.size(); i++) begin
          if (bytes[i] !== record.rebuilt[i]) begin
            fail($sformatf("sequence %0d: seal request byte %0d is %h, expected %h", seq, i, bytes[i], record.rebuilt[i]));
            break;
          end
        end
      end
    end
    record.sealed = bytes;
    if (!record.plain) begin
      for (int i = record.new_header; i < bytes.size(); i++) begin
        record.sealed[i] = bytes[i] ^ 8'($urandom);
      end
    end
    sealed_packets++;
    if ($urandom_range(99, 0) < spurious_percent) begin
      response.seq = -1;
      response.due = cycle + $urandom_range(aead_delay_max, aead_delay_min);
      response.tag = (int'(user[SU_TAG_LSB +: TAG_BITS]) + 8) % 16;
      response.spurious = 1'b1;
      response_queue.push_back(response);
      spurious_sent++;
    end
    response.seq = seq;
    response.due = cycle + $urandom_range(aead_delay_max, aead_delay_min);
    response.tag = int'(user[SU_TAG_LSB +: TAG_BITS]);
    response.spurious = 1'b0;
    response_queue.push_back(response);
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      seal_req_tready <= 1'b0;
      seal_rsp_tvalid <= 1'b0;
      seal_bytes = {};
      response_active = 1'b0;
    end else begin
      // Requests
      if (seal_req_tvalid && seal_req_tready) begin
        if (seal_bytes.size() == 0) begin
          seal_user = seal_req_tuser;
        end else if (seal_req_tuser != seal_user) begin
          fail("seal request tuser changes within a packet");
        end
        for (int i = 0; i < 16; i++) begin
          if (seal_req_tkeep[i]) seal_bytes.push_back(seal_req_tdata[8 * i +: 8]);
        end
        if (!seal_req_tlast && seal_req_tkeep != 16'hffff) fail("partial seal request beat before the last");
        if (seal_req_tlast) begin
          check_seal(seal_bytes, seal_user);
          seal_bytes = {};
        end
      end
      seal_req_tready <= ($urandom_range(99, 0) < aead_ready_percent);

      // Responses
      if (seal_rsp_tvalid && seal_rsp_tready) begin
        response_offset += 16;
        if (seal_rsp_tlast) begin
          void'(response_queue.pop_front());
          response_active = 1'b0;
        end
      end
      if (!seal_rsp_tvalid || seal_rsp_tready) begin
        if (!response_active && response_queue.size() != 0 && cycle >= response_queue[0].due) begin
          response_active = 1'b1;
          response_offset = 0;
          if (response_queue[0].spurious) begin
            int length;
            length = 16 * $urandom_range(3, 1);
            response_bytes = {};
            for (int i = 0; i < length; i++) response_bytes.push_back(8'($urandom));
          end else begin
            response_bytes = records[response_queue[0].seq].sealed;
          end
        end
        if (response_active && ($urandom_range(99, 0) >= aead_gap_percent)) begin
          seal_rsp_tvalid <= 1'b1;
          seal_rsp_tuser <= TAG_BITS'(response_queue[0].tag);
          seal_rsp_tlast <= (response_offset + 16 >= response_bytes.size());
          for (int i = 0; i < 16; i++) begin
            seal_rsp_tdata[8 * i +: 8] <= (response_offset + i < response_bytes.size()) ? response_bytes[response_offset + i] : 8'h00;
            seal_rsp_tkeep[i] <= (response_offset + i < response_bytes.size());
          end
        end else begin
          seal_rsp_tvalid <= 1'b0;
        end
      end
    end
  end

  // MAC model: checks order, drop markers and header protection
  int egress_ready_percent = 90;
  int rfc_seq = -1;
  int rfc_checked = 0;
  int egress_packets = 0;
  int egress_markers = 0;
  int egress_beats = 0;
  int egress_starts [$];
  byte_t egress_bytes [$];
  int egress_seq;
  bit egress_drop;
  bit egress_open = 1'b0;

  function automatic void expected_egress(packet_record record, output byte_t bytes [$]);
    logic [127:0] sample;
    logic [127:0] mask;
    int pn_offset;
    bytes = record.sealed;
    pn_offset = 1 + record.dcid_len;
    for (int i = 0; i < 16; i++) begin
      sample[8 * i +: 8] = (pn_offset + 4 + i < bytes.size()) ? bytes[pn_offset + 4 + i] : 8'h00;
    end
    mask = aes_reference(record.key, sample);
    bytes[0] = bytes[0] ^ (mask[7:0] & 8'h1f);
    for (int i = 0; i < record.pn_len; i++) begin
      bytes[pn_offset + i] = bytes[pn_offset + i] ^ mask[8 * (i + 1) +: 8];
    end
  endfunction

  task automatic check_egress(input byte_t bytes [$], input int seq, input bit drop, input int beats);
    packet_record record;
    int expected;
    byte_t wanted [$];
    if (egress_order.size() == 0) begin
      fail("egress packet with none expected");
      return;
    end
    expected = egress_order.pop_front();
    record = records[expected];
    if (seq != (expected & 16'hffff)) fail($sformatf("egress sequence %0d, expected %0d", seq, expected));
    if (record.drop || record.broken) begin
      if (!drop) fail($sformatf("sequence %0d should leave as a drop marker", expected));
      if (beats != 1 || bytes.size() != 0) fail("drop marker is not one empty beat");
      egress_markers++;
      return;
    end
    if (drop) begin
      fail($sformatf("sequence %0d left as a drop marker", expected));
      return;
    end
    expected_egress(record, wanted);
    if (expected == rfc_seq) begin
      // First byte 0x41 and packet number 12 34 under mask 43 7b 9a ec 36
      if (bytes[0] != 8'h42 || bytes[9] != 8'h69 || bytes[10] != 8'hae) fail("RFC 9001 A.2 header protection through the lane");
      rfc_checked++;
    end
    if (bytes.size() != wanted.size()) begin
      fail($sformatf("sequence %0d: egress %0d bytes, expected %0d", expected, bytes.size(), wanted.size()));
    end else begin
      for (int i = 0; i < bytes.size(); i++) begin
        if (bytes[i] !== wanted[i]) begin
          fail($sformatf("sequence %0d: egress byte %0d is %h, expected %h", expected, i, bytes[i], wanted[i]));
          break;
        end
      end
    end
    egress_packets++;
  endtask

  int egress_packet_beats = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      egress_tready <= 1'b0;
      egress_open = 1'b0;
    end else begin
      if (egress_tvalid && egress_tready) begin
        egress_beats++;
        if (!egress_open) begin
          egress_open = 1'b1;
          egress_bytes = {};
          egress_seq = int'(egress_tuser[EU_SEQ_LSB +: SEQ_BITS]);
          egress_drop = egress_tuser[EU_DROP];
          egress_packet_beats = 0;
          egress_starts.push_back(cycle);
        end else if (egress_tuser != {egress_drop, SEQ_BITS'(egress_seq)}) begin
          fail("egress tuser changes within a packet");
        end
        egress_packet_beats++;
        if (egress_drop && egress_tdata != '0) fail("drop marker carries data");
        if (!egress_tlast && egress_tkeep != 16'hffff) fail("partial egress beat before the last");
        for (int i = 0; i < 16; i++) begin
          if (egress_tkeep[i]) egress_bytes.push_back(egress_tdata[8 * i +: 8]);
        end
        if (egress_tlast) begin
          egress_open = 1'b0;
          check_egress(egress_bytes, egress_seq, egress_drop, egress_packet_beats);
        end
      end
      egress_tready <= ($urandom_range(99, 0) < egress_ready_percent);
    end
  end

  // Handshake rules at the lane's outputs
  logic [127:0] held_data;
  logic         held_valid = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_valid && !egress_tvalid) fail("egress valid withdrawn");
      if (held_valid && egress_tvalid && egress_tdata != held_data) fail("egress beat changed before transfer");
      held_valid <= egress_tvalid && !egress_tready;
      held_data <= egress_tdata;
    end
  end

  // Sleep controller standing for the top: sleep after 16 idle cycles, close
  // the gate on the acknowledge, wake on a valid at the ingress slice.
  bit sleep_controller = 1'b0;
  int idle_cycles = 0;
  int sleeps = 0;
  int cancelled_sleeps = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      sleep_req <= 1'b0;
      gate_enable <= 1'b1;
      idle_cycles = 0;
    end else if (sleep_controller) begin
      idle_cycles = idle ? idle_cycles + 1 : 0;
      if (!sleep_req) begin
        if (idle_cycles >= 16 && !ingress_tvalid) sleep_req <= 1'b1;
      end else if (!gate_enable) begin
        if (ingress_tvalid) gate_enable <= 1'b1;
      end else if (gate_latched && ingress_tvalid) begin
        sleep_req <= 1'b0;
        if (!sleep_ack) cancelled_sleeps++;
      end else if (sleep_ack) begin
        if (accepted_starts != egress_packets + egress_markers) fail("lane acknowledged sleep with a packet not yet at egress");
        if (ingress_tready || seal_rsp_tready) fail("ready high at sleep acknowledge");
        gate_enable <= 1'b0;
        sleeps++;
      end
    end
  end

  // The acknowledge falls on the cycle after sleep_req falls
  logic sleep_req_past = 1'b0;

  always @(posedge clk) begin
    sleep_req_past <= sleep_req;
    if (rst_n && gate_latched && !sleep_req_past && sleep_ack) begin
      fail("sleep_ack high without sleep_req in the cycle before");
    end
  end

  // Helpers
  task automatic wait_drained(input int limit);
    int start;
    start = cycle;
    while (egress_order.size() != 0 || ingress_queue.size() != 0 || !idle) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("lane did not drain, %0d packets still expected", egress_order.size()));
        return;
      end
    end
  endtask

  function automatic void setup_connection(input int conn, input bit valid, input int dcid_len, input longint unsigned next, input bit acked, input longint unsigned largest);
    conn_valid[conn] = valid;
    conn_dcid_len[conn] = dcid_len;
    for (int i = 0; i < 20; i++) conn_dcid[conn][i] = 8'($urandom);
    conn_key[conn] = {$urandom, $urandom, $urandom, $urandom};
    conn_next[conn] = next;
    conn_acked[conn] = acked;
    conn_largest[conn] = largest;
  endfunction

  function automatic void random_connections();
    for (int conn = 0; conn < CONNS; conn++) begin
      longint unsigned next;
      case (conn % 8)
        0: next = 64'd0;
        1: next = 64'd120;
        2: next = 64'd32760;
        3: next = 64'd8388600;
        4: next = 64'd2147483630;
        5: next = 64'h0fff_ffff_ffff_fff0;
        default: next = 64'($urandom_range(100000, 0));
      endcase
      setup_connection(conn, (conn != 7 && conn != 13), $urandom_range(20, 0), next, 1'b0, 64'd0);
      if (conn >= 8 && next > 0) begin
        conn_acked[conn] = 1'b1;
        conn_largest[conn] = next - 64'($urandom_range(200, 1)) % next;
      end
    end
  endfunction

  // Interval between egress packet starts over the last count packets
  function automatic real interval(input int count);
    int size;
    size = egress_starts.size();
    return real'(egress_starts[size - 1] - egress_starts[size - count]) / real'(count - 1);
  endfunction

  task automatic throughput_run(input string name, input int packets, input int old_dcid_len, input int payload, input real limit);
    real measured;
    egress_starts = {};
    for (int i = 0; i < packets; i++) begin
      void'(send_packet(0, old_dcid_len, 1, payload, 0, 1'b0));
    end
    wait_drained(packets * 40 + 200);
    measured = interval(packets - 4);
    $display("FIGURE %s_interval_cycles %0.2f", name, measured);
    if (measured > limit) fail($sformatf("%s: %0.2f cycles a packet, limit %0.2f", name, measured, limit));
  endtask

  // First beats of the seal requests, and the cycles without a request beat, for the burst rate
  int seal_starts [$];
  int seal_idle_cycles [$];
  bit seal_open = 1'b0;

  always @(posedge clk) begin
    if (rst_n && seal_req_tvalid && seal_req_tready) begin
      if (!seal_open) seal_starts.push_back(cycle);
      seal_open = !seal_req_tlast;
    end
    if (rst_n && !seal_req_tvalid) seal_idle_cycles.push_back(cycle);
  end

  // A burst into an empty lane, short enough that the context FIFO never fills, so that the rewrite alone sets
  // the pace whatever the mask engine's speed: a request every ingress beat count, with no idle cycle between
  // requests of the same beat count. Odd packets may take another old DCID length.
  task automatic burst_check(input string name, input int packets, input int beats);
    int span;
    int idle;
    wait_drained(packets * 40 + 200);
    span = seal_starts[packets - 1] - seal_starts[1];
    idle = 0;
    foreach (seal_idle_cycles[k]) begin
      if (seal_idle_cycles[k] >= seal_starts[1] && seal_idle_cycles[k] < seal_starts[packets - 1]) idle++;
    end
    $display("FIGURE %s_burst_cycles %0.2f", name, real'(span) / real'(packets - 2));
    if (span != beats * (packets - 2) || idle != 0) fail($sformatf("%s burst: %0d cycles and %0d without a request beat for %0d requests, expected %0d cycles a request", name, span, idle, packets - 2, beats));
  endtask

  task automatic burst_run(input string name, input int packets, input int old_dcid_len, input int odd_dcid_len, input int old_pn_len, input int payload, input int beats);
    seal_starts = {};
    seal_idle_cycles = {};
    for (int i = 0; i < packets; i++) begin
      void'(send_packet(0, (i % 2 == 0) ? old_dcid_len : odd_dcid_len, old_pn_len, payload, 0, 1'b0));
    end
    burst_check(name, packets, beats);
  endtask

  // Bursts as above, each packet of the given beat count in and out, with captured and new header lengths drawn
  // at random from every pair that keeps that count. The connections carry one-byte packet numbers.
  task automatic burst_mix(input string name, input int connections [$], input int bursts, input int packets, input int beats);
    for (int burst = 0; burst < bursts; burst++) begin
      seal_starts = {};
      seal_idle_cycles = {};
      for (int i = 0; i < packets; i++) begin
        int conn;
        int new_len;
        int old_dcid_len;
        int old_pn_len;
        int old_len;
        int shorter;
        int longer;
        conn = connections[$urandom_range(connections.size() - 1, 0)];
        new_len = 2 + conn_dcid_len[conn];
        do begin
          old_dcid_len = $urandom_range(20, 0);
          old_pn_len = $urandom_range(4, 1);
          old_len = 1 + old_dcid_len + old_pn_len;
        end while (old_len - new_len > 15 || new_len - old_len > 15);
        shorter = (old_len < new_len) ? old_len : new_len;
        longer = (old_len > new_len) ? old_len : new_len;
        void'(send_packet(conn, old_dcid_len, old_pn_len, $urandom_range(16 * beats - 16 - longer, 16 * beats - 31 - shorter), 0, 1'b0));
      end
      burst_check($sformatf("%s_%0d", name, burst), packets, beats);
    end
  endtask

  // Cycles that a packet may take: its ingress or seal request beats, or the mask engine's cycles
  function automatic int packet_bound(input int seq);
    int in_beats = (records[seq].ingress.size() + 15) / 16;
    int out_beats = (records[seq].rebuilt.size() + 15) / 16;
    int longest = (in_beats > out_beats) ? in_beats : out_beats;
    return (longest > 2 + 10 * CYCLES) ? longest : 2 + 10 * CYCLES;
  endfunction

  function automatic int header_growth(input int seq);
    return records[seq].rebuilt.size() - records[seq].ingress.size();
  endfunction

  // Ingress, seal request and egress starts from packet first to packet last of a run, held to the sum of the
  // bounds of the packets in between. Egress is held only where the run repeats one pattern: the AEAD model
  // answers a fixed time after each request ends, so a long packet before a short one delays the short one's
  // response and moves the egress starts at the ends of a random window.
  task automatic bounded_check(input string name, input int sequences [$], input int first, input int last, input int packets_per_step, input bit check_egress);
    int bound;
    int ingress_span;
    int seal_span;
    int egress_span;
    int steps;
    wait_drained(sequences.size() * 60 + 400);
    bound = 0;
    for (int k = first; k < last; k++) bound += packet_bound(sequences[k]);
    ingress_span = ingress_starts[last] - ingress_starts[first];
    seal_span = seal_starts[last] - seal_starts[first];
    egress_span = egress_starts[last] - egress_starts[first];
    steps = (last - first) / packets_per_step;
    $display("FIGURE %s_ingress_cycles %0.2f", name, real'(ingress_span) / real'(steps));
    $display("FIGURE %s_seal_cycles %0.2f", name, real'(seal_span) / real'(steps));
    $display("FIGURE %s_egress_cycles %0.2f", name, real'(egress_span) / real'(steps));
    $display("FIGURE %s_bound_cycles %0.2f", name, real'(bound) / real'(steps));
    if (ingress_span > bound || seal_span > bound) fail($sformatf("%s: %0d ingress and %0d seal request cycles from packet %0d to %0d, bound %0d", name, ingress_span, seal_span, first, last, bound));
    if (check_egress && egress_span > bound) fail($sformatf("%s: %0d egress cycles from packet %0d to %0d, bound %0d", name, egress_span, first, last, bound));
  endtask

  // Pairs of a header that grows by 16 bytes or more and one that shrinks
  task automatic pair_run(input string name, input int grow_conn, input int grow_dcid_len, input int grow_pn_len, input int grow_payload,
                          input int shrink_conn, input int shrink_dcid_len, input int shrink_pn_len, input int shrink_payload);
    int pairs = 10;
    int sequences [$];
    packet_record record;
    ingress_starts = {};
    seal_starts = {};
    egress_starts = {};
    for (int i = 0; i < pairs; i++) begin
      record = send_packet(grow_conn, grow_dcid_len, grow_pn_len, grow_payload, 0, 1'b0);
      sequences.push_back(record.seq);
      record = send_packet(shrink_conn, shrink_dcid_len, shrink_pn_len, shrink_payload, 0, 1'b0);
      sequences.push_back(record.seq);
    end
    wait_drained(pairs * 120 + 400);
    $display("BENCH NOTE %s: %0d bytes in %0d beats to %0d in %0d, then %0d in %0d to %0d in %0d", name,
             records[sequences[0]].ingress.size(), (records[sequences[0]].ingress.size() + 15) / 16,
             records[sequences[0]].rebuilt.size(), (records[sequences[0]].rebuilt.size() + 15) / 16,
             records[sequences[1]].ingress.size(), (records[sequences[1]].ingress.size() + 15) / 16,
             records[sequences[1]].rebuilt.size(), (records[sequences[1]].rebuilt.size() + 15) / 16);
    if (header_growth(sequences[0]) < 16 || header_growth(sequences[1]) >= 0) fail($sformatf("%s: the pair does not grow by 16 bytes or more and then shrink", name));
    bounded_check(name, sequences, 4, 2 * pairs - 2, 2, 1'b1);

    // The same pairs as a burst into the empty lane, which shows the rewrite's own pace at either mask engine speed
    seal_starts = {};
    seal_idle_cycles = {};
    sequences = {};
    for (int i = 0; i < 4; i++) begin
      record = send_packet(grow_conn, grow_dcid_len, grow_pn_len, grow_payload, 0, 1'b0);
      sequences.push_back(record.seq);
      record = send_packet(shrink_conn, shrink_dcid_len, shrink_pn_len, shrink_payload, 0, 1'b0);
      sequences.push_back(record.seq);
    end
    burst_bound_check(name, sequences, 2, 6, 2);
  endtask

  // Seal request starts of a burst, held to the sum of the ingress or seal request beats of the packets in between
  task automatic burst_bound_check(input string name, input int sequences [$], input int first, input int last, input int packets_per_step);
    int bound;
    int span;
    wait_drained(sequences.size() * 60 + 400);
    bound = 0;
    for (int k = first; k < last; k++) begin
      int in_beats;
      int out_beats;
      in_beats = (records[sequences[k]].ingress.size() + 15) / 16;
      out_beats = (records[sequences[k]].rebuilt.size() + 15) / 16;
      bound += (in_beats > out_beats) ? in_beats : out_beats;
    end
    span = seal_starts[last] - seal_starts[first];
    $display("FIGURE %s_burst_cycles %0.2f", name, real'(span) * packets_per_step / real'(last - first));
    if (span > bound) fail($sformatf("%s burst: %0d cycles from request %0d to %0d, bound %0d", name, span, first, last, bound));
  endtask

  // Packets of 12 to 19 beats with captured header lengths drawn at random against each connection's new header,
  // two thirds of them at least 16 bytes shorter where the new header allows. Four equal-length packets at each end give
  // the window the same state at its first and last packet.
  task automatic growth_mix(input string name, input int steady_conn, input int connections [$], input int packets);
    int sequences [$];
    int growing;
    packet_record record;
    ingress_starts = {};
    seal_starts = {};
    egress_starts = {};
    for (int i = 0; i < packets; i++) begin
      int conn;
      int new_len;
      int old_dcid_len;
      int old_pn_len;
      int old_len;
      int shorter;
      bit grow;
      if (i < 4 || i >= packets - 4) begin
        record = send_packet(steady_conn, 8, 2, 161, 0, 1'b0);
      end else begin
        conn = connections[$urandom_range(connections.size() - 1, 0)];
        new_len = 1 + conn_dcid_len[conn] + pn_length(conn_next[conn], conn_acked[conn], conn_largest[conn]);
        grow = (new_len >= 18) && ($urandom_range(2, 0) != 0);
        do begin
          old_dcid_len = $urandom_range(20, 0);
          old_pn_len = $urandom_range(4, 1);
          old_len = 1 + old_dcid_len + old_pn_len;
        end while (grow && new_len - old_len < 16);
        shorter = (old_len < new_len) ? old_len : new_len;
        record = send_packet(conn, old_dcid_len, old_pn_len, $urandom_range(255, 161 - shorter), 0, 1'b0);
      end
      sequences.push_back(record.seq);
      while (ingress_queue.size() > 40) @(posedge clk);
    end
    wait_drained(packets * 60 + 400);
    growing = 0;
    for (int k = 3; k < packets - 1; k++) begin
      if (header_growth(sequences[k]) >= 16) growing++;
    end
    $display("BENCH NOTE %s: %0d of %0d packets grow by 16 bytes or more", name, growing, packets - 4);
    if (growing < packets / 6) fail($sformatf("%s: only %0d packets grow by 16 bytes or more", name, growing));
    bounded_check(name, sequences, 3, packets - 1, 1, 1'b0);
  endtask

  // Bursts into the empty lane of one equal-length packet, six drawn as above and another equal-length one
  task automatic growth_mix_bursts(input string name, input int steady_conn, input int connections [$], input int bursts);
    for (int burst = 0; burst < bursts; burst++) begin
      int sequences [$];
      packet_record record;
      seal_starts = {};
      seal_idle_cycles = {};
      for (int i = 0; i < 8; i++) begin
        int conn;
        int new_len;
        int old_dcid_len;
        int old_pn_len;
        int old_len;
        int shorter;
        bit grow;
        if (i == 0 || i == 7) begin
          record = send_packet(steady_conn, 8, 2, 161, 0, 1'b0);
        end else begin
          conn = connections[$urandom_range(connections.size() - 1, 0)];
          new_len = 1 + conn_dcid_len[conn] + pn_length(conn_next[conn], conn_acked[conn], conn_largest[conn]);
          grow = (new_len >= 18) && ($urandom_range(2, 0) != 0);
          do begin
            old_dcid_len = $urandom_range(20, 0);
            old_pn_len = $urandom_range(4, 1);
            old_len = 1 + old_dcid_len + old_pn_len;
          end while (grow && new_len - old_len < 16);
          shorter = (old_len < new_len) ? old_len : new_len;
          record = send_packet(conn, old_dcid_len, old_pn_len, $urandom_range(255, 161 - shorter), 0, 1'b0);
        end
        sequences.push_back(record.seq);
      end
      burst_bound_check($sformatf("%s_%0d", name, burst), sequences, 1, 7, 1);
    end
  endtask

  // Main sequence
  logic [127:0] result;
  int latency;
  int seed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    rst_n = 1'b0;
    cfg_enable = 1'b1;
    lane_rsp_drop = 1'b0;
    build_sbox_table();

    // S-box against the field definition and FIPS-197 values
    if (sbox_table[8'h00] != 8'h63 || sbox_table[8'h53] != 8'hed) fail("reference S-box");
    for (int value = 0; value < 256; value++) begin
      sbox_in = 8'(value);
      #0.1;
      if (sbox_out != sbox_table[value]) fail($sformatf("S-box of %h is %h, expected %h", value, sbox_out, sbox_table[value]));
    end

    // Known answers: FIPS-197 appendix C.1, RFC 9001 appendix A.2 and A.3
    if (aes_reference(wire_order(128'h000102030405060708090a0b0c0d0e0f), wire_order(128'h00112233445566778899aabbccddeeff))
        != wire_order(128'h69c4e0d86a7b0430d8cdb78070b4c55a)) fail("reference AES against FIPS-197 C.1");
    repeat (3) @(posedge clk);
    engine_rst <= 1'b0;
    @(posedge clk);
    engine_encrypt(wire_order(128'h000102030405060708090a0b0c0d0e0f), wire_order(128'h00112233445566778899aabbccddeeff), result, latency);
    if (result != wire_order(128'h69c4e0d86a7b0430d8cdb78070b4c55a)) fail("engine against FIPS-197 C.1");
    engine_encrypt(wire_order(128'h9f50449e04a0e810283a1e9933adedd2), wire_order(128'hd1b1c98dd7689fb8ec11d242b123dc9b), result, latency);
    if (result[39:0] != 40'h36ec9a7b43) fail("engine against RFC 9001 A.2 mask");
    engine_encrypt(wire_order(128'hc206b8d9b9f0f37644430b490eeaa314), wire_order(128'h2cd0991cd25b0aac406a5816b6394100), result, latency);
    if (result[39:0] != 40'h6a35d8c02e) fail("engine against RFC 9001 A.3 mask");
    for (int i = 0; i < 50; i++) begin
      logic [127:0] key;
      logic [127:0] block;
      key = {$urandom, $urandom, $urandom, $urandom};
      block = {$urandom, $urandom, $urandom, $urandom};
      engine_encrypt(key, block, result, latency);
      if (result != aes_reference(key, block)) fail("engine against the reference");
    end
    $display("BENCH NOTE known-answer and S-box checks done, %0d errors", errors);

    // Lane reset
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // Beats before the first start-of-packet flag are dropped
    send_garbage(3);

    // RFC 9001 A.2 sample through the lane: a DCID of 8 bytes and packet
    // number 0x1234 with nothing acknowledged give a 2-byte number at bytes 9
    // and 10, and the sample at bytes 13 to 28 comes back unchanged.
    begin
      packet_record record;
      logic [127:0] sample;
      setup_connection(1, 1'b1, 8, 64'h1234, 1'b0, 64'd0);
      conn_key[1] = wire_order(128'h9f50449e04a0e810283a1e9933adedd2);
      sample = wire_order(128'hd1b1c98dd7689fb8ec11d242b123dc9b);
      record = make_packet(1, 8, 2, 18, 1'b1);
      record.ingress[0] = 8'h40;
      for (int i = 0; i < 16; i++) record.ingress[13 + i] = sample[8 * i +: 8];
      rfc_seq = record.seq;
      queue_packet(record, 0);
      wait_drained(500);
      if (rfc_checked != 1) fail("RFC 9001 A.2 packet not checked at egress");
      $display("BENCH NOTE RFC 9001 A.2 sample through the lane done, %0d errors", errors);
    end

    // Random traffic with every partner stalling
    random_connections();
    spurious_percent = 10;
    ingress_gap_percent = 20;
    for (int i = 0; i < 300; i++) begin
      int conn;
      int payload;
      int broken;
      conn = $urandom_range(CONNS - 1, 0);
      case ($urandom_range(3, 0))
        0: payload = $urandom_range(3, 1);
        1: payload = $urandom_range(40, 4);
        default: payload = $urandom_range(240, 4);
      endcase
      broken = 0;
      if ($urandom_range(99, 0) < 4) broken = $urandom_range(2, 1);
      if (broken >= (1 + 24 + payload + 16 + 15) / 16) broken = 0;
      void'(send_packet(conn, $urandom_range(20, 0), $urandom_range(4, 1), payload, broken, 1'b0));
      // Garbage after a broken packet would complete it, so it follows whole ones only
      if (broken == 0 && $urandom_range(99, 0) < 3) send_garbage($urandom_range(2, 1));
      if ($urandom_range(99, 0) < 5) begin
        int target;
        target = $urandom_range(CONNS - 1, 0);
        if (conn_next[target] > 0) begin
          conn_acked[target] = 1'b1;
          conn_largest[target] = conn_next[target] - 64'd1 - 64'($urandom_range(3, 0)) % conn_next[target];
        end
      end
      while (ingress_queue.size() > 40) @(posedge clk);
    end
    void'(send_packet(0, 4, 2, 20, 0, 1'b0));
    wait_drained(40000);
    $display("BENCH NOTE random traffic done: %0d packets, %0d markers, %0d spurious responses, %0d tag drops, %0d errors",
             egress_packets, egress_markers, spurious_sent, tag_drops, errors);
    if (tag_drops != spurious_sent) fail($sformatf("%0d tag drops counted for %0d wrong-tag responses", tag_drops, spurious_sent));

    // A packet broken long after it began, whose response comes back late:
    // its drop marker waits for the response.
    begin
      int markers;
      spurious_percent = 0;
      ingress_gap_percent = 0;
      aead_delay_min = 60;
      aead_delay_max = 60;
      setup_connection(2, 1'b1, 5, 64'd50, 1'b0, 64'd0);
      markers = egress_markers;
      void'(send_packet(2, 5, 2, 40, 0, 1'b0));
      void'(send_packet(2, 5, 2, 40, 1, 1'b0));
      repeat (150) @(posedge clk);
      void'(send_packet(2, 5, 2, 40, 0, 1'b0));
      wait_drained(1000);
      if (egress_markers != markers + 1) fail("late broken packet did not leave as one drop marker");
      aead_delay_min = 2;
      aead_delay_max = 20;
    end

    // Throughput with prompt partners
    spurious_percent = 0;
    ingress_gap_percent = 0;
    aead_ready_percent = 100;
    aead_delay_min = 1;
    aead_delay_max = 1;
    aead_gap_percent = 0;
    egress_ready_percent = 100;
    table_ready_percent = 100;
    table_delay_min = 4;
    table_delay_max = 4;
    setup_connection(0, 1'b1, 8, 64'd1000, 1'b1, 64'd990);
    throughput_run("twelve_beat", 40, 8, 192 - 11 - 16, real'(2 + 10 * CYCLES));
    throughput_run("two_beat", 40, 8, 5, real'(2 + 10 * CYCLES));
    throughput_run("eighteen_beat", 30, 8, 288 - 11 - 16, (CYCLES == 1) ? 18.0 : 22.0);

    // Headers that shrink by 1 or 2 bytes against a 10-byte header at the same beat count, so that every packet
    // ends with a flush beat. The count stays under 128, which keeps the packet number at one byte.
    setup_connection(0, 1'b1, 8, 64'd2000, 1'b1, 64'd1990);
    throughput_run("twelve_beat_shrinking", 40, 9, 154, real'(2 + 10 * CYCLES));
    throughput_run("eighteen_beat_shrinking", 30, 9, 250, (CYCLES == 1) ? 18.0 : 22.0);
    burst_run("twelve_beat_shrinking", 6, 9, 9, 1, 154, 12);
    burst_run("thirteen_beat_shrinking", 6, 8, 8, 3, 168, 13);
    burst_run("eighteen_beat_shrinking", 5, 7, 7, 4, 250, 18);

    // Shrinking and same-length headers in turn: a same-length packet after a flush is taken whole, one beat
    // behind the input, so the lane keeps its rate across both changes
    burst_run("twelve_beat_mixed", 8, 9, 8, 1, 154, 12);
    burst_run("eighteen_beat_mixed", 6, 7, 5, 4, 250, 18);

    // Shrinking and growing headers at one beat count, in turn and at random
    setup_connection(0, 1'b1, 8, 64'd3000, 1'b1, 64'd2999);
    setup_connection(2, 1'b1, 0, 64'd3000, 1'b1, 64'd2999);
    setup_connection(3, 1'b1, 20, 64'd3000, 1'b1, 64'd2999);
    setup_connection(4, 1'b1, 14, 64'd3000, 1'b1, 64'd2999);
    burst_run("twelve_beat_shrink_grow", 8, 9, 6, 1, 154, 12);
    burst_run("twelve_beat_grow_shrink", 8, 6, 9, 1, 154, 12);
    burst_run("eighteen_beat_shrink_grow", 6, 7, 3, 4, 250, 18);
    burst_mix("twelve_beat_random", '{0, 2, 3, 4}, 6, 8, 12);

    // Headers that grow by 16 bytes or more, each in turn with one that shrinks, with the AEAD engine answering
    // 10 cycles after each request
    aead_delay_min = 10;
    aead_delay_max = 10;
    setup_connection(5, 1'b1, 20, 64'd1 << 23, 1'b0, 64'd0);
    setup_connection(6, 1'b1, 8, 64'd1000, 1'b0, 64'd0);
    pair_run("eleven_twelve_grow_shrink", 5, 4, 4, 151, 6, 7, 4, 164);
    pair_run("growth_16_shrink_1", 5, 4, 4, 162, 6, 7, 4, 170);
    pair_run("growth_17_shrink_3", 5, 4, 3, 179, 6, 9, 4, 190);
    pair_run("growth_18_shrink_1", 5, 4, 2, 197, 6, 7, 4, 205);
    pair_run("growth_19_shrink_3", 5, 4, 1, 222, 6, 9, 4, 235);
    pair_run("growth_20_shrink_3", 5, 3, 1, 212, 6, 9, 4, 220);
    pair_run("growth_20_shrink_1", 5, 3, 1, 183, 6, 7, 4, 190);
    pair_run("growth_20_shrink_14", 5, 3, 1, 212, 6, 20, 4, 210);
    pair_run("growth_21_shrink_1", 5, 2, 1, 241, 6, 7, 4, 230);
    pair_run("growth_22_shrink_3", 5, 1, 1, 253, 6, 9, 4, 250);
    pair_run("growth_23_shrink_1", 5, 0, 1, 164, 6, 7, 4, 170);
    pair_run("growth_23_shrink_1_long", 5, 0, 1, 255, 6, 7, 4, 255);
    pair_run("growth_16_shrink_3_long", 5, 4, 4, 255, 6, 9, 4, 250);

    // Random header lengths against new headers of 25, 23, 19, 11 and 3 bytes
    setup_connection(7, 1'b1, 20, 64'd1000, 1'b0, 64'd0);
    setup_connection(8, 1'b1, 0, 64'd1000, 1'b0, 64'd0);
    setup_connection(9, 1'b1, 14, 64'd1 << 23, 1'b0, 64'd0);
    growth_mix("growth_random", 6, '{5, 7, 9, 6, 8}, 60);
    growth_mix_bursts("growth_random", 6, '{5, 7, 9, 6, 8}, 6);
    aead_delay_min = 1;
    aead_delay_max = 1;

    // A disabled lane finishes the packet it has started and takes no other
    begin
      int starts;
      void'(send_packet(0, 8, 1, 100, 0, 1'b0));
      void'(send_packet(0, 8, 1, 100, 0, 1'b0));
      while (!(ingress_tvalid && ingress_tready && ingress_tuser[IU_SOP])) @(posedge clk);
      cfg_enable <= 1'b0;
      @(posedge clk);
      starts = accepted_starts;
      repeat (200) @(posedge clk);
      if (accepted_starts != starts) fail("disabled lane took a new packet");
      if (egress_order.size() != 1) fail("disabled lane did not finish its packet");
      cfg_enable <= 1'b1;
      wait_drained(2000);
      $display("BENCH NOTE enable check done, %0d errors", errors);
    end

    // Sleep: a two-beat packet fully taken as the request rises drains with
    // sleep_req held, then the acknowledge rises and the gate closes.
    begin
      int waited;
      aead_delay_min = 30;
      aead_delay_max = 30;
      repeat (20) @(posedge clk);
      sleep_at_start = 1'b1;
      egress_ready_percent = 10;
      void'(send_packet(0, 8, 1, 3, 0, 1'b0));
      while (!sleep_req) @(posedge clk);
      repeat (3) @(posedge clk);
      if (ingress_queue.size() != 0) fail("the whole two-beat packet should be inside");
      waited = 0;
      while (!sleep_ack && waited < 300) begin
        @(posedge clk);
        waited++;
        if (ingress_tready && waited > 1) fail("ingress ready while sleep is requested");
      end
      if (!sleep_ack) fail("no sleep acknowledge after the lane drained");
      if (egress_order.size() != 0) fail("sleep acknowledged before the packet left");
      egress_ready_percent = 100;
      gate_enable <= 1'b0;
      repeat (20) @(posedge clk);
      gate_enable <= 1'b1;
      @(posedge clk);
      @(posedge clk);
      sleep_req <= 1'b0;
      @(posedge clk);
      @(posedge clk);
      if (sleep_ack || !ingress_tready) fail("readies did not return a cycle after sleep_req fell");

      // Only the first beat of a two-beat packet gets in: no acknowledge
      // until the request is withdrawn and the second beat arrives.
      ingress_gap_percent = 0;
      sleep_with_start = 1'b1;
      void'(send_packet(0, 8, 1, 3, 0, 1'b0));
      while (!sleep_req) @(posedge clk);
      repeat (60) begin
        @(posedge clk);
        if (sleep_ack) fail("sleep acknowledged with half a packet inside");
      end
      if (ingress_queue.size() != 1) fail("the second beat should be held back");
      sleep_req <= 1'b0;
      wait_drained(500);

      // Random bursts with the sleep controller of the top
      aead_delay_min = 2;
      aead_delay_max = 10;
      aead_ready_percent = 80;
      egress_ready_percent = 80;
      table_delay_min = 1;
      table_delay_max = 6;
      sleep_controller = 1'b1;
      for (int burst = 0; burst < 30; burst++) begin
        repeat ($urandom_range(3, 1)) void'(send_packet($urandom_range(CONNS - 1, 0), $urandom_range(20, 0), $urandom_range(4, 1), $urandom_range(20, 1), 0, 1'b0));
        repeat ($urandom_range(160, 40)) @(posedge clk);
      end
      wait_drained(5000);
      repeat (40) @(posedge clk);
      sleep_controller = 1'b0;
      $display("BENCH NOTE sleep checks done: %0d sleeps, %0d requests withdrawn, %0d errors", sleeps, cancelled_sleeps, errors);
      if (sleeps < 5) fail("too few sleeps in the burst run");
    end

    $display("FIGURE aes_cycles_per_round %0d", CYCLES);
    $display("BENCH NOTE %0d packets and %0d drop markers checked at egress, %0d sealed", egress_packets, egress_markers, sealed_packets);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #2000000;
    $display("BENCH FAIL");
    $fatal(1, "watchdog");
  end

endmodule
