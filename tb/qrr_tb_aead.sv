// AEAD engine, one lane: seals each request and answers in order with the echoed tag
module qrr_tb_aead
  import qrr_pkg::*;
  import qrr_tb_model_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  longint                        cycle,
  input  logic [127:0]                  req_tdata,
  input  logic [15:0]                   req_tkeep,
  input  logic                          req_tlast,
  input  logic [SEAL_REQ_USER_BITS-1:0] req_tuser,
  input  logic                          req_tvalid,
  output logic                          req_tready,
  output logic [127:0]                  rsp_tdata,
  output logic [15:0]                   rsp_tkeep,
  output logic                          rsp_tlast,
  output logic [SEAL_RSP_USER_BITS-1:0] rsp_tuser,
  output logic                          rsp_tvalid,
  input  logic                          rsp_tready
);

  logic [7:0] received [$];
  logic [SEAL_REQ_USER_BITS-1:0] request_user;

  // Sealed beats waiting to leave, with the cycle from which each may leave
  logic [127:0] out_data [$];
  logic [15:0] out_keep [$];
  logic out_last [$];
  logic [3:0] out_tag [$];
  bit out_bogus [$];
  longint out_ready [$];
  bit packet_start = 1;
  int sealed_beats = 0;
  longint request_ready = 0;

  initial begin
    req_tready = 0;
    rsp_tvalid = 0;
    rsp_tdata = '0;
    rsp_tkeep = '0;
    rsp_tlast = 0;
    rsp_tuser = '0;
  end

  function automatic void clear();
    received.delete();
    out_data.delete();
    out_keep.delete();
    out_last.delete();
    out_tag.delete();
    out_bogus.delete();
    out_ready.delete();
    packet_start = 1;
    sealed_beats = 0;
  endfunction

  // Sealed beat b of the request in received, when the packet's length is known or beat b ends before its tag
  function automatic void seal_beat(input int b, input int length, input longint ready);
    int connection = request_user[SU_CONN_LSB +: CONN_BITS];
    logic [59:0] pn = request_user[SU_PN_LSB +: PN_BITS];
    int header_length = request_user[SU_HLEN_LSB +: HLEN_BITS];
    logic [127:0] data = '0;
    logic [15:0] keep = '0;
    for (int k = 0; k < 16 && 16 * b + k < received.size(); k++) begin
      data[8 * k +: 8] = aead_seal_byte(connection, pn, header_length, length, 16 * b + k, received[16 * b + k]);
      keep[k] = 1;
    end
    out_data.push_back(data);
    out_keep.push_back(keep);
    out_last.push_back(16 * b + 16 >= length);
    out_tag.push_back(request_user[SU_TAG_LSB +: TAG_BITS]);
    out_bogus.push_back(0);
    out_ready.push_back(ready);
  endfunction

  function automatic void seal_received();
    int length = received.size();
    longint ready = cycle + random_range(cfg_aead_latency_min, cfg_aead_latency_max);
    for (int b = 0; b < (length + 15) / 16; b++) seal_beat(b, length, ready);
    received.delete();
  endfunction

  // Cut-through: beat b leaves once beat b + 1 has arrived without tlast, which puts beat b clear of the tag
  function automatic void seal_early();
    while (16 * sealed_beats + 32 <= received.size()) begin
      seal_beat(sealed_beats, received.size() + 32, request_ready);
      sealed_beats++;
    end
  endfunction

  function automatic void seal_rest();
    int length = received.size();
    for (int b = sealed_beats; b < (length + 15) / 16; b++) seal_beat(b, length, request_ready);
    received.delete();
    sealed_beats = 0;
  endfunction

  // A response with a wrong tag ahead of the real one, which the lane must drop whole
  function automatic void insert_bogus();
    int beats = random_range(1, 3);
    logic [3:0] tag = out_tag[0] ^ 4'(random_range(1, 15));
    for (int b = beats - 1; b >= 0; b--) begin
      out_data.push_front({random32(), random32(), random32(), random32()});
      out_keep.push_front(b == beats - 1 ? 16'h0fff : 16'hffff);
      out_last.push_front(b == beats - 1);
      out_tag.push_front(tag);
      out_bogus.push_front(1);
      out_ready.push_front(out_ready[0]);
    end
  endfunction

  function automatic void add_stray();
    out_data.push_back({random32(), random32(), random32(), random32()});
    out_keep.push_back(16'h00ff);
    out_last.push_back(1);
    out_tag.push_back(4'(random32()));
    out_bogus.push_back(1);
    out_ready.push_back(cycle);
  endfunction

  always @(posedge clk) begin
    if ((!rst_n && !cfg_partners_ignore_reset) || flush) begin
      clear();
      req_tready <= 0;
      rsp_tvalid <= 0;
    end else begin
      // A primed engine still keeps its request side to core_rst_out_n. Its ready was set on the edge before the
      // reset, so a request beat can arrive on the first edge inside it, and that beat is dropped.
      if (!rst_n) begin
        received.delete();
        sealed_beats = 0;
      end else if (req_tvalid && req_tready) begin
        if (received.size() == 0) begin
          request_user = req_tuser;
          if (cfg_aead_cut_through) request_ready = cycle + random_range(cfg_aead_latency_min, cfg_aead_latency_max);
        end
        for (int k = 0; k < 16; k++)
          if (req_tkeep[k]) received.push_back(req_tdata[8 * k +: 8]);
        if (!cfg_aead_cut_through) begin
          if (req_tlast) seal_received();
        end else begin
          if (req_tlast) begin
            seal_rest();
          end else begin
            seal_early();
          end
        end
      end
      // Requests only from a lane out of reset, since outputs take a few edges to clear
      req_tready <= rst_n && !chance(cfg_aead_stall_pct);

      if (stray_responses[LANE] > 0 && out_data.size() == 0) begin
        add_stray();
        stray_responses[LANE]--;
      end

      if (rsp_tvalid && rsp_tready) begin
        if (!out_bogus[0] && received.size() > 0 && out_tag[0] == request_user[SU_TAG_LSB +: TAG_BITS])
          cut_through_beats++;
        packet_start = out_last[0];
        if (out_last[0] && out_bogus[0]) expected_tag_drops++;
        void'(out_data.pop_front());
        void'(out_keep.pop_front());
        void'(out_last.pop_front());
        void'(out_tag.pop_front());
        void'(out_bogus.pop_front());
        void'(out_ready.pop_front());
      end
      if (!rsp_tvalid || rsp_tready) begin
        if (out_data.size() > 0 && out_ready[0] <= cycle + 1 && !chance(cfg_aead_stall_pct)) begin
          if (packet_start && !out_bogus[0] && chance(cfg_bad_tag_pct)) insert_bogus();
          packet_start = 0;
          rsp_tdata <= out_data[0];
          rsp_tkeep <= out_keep[0];
          rsp_tlast <= out_last[0];
          rsp_tuser <= out_tag[0];
          rsp_tvalid <= 1;
        end else begin
          rsp_tvalid <= 0;
        end
      end
    end
  end

endmodule
