// Reference model and shared state of the qrr_tb testbench
package qrr_tb_model_pkg;
  import qrr_pkg::*;
  import qrr_tb_crypto_pkg::*;

  localparam int CONNECTIONS = 1024;
  localparam longint unsigned PN_LIMIT = 64'h0FFF_FFFF_FFFF_FFFF;
  localparam longint unsigned UNACKED_LIMIT = 64'h8000_0000;
  localparam int ACK_VISIBLE_CYCLES = 7;

  // First ingress beat to first seal_req beat of a packet that meets no other traffic. The lane's own pipeline
  // is not specified, but only the table request varies, by at most 8 - 1 cycles with any wake wait included.
  localparam int SEAL_LATENCY_SPREAD = 7;

  // Cycles without a delivery, while packets are owed, before the MAC gives up
  localparam int MAC_STALL_LIMIT = 4000;

  // Run settings that the partners read
  int cfg_ingress_gap_pct = 0;
  int cfg_aead_latency_min = 4;
  int cfg_aead_latency_max = 12;
  int cfg_aead_stall_pct = 0;
  int cfg_mac_stall_pct = 0;
  int cfg_ack_pct = 50;
  int cfg_ack_gap_pct = 0;
  int cfg_bad_tag_pct = 0;
  int cfg_mac_packets = 8;
  bit cfg_aead_cut_through = 0;
  int cfg_reg_release_max = 0;
  // Stream sources that offer beats while core_rst_out_n is low, as a partner on another reset would
  bit cfg_partners_ignore_reset = 0;
  // Seal responses that no request asked for, one beat each, per lane
  int stray_responses [LANES] = '{default: 0};
  bit flush = 1;
  bit checks_on = 0;
  bit table_command_active = 0;
  int garbage_beats [LANES];

  int error_count = 0;
  bit trace = 0;

  function automatic void fail(input string message);
    error_count++;
    $error("%s", message);
  endfunction

  // Random numbers
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(input int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int random_range(input int low, input int high);
    if (high <= low) return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] mix64(input logic [63:0] value);
    logic [63:0] x = value;
    x = x ^ (x >> 30);
    x = x * 64'hBF58_476D_1CE4_E5B9;
    x = x ^ (x >> 27);
    x = x * 64'h94D0_49BB_1331_11EB;
    x = x ^ (x >> 31);
    return x;
  endfunction

  function automatic logic [7:0] hash_byte(input logic [63:0] a, input logic [63:0] b, input int index);
    logic [63:0] h = mix64(a ^ mix64(b + 64'(index) * 64'h9E37_79B9));
    return h[7:0];
  endfunction

  // AEAD engine's own keyed function
  localparam logic [63:0] AEAD_KEY = 64'h5171_A3E5_0C1D_2B77;

  function automatic logic [7:0] aead_seal_byte(input int connection, input logic [59:0] pn,
                                                input int header_length, input int length, input int index,
                                                input logic [7:0] plain);
    if (index < header_length) return plain;
    if (index < length - 16) return plain ^ hash_byte(AEAD_KEY ^ 64'(connection), 64'(pn), index);
    return hash_byte(~AEAD_KEY ^ 64'(connection), 64'(pn) ^ 64'(length), index);
  endfunction

  // Connection table
  typedef struct packed {
    logic [159:0] dcid;
    logic [4:0] dcid_length;
    logic [127:0] key;
  } static_state_t;

  typedef struct {
    bit valid;
    bit error;
    bit acked;
    longint unsigned next_pn;
    longint unsigned largest;
    bit base_acked;
    longint unsigned base_largest;
    int broken;
  } connection_t;

  connection_t connections [CONNECTIONS];
  static_state_t versions [CONNECTIONS][$];
  real version_issued [CONNECTIONS][$];
  real version_done [CONNECTIONS][$];
  longint ack_cycles [CONNECTIONS][$];
  longint unsigned ack_values [CONNECTIONS][$];
  int version_ids [CONNECTIONS][$];
  int version_used [CONNECTIONS][$];
  int order_sequence [CONNECTIONS][$];
  longint unsigned order_pn [CONNECTIONS][$];

  // Packets of the session since the last core reset, indexed by port sequence
  typedef struct {
    int lane;
    int connection;
    logic [7:0] first_byte;
    int old_dcid_length;
    int old_pn_length;
    int payload_length;
    logic [63:0] salt;
    longint not_before;
    int cut_beats;
    int gap_pct;
    bit entered;
    longint in_cycle;
    real in_time;
    bit uncontended;
    bit resolved;
    bit drop;
    longint unsigned pn;
    bit sealed;
    longint seal_cycle;
    real seal_time;
    int version;
    int pn_length;
    logic [3:0] tag;
    logic [39:0] mask;
    bit egressed;
    bit delivered;
  } packet_t;

  packet_t packets [$];
  int lane_send [LANES][$];
  int lane_seal [LANES][$];
  int lane_egress [LANES][$];
  int next_resolve = 0;
  int entered_count = 0;
  int delivered_count = 0;
  int in_flight = 0;
  longint last_ack_cycle = -100;
  longint last_delivery_cycle = 0;
  int cut_through_beats = 0;
  int seal_latency_checks = 0;
  longint seal_latency_longest = 0;
  longint seal_latency_shortest = 1000000;
  int ack_bound_checks = 0;

  // Expected counters since the last core reset
  int expected_packets [LANES];
  int expected_drops [LANES];
  int expected_tag_drops = 0;
  int expected_acks_ignored = 0;
  int expected_acks_applied = 0;

  // ACK frames waiting at the ACK source
  typedef struct {
    int connection;
    logic [7:0] frame_type;
    longint unsigned value;
    int varint_length;
    int length;
    logic [63:0] salt;
    longint not_before;
  } ack_frame_t;

  ack_frame_t ack_queue [$];
  longint last_ack_accept_cycle = -1;

  // Core reset: every connection invalid, the partners restart at sequence 0
  function automatic void reset_session();
    for (int c = 0; c < CONNECTIONS; c++) begin
      connections[c] = '{default: 0};
      versions[c].delete();
      version_issued[c].delete();
      version_done[c].delete();
      ack_cycles[c].delete();
      ack_values[c].delete();
      version_ids[c].delete();
      version_used[c].delete();
      order_sequence[c].delete();
      order_pn[c].delete();
    end
    packets.delete();
    for (int l = 0; l < LANES; l++) begin
      lane_send[l].delete();
      lane_seal[l].delete();
      lane_egress[l].delete();
      expected_packets[l] = 0;
      expected_drops[l] = 0;
    end
    ack_queue.delete();
    next_resolve = 0;
    entered_count = 0;
    delivered_count = 0;
    in_flight = 0;
    expected_tag_drops = 0;
    expected_acks_ignored = 0;
    expected_acks_applied = 0;
  endfunction

  // Register side of the table
  function automatic void table_initialized(input int c, input static_state_t state, input longint unsigned pn,
                                            input longint unsigned largest, input bit acked, input real issued,
                                            input real done);
    connections[c].valid = 1;
    connections[c].error = 0;
    connections[c].acked = acked;
    connections[c].next_pn = pn;
    connections[c].largest = largest;
    connections[c].base_acked = acked;
    connections[c].base_largest = largest;
    ack_cycles[c].delete();
    ack_values[c].delete();
    versions[c].delete();
    version_issued[c].delete();
    version_done[c].delete();
    version_ids[c].delete();
    version_used[c].delete();
    order_sequence[c].delete();
    order_pn[c].delete();
    versions[c].push_back(state);
    version_issued[c].push_back(issued);
    version_done[c].push_back(done);
  endfunction

  function automatic void table_written(input int c, input static_state_t state, input bit valid,
                                        input real issued, input real done);
    versions[c].push_back(state);
    version_issued[c].push_back(issued);
    version_done[c].push_back(done);
    connections[c].valid = valid;
  endfunction

  function automatic static_state_t current_state(input int c);
    if (versions[c].size() == 0) return '0;
    return versions[c][versions[c].size() - 1];
  endfunction

  // Packet number encoding: the smallest n whose range is more than twice the unacknowledged count (RFC 9000
  // section 17.1). Appendix A.2 takes n = 1 at exactly 128, which the section's rule and the 2^31 limit exclude.
  function automatic int pn_length(input longint unsigned pn, input bit acked, input longint unsigned largest);
    longint unsigned unacked = acked ? pn - largest : pn + 1;
    for (int n = 1; n <= 4; n++)
      if (unacked < (64'd1 << (8 * n - 1))) return n;
    return 5;
  endfunction

  // Packet contents
  function automatic int ingress_header_length(input int id);
    return 1 + packets[id].old_dcid_length + packets[id].old_pn_length;
  endfunction

  function automatic int ingress_length(input int id);
    return ingress_header_length(id) + packets[id].payload_length + 16;
  endfunction

  function automatic logic [7:0] ingress_byte(input int id, input int i);
    int header = ingress_header_length(id);
    if (i == 0) return packets[id].first_byte;
    if (i < header) return hash_byte(packets[id].salt, 64'd1, i);
    if (i < header + packets[id].payload_length) return hash_byte(packets[id].salt, 64'd2, i - header);
    return hash_byte(packets[id].salt, 64'd3, i - header - packets[id].payload_length);
  endfunction

  function automatic int padding_length(input int pn_bytes, input int payload);
    return (pn_bytes + payload < 4) ? 4 - pn_bytes - payload : 0;
  endfunction

  function automatic int rebuilt_length(input int id, input int dcid_length, input int pn_bytes);
    return 1 + dcid_length + pn_bytes + padding_length(pn_bytes, packets[id].payload_length)
           + packets[id].payload_length + 16;
  endfunction

  function automatic logic [7:0] rebuilt_byte(input int id, input static_state_t state, input int pn_bytes,
                                              input int i);
    int dcid_length = state.dcid_length;
    int header = 1 + dcid_length + pn_bytes;
    int padding = padding_length(pn_bytes, packets[id].payload_length);
    int payload_start = header + padding;
    logic [63:0] pn = packets[id].pn;
    if (i == 0) return 8'h40 | (packets[id].first_byte & 8'h24) | 8'(pn_bytes - 1);
    if (i <= dcid_length) return state.dcid[8 * (i - 1) +: 8];
    if (i < header) return pn[8 * (header - 1 - i) +: 8];
    if (i < payload_start) return 8'h00;
    if (i < payload_start + packets[id].payload_length) return hash_byte(packets[id].salt, 64'd2, i - payload_start);
    return hash_byte(packets[id].salt, 64'd3, i - payload_start - packets[id].payload_length);
  endfunction

  function automatic logic [7:0] sealed_byte(input int id, input static_state_t state, input int pn_bytes,
                                             input int i);
    int length = rebuilt_length(id, state.dcid_length, pn_bytes);
    return aead_seal_byte(packets[id].connection, packets[id].pn, 1 + state.dcid_length + pn_bytes, length, i,
                          rebuilt_byte(id, state, pn_bytes, i));
  endfunction

  // Header protection, RFC 9001 section 5.4
  function automatic logic [39:0] protection_mask(input logic [127:0] key, input logic [7:0] sample [16]);
    block_t key_bytes;
    block_t sample_bytes;
    block_t cipher;
    for (int i = 0; i < 16; i++) begin
      key_bytes[i] = key[8 * i +: 8];
      sample_bytes[i] = sample[i];
    end
    cipher = aes128_encrypt(key_bytes, sample_bytes);
    return {cipher[4], cipher[3], cipher[2], cipher[1], cipher[0]};
  endfunction

  function automatic logic [7:0] protect_byte(input logic [7:0] value, input int i, input int pn_offset,
                                              input int pn_bytes, input logic [39:0] mask);
    if (i == 0) return value ^ (mask[7:0] & 8'h1f);
    if (i >= pn_offset && i < pn_offset + pn_bytes) return value ^ mask[8 * (i - pn_offset + 1) +: 8];
    return value;
  endfunction

  // Table grant, in sequence order over the port
  function automatic void resolve(input int id);
    int c = packets[id].connection;
    longint unsigned pn = connections[c].next_pn;
    longint unsigned unacked = connections[c].acked ? pn - connections[c].largest : pn + 1;
    packets[id].resolved = 1;
    if (!connections[c].valid || connections[c].error) begin
      packets[id].drop = 1;
    end else if (pn > PN_LIMIT || unacked >= UNACKED_LIMIT) begin
      connections[c].error = 1;
      packets[id].drop = 1;
    end else if (packets[id].cut_beats > 0) begin
      // A packet cut short by a start flag leaves as a drop marker. The lane may already have sent part of it
      // for sealing, and its request may or may not have taken a packet number, so the connection's next
      // number is only known within the count of such packets.
      packets[id].drop = 1;
      packets[id].pn = pn;
      connections[c].broken++;
      connections[c].next_pn = pn + 1;
    end else if (pn == PN_LIMIT) begin
      // The last number is sent, and the error flag takes the place of the increment
      packets[id].drop = 0;
      packets[id].pn = pn;
      connections[c].error = 1;
    end else begin
      packets[id].drop = 0;
      packets[id].pn = pn;
      connections[c].next_pn = pn + 1;
    end
    if (!packets[id].drop || packets[id].cut_beats > 0) lane_seal[packets[id].lane].push_back(id);
    lane_egress[packets[id].lane].push_back(id);
  endfunction

  function automatic void ingress_first_beat(input int id, input longint cycle, input real now);
    if (id >= packets.size() || packets[id].entered) begin
      fail($sformatf("replay engine: packet %0d entered twice", id));
      return;
    end
    if (entered_count == delivered_count) last_delivery_cycle = cycle;
    packets[id].entered = 1;
    packets[id].in_cycle = cycle;
    packets[id].in_time = now;
    packets[id].uncontended = (in_flight == 0) && (cycle - last_ack_cycle > 8) && !table_command_active
                              && packets[id].gap_pct == 0;
    // Packets that enter within 8 cycles of each other meet at the table, in whichever order the lanes call here
    for (int other = (id > 16 ? id - 16 : 0); other < packets.size() && other <= id + 16; other++)
      if (other != id && packets[other].entered && !packets[other].sealed && cycle - packets[other].in_cycle <= 8) begin
        packets[other].uncontended = 0;
        packets[id].uncontended = 0;
      end
    entered_count++;
    in_flight++;
    while (next_resolve < packets.size() && packets[next_resolve].entered) begin
      resolve(next_resolve);
      next_resolve++;
    end
  endfunction

  // ACK frames
  function automatic int varint_length(input longint unsigned value);
    if (value < 64) return 1;
    if (value < 16384) return 2;
    if (value < 64'd1 << 30) return 4;
    return 8;
  endfunction

  function automatic ack_frame_t make_ack(input int c, input logic [7:0] frame_type, input longint unsigned value);
    ack_frame_t frame;
    int smallest = varint_length(value);
    frame.connection = c;
    frame.frame_type = frame_type;
    frame.value = value;
    // Any length that holds the value, the longest putting the varint across the beat boundary
    do frame.varint_length = 1 << random_range(0, 3);
    while (frame.varint_length < smallest);
    // Type, Largest Acknowledged, ACK Delay, ACK Range Count, First ACK Range, and ECN counts for 0x03
    frame.length = 1 + frame.varint_length + 3 + ((frame_type == 8'h03) ? 3 : 0);
    if (frame.length > 16) frame.length = 16;
    frame.salt = {random32(), random32()};
    frame.not_before = 0;
    return frame;
  endfunction

  function automatic logic [7:0] ack_byte(input ack_frame_t frame, input int i);
    logic [63:0] encoded = frame.value;
    int n = frame.varint_length;
    logic [1:0] prefix = (n == 1) ? 2'd0 : (n == 2) ? 2'd1 : (n == 4) ? 2'd2 : 2'd3;
    if (i == 0) return frame.frame_type;
    if (i <= n) begin
      logic [7:0] b = encoded[8 * (n - i) +: 8];
      if (i == 1) b[7:6] = prefix;
      return b;
    end
    return hash_byte(frame.salt, 64'd7, i) & 8'h3f;
  endfunction

  function automatic void ack_accepted(input ack_frame_t frame, input longint cycle);
    int c = frame.connection;
    last_ack_cycle = cycle;
    last_ack_accept_cycle = cycle;
    for (int id = packets.size() - 1; id >= 0 && id >= packets.size() - 16; id--)
      if (packets[id].entered && !packets[id].sealed && cycle - packets[id].in_cycle <= 8) packets[id].uncontended = 0;
    if ((frame.frame_type != 8'h02 && frame.frame_type != 8'h03) || frame.length < 1 + frame.varint_length
        || !connections[c].valid || frame.value >= connections[c].next_pn) begin
      expected_acks_ignored++;
      return;
    end
    expected_acks_applied++;
    if (frame.value > connections[c].largest) connections[c].largest = frame.value;
    connections[c].acked = 1;
    ack_cycles[c].push_back(cycle);
    ack_values[c].push_back(frame.value);
  endfunction

  // Largest acknowledged that a grant must see (acks up to cycle limit) or may see
  function automatic void largest_seen(input int c, input longint limit, output bit acked,
                                       output longint unsigned largest);
    acked = connections[c].base_acked;
    largest = connections[c].base_largest;
    foreach (ack_cycles[c][k]) begin
      if (ack_cycles[c][k] <= limit) begin
        acked = 1;
        if (ack_values[c][k] > largest) largest = ack_values[c][k];
      end
    end
  endfunction

  // MAC delivery, in sequence order
  function automatic void delivered(input int sequence_number, input int lane, input longint cycle);
    int id = sequence_number;
    last_delivery_cycle = cycle;
    if (id >= packets.size() || !packets[id].egressed || packets[id].delivered) begin
      fail($sformatf("MAC: delivery of sequence %0d on lane %0d that the bench did not see leave", sequence_number, lane));
      return;
    end
    packets[id].delivered = 1;
    delivered_count++;
    if (!packets[id].drop && chance(cfg_ack_pct)) begin
      ack_queue.push_back(make_ack(packets[id].connection, chance(70) ? 8'h02 : 8'h03, packets[id].pn));
    end
  endfunction

  // Version of the static state that a grant between two times may have used
  function automatic void version_window(input int c, input real entered, input real sealed, output int low,
                                         output int high);
    low = 0;
    high = 0;
    for (int v = 1; v < versions[c].size(); v++) begin
      if (version_done[c][v] <= entered) low = v;
      if (version_issued[c][v] <= sealed) high = v;
    end
    if (high < low) high = low;
  endfunction

  // A broken packet's request: the new header and PADDING, then a prefix of the bytes that entered after the
  // captured header before the break. These can run into the tag placeholder, which the lane cannot tell from
  // payload without tlast. The PADDING count follows the payload that the lane saw, so every count that the
  // padding rule allows for the encoded length is accepted. The last beat may be empty.
  int broken_checks = 0;

  function automatic void check_broken_seal(input int lane, input int id, input logic [127:0] data [$],
                                            input logic [15:0] keep [$], input logic [SEAL_REQ_USER_BITS-1:0] user [$]);
    int c = packets[id].connection;
    int beats = data.size();
    int header = user[0][SU_HLEN_LSB +: HLEN_BITS];
    int entered = 16 * packets[id].cut_beats - ingress_header_length(id);
    int length = 16 * (beats - 1);
    bit matched = 0;
    string bytes = "";

    broken_checks++;
    for (int b = 1; b < beats; b++)
      if (user[b] !== user[0]) fail($sformatf("seal_req%0d seq %0d (broken): tuser changes in beat %0d", lane, id, b));
    for (int b = 0; b < beats - 1; b++)
      if (keep[b] !== 16'hffff)
        fail($sformatf("seal_req%0d seq %0d (broken): tkeep %h in beat %0d before the last", lane, id, keep[b], b));
    for (int k = 0; k < 16; k++) begin
      if (keep[beats - 1][k]) length++;
      if (k > 0 && keep[beats - 1][k] && !keep[beats - 1][k - 1])
        fail($sformatf("seal_req%0d seq %0d (broken): last tkeep %h not contiguous", lane, id, keep[beats - 1]));
    end
    if (length == 0) fail($sformatf("seal_req%0d seq %0d (broken): request without a byte", lane, id));
    if (entered < 0) entered = 0;

    foreach (versions[c][v]) begin
      static_state_t state = versions[c][v];
      int n = header - 1 - state.dcid_length;
      if (n < 1 || n > 4) continue;
      for (int padding = 0; padding <= ((n < 4) ? 4 - n : 0) && !matched; padding++) begin
        bit match = (length >= header + padding) && (length <= header + padding + entered);
        for (int i = 0; i < length && match; i++) begin
          logic [7:0] expected;
          if (i < header) expected = rebuilt_byte(id, state, n, i);
          else if (i < header + padding) expected = 8'h00;
          else expected = ingress_byte(id, ingress_header_length(id) + i - header - padding);
          if (data[i / 16][8 * (i % 16) +: 8] !== expected) match = 0;
        end
        matched = match;
      end
    end
    if (!matched) begin
      for (int i = 0; i < length; i++) bytes = {bytes, $sformatf(" %h", data[i / 16][8 * (i % 16) +: 8])};
      fail($sformatf("seal_req%0d seq %0d conn %0d (broken after %0d beats, %0d bytes in after the header): %0d bytes%s are not the new header, PADDING and a prefix of what entered",
                     lane, id, c, packets[id].cut_beats, entered, length, bytes));
    end
  endfunction

  // Seal request: compare with every state the grant may have seen
  function automatic void check_seal(input int lane, input logic [127:0] data [$], input logic [15:0] keep [$],
                                     input logic [SEAL_REQ_USER_BITS-1:0] user [$], input longint first_valid,
                                     input longint first_cycle, input real first_time);
    int id;
    int c;
    int low_version;
    int high_version;
    int low_length;
    int high_length;
    int chosen_version = -1;
    int chosen_length = 0;
    int beats = data.size();
    int actual_length;
    bit must_acked;
    bit may_acked;
    longint unsigned must_largest;
    longint unsigned may_largest;
    string detail = "";
    static_state_t state;
    logic [7:0] sample [16];
    int pn_offset;

    if (lane_seal[lane].size() == 0) begin
      fail($sformatf("seal_req%0d: packet (conn %0d, pn %0d) with none expected: granted out of sequence order or from a dropped packet",
                     lane, user[0][SU_CONN_LSB +: CONN_BITS], user[0][SU_PN_LSB +: PN_BITS]));
      return;
    end
    id = lane_seal[lane].pop_front();

    // A broken packet's seal request is optional and its contents are the lane's own
    while (packets[id].cut_beats > 0) begin
      if (user[beats - 1][SU_CONN_LSB +: CONN_BITS] == 10'(packets[id].connection)
          && user[beats - 1][SU_PN_LSB +: PN_BITS] == 60'(packets[id].pn)) begin
        packets[id].sealed = 1;
        check_broken_seal(lane, id, data, keep, user);
        return;
      end
      if (lane_seal[lane].size() == 0) begin
        fail($sformatf("seal_req%0d: packet (conn %0d, pn %0d) with none expected after broken seq %0d", lane,
                       user[0][SU_CONN_LSB +: CONN_BITS], user[0][SU_PN_LSB +: PN_BITS], id));
        return;
      end
      id = lane_seal[lane].pop_front();
    end
    c = packets[id].connection;
    in_flight--;

    for (int b = 1; b < beats; b++)
      if (user[b] !== user[0]) fail($sformatf("seal_req%0d seq %0d: tuser changes in beat %0d", lane, id, b));
    for (int b = 0; b < beats - 1; b++)
      if (keep[b] !== 16'hffff) fail($sformatf("seal_req%0d seq %0d: tkeep %h in beat %0d before the last", lane, id, keep[b], b));
    actual_length = 16 * (beats - 1);
    for (int k = 0; k < 16; k++) begin
      if (keep[beats - 1][k]) actual_length++;
      if (k > 0 && keep[beats - 1][k] && !keep[beats - 1][k - 1])
        fail($sformatf("seal_req%0d seq %0d: last tkeep %h not contiguous", lane, id, keep[beats - 1]));
    end
    if (keep[beats - 1] == 0) fail($sformatf("seal_req%0d seq %0d: last beat has tkeep 0", lane, id));

    if (user[0][SU_CONN_LSB +: CONN_BITS] !== 10'(c))
      fail($sformatf("seal_req%0d seq %0d: connection %0d, expected %0d", lane, id, user[0][SU_CONN_LSB +: CONN_BITS], c));
    if (user[0][SU_PN_LSB +: PN_BITS] !== 60'(packets[id].pn))
      fail($sformatf("seal_req%0d seq %0d conn %0d: packet number %0d, expected %0d", lane, id, c,
                     user[0][SU_PN_LSB +: PN_BITS], packets[id].pn));

    // Packet numbers against sequence order, from the port alone
    begin
      longint unsigned pn = user[0][SU_PN_LSB +: PN_BITS];
      foreach (order_sequence[c][k]) begin
        if (order_pn[c][k] == pn)
          fail($sformatf("conn %0d: packet number %0d sent twice (seq %0d and %0d)", c, pn, order_sequence[c][k], id));
        else if ((order_sequence[c][k] < id) != (order_pn[c][k] < pn))
          fail($sformatf("conn %0d: seq %0d has packet number %0d, seq %0d has %0d", c, order_sequence[c][k],
                         order_pn[c][k], id, pn));
      end
      order_sequence[c].push_back(id);
      order_pn[c].push_back(pn);
      if (order_sequence[c].size() > 64) begin
        void'(order_sequence[c].pop_front());
        void'(order_pn[c].pop_front());
      end
    end

    // Encoding length window from the ACKs that the grant must and may have seen
    largest_seen(c, packets[id].in_cycle - ACK_VISIBLE_CYCLES, must_acked, must_largest);
    largest_seen(c, first_valid - 1, may_acked, may_largest);
    high_length = pn_length(packets[id].pn, must_acked, must_largest);
    low_length = pn_length(packets[id].pn, may_acked, may_largest);
    if (high_length > 4) high_length = 4;
    if (low_length > high_length) low_length = high_length;
    version_window(c, packets[id].in_time, first_time, low_version, high_version);

    for (int v = low_version; v <= high_version && chosen_version < 0; v++) begin
      state = versions[c][v];
      for (int n = low_length; n <= high_length && chosen_version < 0; n++) begin
        int length = rebuilt_length(id, state.dcid_length, n);
        bit match = (length == actual_length) && (user[0][SU_HLEN_LSB +: HLEN_BITS] == 5'(1 + state.dcid_length + n));
        for (int i = 0; i < length && match; i++)
          if (data[i / 16][8 * (i % 16) +: 8] !== rebuilt_byte(id, state, n, i)) begin
            match = 0;
            if (detail == "")
              detail = $sformatf(" (first difference against dcid version %0d, pn length %0d: beat %0d byte %0d is %h, expected %h)",
                                 v, n, i / 16, i % 16, data[i / 16][8 * (i % 16) +: 8], rebuilt_byte(id, state, n, i));
          end
        if (match) begin
          chosen_version = v;
          chosen_length = n;
        end else if (detail == "") begin
          detail = $sformatf(" (against dcid version %0d, pn length %0d: length %0d header %0d, expected %0d and %0d)", v, n,
                             actual_length, user[0][SU_HLEN_LSB +: HLEN_BITS], length, 1 + state.dcid_length + n);
        end
      end
    end

    if (chosen_version < 0) begin
      fail($sformatf("seal_req%0d seq %0d conn %0d pn %0d: packet matches no allowed rebuild (pn length %0d to %0d, dcid version %0d to %0d)%s",
                     lane, id, c, packets[id].pn, low_length, high_length, low_version, high_version, detail));
      chosen_version = high_version;
      chosen_length = high_length;
    end

    if (high_length != low_length) ack_bound_checks++;

    packets[id].sealed = 1;
    packets[id].seal_cycle = first_cycle;
    packets[id].seal_time = first_time;
    packets[id].version = chosen_version;
    packets[id].pn_length = chosen_length;
    packets[id].tag = user[0][SU_TAG_LSB +: TAG_BITS];

    // Header-protection mask from the sealed sample
    state = versions[c][chosen_version];
    pn_offset = 1 + state.dcid_length;
    for (int k = 0; k < 16; k++) sample[k] = sealed_byte(id, state, chosen_length, pn_offset + 4 + k);
    packets[id].mask = protection_mask(state.key, sample);

    // Static state changes at one point of the sequence order
    if (versions[c].size() > 1) begin
      foreach (version_ids[c][k]) begin
        if ((version_ids[c][k] < id && version_used[c][k] > chosen_version)
            || (version_ids[c][k] > id && version_used[c][k] < chosen_version))
          fail($sformatf("conn %0d: seq %0d used dcid version %0d, seq %0d used version %0d", c, id, chosen_version,
                         version_ids[c][k], version_used[c][k]));
      end
      version_ids[c].push_back(id);
      version_used[c].push_back(chosen_version);
    end

    if (packets[id].uncontended) begin
      seal_latency_checks++;
      if (first_valid - packets[id].in_cycle > seal_latency_longest) seal_latency_longest = first_valid - packets[id].in_cycle;
      if (first_valid - packets[id].in_cycle < seal_latency_shortest) seal_latency_shortest = first_valid - packets[id].in_cycle;
    end
  endfunction

  function automatic void check_seal_latency_spread();
    if (seal_latency_checks >= 2 && seal_latency_longest - seal_latency_shortest > SEAL_LATENCY_SPREAD)
      fail($sformatf("uncontended packets took %0d to %0d cycles from ingress to seal_req: more than the %0d that the table request may vary",
                     seal_latency_shortest, seal_latency_longest, SEAL_LATENCY_SPREAD));
  endfunction

  // Egress: the sealed packet with header protection, or a drop marker, in ingress order per lane
  function automatic void check_egress(input int lane, input logic [127:0] data [$], input logic [15:0] keep [$],
                                       input logic [EGRESS_USER_BITS-1:0] user [$]);
    int id;
    int beats = data.size();
    static_state_t state;
    int length;
    int pn_offset;
    int n;
    logic [7:0] expected;
    logic [15:0] expected_keep;
    bit reported = 0;

    if (lane_egress[lane].size() == 0) begin
      fail($sformatf("egress%0d: packet seq %0d drop %0d with none expected", lane, user[0][EU_SEQ_LSB +: SEQ_BITS],
                     user[0][EU_DROP]));
      return;
    end
    id = lane_egress[lane].pop_front();
    for (int b = 1; b < beats; b++)
      if (user[b] !== user[0]) fail($sformatf("egress%0d seq %0d: tuser changes in beat %0d", lane, id, b));
    if (user[0][EU_SEQ_LSB +: SEQ_BITS] !== 16'(id)) begin
      fail($sformatf("egress%0d: sequence %0d (drop %0d), expected %0d (drop %0d): lane order broken", lane,
                     user[0][EU_SEQ_LSB +: SEQ_BITS], user[0][EU_DROP], id, packets[id].drop));
      return;
    end
    packets[id].egressed = 1;

    if (packets[id].drop) begin
      in_flight--;
      expected_drops[lane]++;
      if (user[0][EU_DROP] !== 1'b1 || beats != 1 || keep[0] !== 16'h0 || data[0] !== '0)
        fail($sformatf("egress%0d seq %0d: expected a drop marker, got drop %0d, %0d beats, tkeep %h", lane, id,
                       user[0][EU_DROP], beats, keep[0]));
      return;
    end

    expected_packets[lane]++;
    if (user[0][EU_DROP] !== 1'b0)
      fail($sformatf("egress%0d seq %0d conn %0d pn %0d: drop marker where the table should have granted the packet", lane,
                     id, packets[id].connection, packets[id].pn));
    if (!packets[id].sealed) begin
      fail($sformatf("egress%0d seq %0d: left before its seal request", lane, id));
      return;
    end
    state = versions[packets[id].connection][packets[id].version];
    n = packets[id].pn_length;
    length = rebuilt_length(id, state.dcid_length, n);
    pn_offset = 1 + state.dcid_length;
    if (beats != (length + 15) / 16) begin
      fail($sformatf("egress%0d seq %0d: %0d beats, expected %0d", lane, id, beats, (length + 15) / 16));
      return;
    end
    for (int b = 0; b < beats; b++) begin
      expected_keep = (b < beats - 1 || length % 16 == 0) ? 16'hffff : 16'((32'd1 << (length % 16)) - 1);
      if (keep[b] !== expected_keep)
        fail($sformatf("egress%0d seq %0d beat %0d: tkeep %h, expected %h", lane, id, b, keep[b], expected_keep));
      for (int k = 0; k < 16 && 16 * b + k < length; k++) begin
        expected = protect_byte(sealed_byte(id, state, n, 16 * b + k), 16 * b + k, pn_offset, n, packets[id].mask);
        if (data[b][8 * k +: 8] !== expected && !reported) begin
          fail($sformatf("egress%0d seq %0d conn %0d pn %0d beat %0d byte %0d: %h, expected %h", lane, id,
                         packets[id].connection, packets[id].pn, b, k, data[b][8 * k +: 8], expected));
          reported = 1;
        end
      end
    end
  endfunction

  // Start-up checks of the model against published vectors
  function automatic void self_test();
    block_t key;
    block_t plain;
    block_t cipher;
    logic [127:0] fips_key = 128'h0f0e0d0c0b0a09080706050403020100;
    logic [7:0] sample [16];
    logic [7:0] chacha_key [32];
    logic [7:0] nonce [12];
    logic [7:0] stream [64];
    logic [39:0] mask;
    logic [127:0] hp_key;
    logic [255:0] chacha_hp;
    logic [127:0] sample_word;
    logic [31:0] header;
    logic [31:0] protected_header;
    logic [127:0] expected_cipher = 128'h69c4e0d86a7b0430d8cdb78070b4c55a;

    // FIPS-197 Appendix C.1
    for (int i = 0; i < 16; i++) begin
      key[i] = fips_key[8 * i +: 8];
      plain[i] = 8'(8'h11 * i);
    end
    cipher = aes128_encrypt(key, plain);
    for (int i = 0; i < 16; i++)
      if (cipher[i] !== expected_cipher[8 * (15 - i) +: 8])
        fail($sformatf("model AES-128: FIPS-197 C.1 byte %0d is %h, expected %h", i, cipher[i],
                       expected_cipher[8 * (15 - i) +: 8]));

    // RFC 9001 Appendix A.2, client Initial header-protection mask
    hp_key = 128'h9f50449e04a0e810283a1e9933adedd2;
    sample_word = 128'hd1b1c98dd7689fb8ec11d242b123dc9b;
    for (int i = 0; i < 16; i++) sample[i] = sample_word[8 * (15 - i) +: 8];
    mask = protection_mask({<<8{hp_key}}, sample);
    if (mask !== 40'h36ec9a7b43)
      fail($sformatf("model AES-128: RFC 9001 A.2 mask %h, expected 437b9aec36 (byte 0 first)", mask));

    // RFC 9001 Appendix A.5, short header with the ChaCha20 mask
    chacha_hp = 256'h25a282b9e82f06f21f488917a4fc8f1b73573685608597d0efcb076b0ab7a7a4;
    sample_word = 128'h5e5cd55c41f69080575d7999c25a5bfb;
    for (int i = 0; i < 32; i++) chacha_key[i] = chacha_hp[8 * (31 - i) +: 8];
    for (int i = 0; i < 12; i++) nonce[i] = sample_word[8 * (11 - i) +: 8];
    chacha20_block(chacha_key, {sample_word[103:96], sample_word[111:104], sample_word[119:112], sample_word[127:120]},
                   nonce, stream);
    mask = {stream[4], stream[3], stream[2], stream[1], stream[0]};
    if (mask !== 40'h037dfefeae)
      fail($sformatf("model ChaCha20: RFC 9001 A.5 mask %h, expected aefefe7d03 (byte 0 first)", mask));
    header = 32'h4200bff4;
    for (int i = 0; i < 4; i++)
      protected_header[8 * (3 - i) +: 8] = protect_byte(header[8 * (3 - i) +: 8], i, 1, 3, 40'h037dfefeae);
    if (protected_header !== 32'h4cfe4189)
      fail($sformatf("model header protection: RFC 9001 A.5 header %h, expected 4cfe4189", protected_header));

    // RFC 9000 Appendix A.2 examples and the length boundaries
    if (pn_length(64'hac5c02, 1, 64'habe8b3) != 2) fail("model encoding: RFC 9000 A.2 first example is not 2 bytes");
    if (pn_length(64'hace8fe, 1, 64'habe8b3) != 3) fail("model encoding: RFC 9000 A.2 second example is not 3 bytes");
    if (pn_length(126, 0, 0) != 1 || pn_length(127, 0, 0) != 2 || pn_length(1127, 1, 1000) != 1
        || pn_length(1128, 1, 1000) != 2 || pn_length(32767, 1, 0) != 2 || pn_length(32768, 1, 0) != 3
        || pn_length(64'h7fffff, 1, 0) != 3 || pn_length(64'h800000, 1, 0) != 4 || pn_length(64'h7fffffff, 1, 0) != 4
        || pn_length(64'h80000000, 1, 0) != 5)
      fail("model encoding: boundary lengths wrong");
  endfunction

endpackage
