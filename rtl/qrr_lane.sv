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

  // Reset, re-registered
  logic rst;

  always_ff @(posedge clk) begin
    rst <= !rst_n;
  end

  // Ingress
  logic                 beat_valid;
  logic [127:0]         beat_data;
  logic [4:0]           beat_bytes;
  logic                 beat_last;
  logic                 beat_break;
  logic                 beat_pop;
  logic                 packet_valid;
  logic [SEQ_BITS-1:0]  packet_seq;
  logic [CONN_BITS-1:0] packet_conn;
  logic [HLEN_BITS-1:0] packet_header_length;
  logic [1:0]           packet_flags;
  logic [1:0]           packet_payload;
  logic                 packet_pop;
  logic                 request_pending;
  logic [SEQ_BITS-1:0]  request_seq;
  logic [CONN_BITS-1:0] request_conn;
  logic                 request_taken;
  logic                 ingress_empty;

  qrr_lane_ingress u_ingress (
    .clk                 (clk),
    .rst                 (rst),
    .ingress_tdata       (ingress_tdata),
    .ingress_tkeep       (ingress_tkeep),
    .ingress_tlast       (ingress_tlast),
    .ingress_tuser       (ingress_tuser),
    .ingress_tvalid      (ingress_tvalid),
    .ingress_tready      (ingress_tready),
    .enable              (cfg_enable),
    .sleep               (sleep_req),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_bytes          (beat_bytes),
    .beat_last           (beat_last),
    .beat_break          (beat_break),
    .beat_pop            (beat_pop),
    .packet_valid        (packet_valid),
    .packet_seq          (packet_seq),
    .packet_conn         (packet_conn),
    .packet_header_length(packet_header_length),
    .packet_flags        (packet_flags),
    .packet_payload      (packet_payload),
    .packet_pop          (packet_pop),
    .request_pending     (request_pending),
    .request_seq         (request_seq),
    .request_conn        (request_conn),
    .request_taken       (request_taken),
    .empty               (ingress_empty)
  );

  // Table request and header queue
  logic                     header_valid;
  logic                     header_drop;
  logic [DCID_BITS-1:0]     header_dcid;
  logic [4:0]               header_pn_offset;
  logic [KEY_BITS-1:0]      header_key;
  logic [PN_BITS-1:0]       header_pn;
  logic [1:0]               header_pn_code;
  logic                     header_pop;
  logic                     request_empty;

  qrr_lane_request u_request (
    .clk              (clk),
    .rst              (rst),
    .request_pending  (request_pending),
    .request_seq      (request_seq),
    .request_conn     (request_conn),
    .request_taken    (request_taken),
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
    .header_valid     (header_valid),
    .header_drop      (header_drop),
    .header_dcid      (header_dcid),
    .header_pn_offset (header_pn_offset),
    .header_key       (header_key),
    .header_pn        (header_pn),
    .header_pn_code   (header_pn_code),
    .header_pop       (header_pop),
    .empty            (request_empty)
  );

  // Header rewrite
  logic                          context_full;
  logic [2:0]                    context_index;
  logic                          context_push;
  logic                          context_marker;
  logic [KEY_BITS-1:0]           context_key;
  logic [4:0]                    context_pn_offset;
  logic [1:0]                    context_pn_code;
  logic [SEQ_BITS-1:0]           context_seq;
  logic [TAG_BITS-1:0]           context_tag;
  logic                          context_abort;
  logic [2:0]                    context_abort_index;
  logic                          context_sent;
  logic                          seal_valid;
  logic                          seal_ready;
  logic [127:0]                  seal_data;
  logic [15:0]                   seal_keep;
  logic                          seal_last;
  logic [SEAL_REQ_USER_BITS-1:0] seal_user;
  logic                          rewrite_empty;

  qrr_lane_rewrite u_rewrite (
    .clk                 (clk),
    .rst                 (rst),
    .packet_valid        (packet_valid),
    .packet_seq          (packet_seq),
    .packet_conn         (packet_conn),
    .packet_header_length(packet_header_length),
    .packet_flags        (packet_flags),
    .packet_payload      (packet_payload),
    .packet_pop          (packet_pop),
    .header_valid        (header_valid),
    .header_drop         (header_drop),
    .header_dcid         (header_dcid),
    .header_pn_offset    (header_pn_offset),
    .header_key          (header_key),
    .header_pn           (header_pn),
    .header_pn_code      (header_pn_code),
    .header_pop          (header_pop),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_bytes          (beat_bytes),
    .beat_last           (beat_last),
    .beat_break          (beat_break),
    .beat_pop            (beat_pop),
    .context_full        (context_full),
    .context_index       (context_index),
    .context_push        (context_push),
    .context_marker      (context_marker),
    .context_key         (context_key),
    .context_pn_offset   (context_pn_offset),
    .context_pn_code     (context_pn_code),
    .context_seq         (context_seq),
    .context_tag         (context_tag),
    .context_abort       (context_abort),
    .context_abort_index (context_abort_index),
    .context_sent        (context_sent),
    .out_valid           (seal_valid),
    .out_ready           (seal_ready),
    .out_data            (seal_data),
    .out_keep            (seal_keep),
    .out_last            (seal_last),
    .out_user            (seal_user),
    .empty               (rewrite_empty)
  );

  // Seal request port register
  logic seal_request_empty;

  qrr_lane_skid #(
    .WIDTH(128 + 16 + 1 + SEAL_REQ_USER_BITS)
  ) u_seal_request (
    .clk      (clk),
    .rst      (rst),
    .allow    (1'b1),
    .in_valid (seal_valid),
    .in_ready (seal_ready),
    .in_data  ({seal_user, seal_last, seal_keep, seal_data}),
    .out_valid(seal_req_tvalid),
    .out_ready(seal_req_tready),
    .out_data ({seal_req_tuser, seal_req_tlast, seal_req_tkeep, seal_req_tdata}),
    .empty    (seal_request_empty)
  );

  // Context FIFO
  logic                response_valid;
  logic [2:0]          response_index;
  logic                response_marker;
  logic                response_abort;
  logic [TAG_BITS-1:0] response_tag;
  logic [4:0]          response_pn_offset;
  logic                response_advance;
  logic                response_length;
  logic [4:0]          response_last_beat;
  logic [4:0]          response_last_bytes;
  logic [2:0]          sample_index;
  logic [KEY_BITS-1:0] sample_key;
  logic                head_valid;
  logic                head_marker;
  logic                head_abort;
  logic                head_returned;
  logic                head_sent;
  logic [4:0]          head_pn_offset;
  logic [1:0]          head_pn_code;
  logic [SEQ_BITS-1:0] head_seq;
  logic                head_length;
  logic [4:0]          head_last_beat;
  logic [4:0]          head_last_bytes;
  logic                head_advance;
  logic                context_empty;

  qrr_lane_context u_context (
    .clk                (clk),
    .rst                (rst),
    .full               (context_full),
    .push_index         (context_index),
    .push               (context_push),
    .push_marker        (context_marker),
    .push_key           (context_key),
    .push_pn_offset     (context_pn_offset),
    .push_pn_code       (context_pn_code),
    .push_seq           (context_seq),
    .push_tag           (context_tag),
    .abort              (context_abort),
    .abort_index        (context_abort_index),
    .sent               (context_sent),
    .sent_index         (context_abort_index),
    .response_valid     (response_valid),
    .response_index     (response_index),
    .response_marker    (response_marker),
    .response_abort     (response_abort),
    .response_tag       (response_tag),
    .response_pn_offset (response_pn_offset),
    .response_advance   (response_advance),
    .response_length    (response_length),
    .response_last_beat (response_last_beat),
    .response_last_bytes(response_last_bytes),
    .key_index          (sample_index),
    .key                (sample_key),
    .egress_valid       (head_valid),
    .egress_marker      (head_marker),
    .egress_abort       (head_abort),
    .egress_returned    (head_returned),
    .egress_sent        (head_sent),
    .egress_pn_offset   (head_pn_offset),
    .egress_pn_code     (head_pn_code),
    .egress_seq         (head_seq),
    .egress_length      (head_length),
    .egress_last_beat   (head_last_beat),
    .egress_last_bytes  (head_last_bytes),
    .egress_advance     (head_advance),
    .empty              (context_empty)
  );

  // Seal response port register. While asleep-requested it stays ready only
  // as long as packets are still at the AEAD engine, so the lane can drain.
  logic                sealed_valid;
  logic                sealed_ready;
  logic [127:0]        sealed_data;
  logic [15:0]         sealed_keep;
  logic                sealed_last;
  logic [TAG_BITS-1:0] sealed_tag;
  logic                seal_response_empty;

  qrr_lane_skid #(
    .WIDTH(128 + 16 + 1 + SEAL_RSP_USER_BITS)
  ) u_seal_response (
    .clk      (clk),
    .rst      (rst),
    .allow    (!sleep_req || !context_empty),
    .in_valid (seal_rsp_tvalid),
    .in_ready (seal_rsp_tready),
    .in_data  ({seal_rsp_tuser, seal_rsp_tlast, seal_rsp_tkeep, seal_rsp_tdata}),
    .out_valid(sealed_valid),
    .out_ready(sealed_ready),
    .out_data ({sealed_tag, sealed_last, sealed_keep, sealed_data}),
    .empty    (seal_response_empty)
  );

  // Response side and sample
  logic         buffer_write;
  logic [5:0]   buffer_write_addr;
  logic [127:0] buffer_write_data;
  logic [6:0]   buffer_write_ptr;
  logic [6:0]   buffer_read_ptr;
  logic         sample_valid;
  logic [127:0] sample;
  logic         sample_take;
  logic         receive_empty;

  qrr_lane_receive u_receive (
    .clk                (clk),
    .rst                (rst),
    .in_valid           (sealed_valid),
    .in_ready           (sealed_ready),
    .in_data            (sealed_data),
    .in_keep            (sealed_keep),
    .in_last            (sealed_last),
    .in_tag             (sealed_tag),
    .response_valid     (response_valid),
    .response_index     (response_index),
    .response_marker    (response_marker),
    .response_abort     (response_abort),
    .response_tag       (response_tag),
    .response_pn_offset (response_pn_offset),
    .response_advance   (response_advance),
    .response_length    (response_length),
    .response_last_beat (response_last_beat),
    .response_last_bytes(response_last_bytes),
    .buffer_write       (buffer_write),
    .buffer_write_addr  (buffer_write_addr),
    .buffer_write_data  (buffer_write_data),
    .buffer_write_ptr   (buffer_write_ptr),
    .buffer_read_ptr    (buffer_read_ptr),
    .sample_valid       (sample_valid),
    .sample             (sample),
    .sample_index       (sample_index),
    .sample_take        (sample_take),
    .tag_drop           (cfg_tag_drop),
    .empty              (receive_empty)
  );

  // Header-protection buffer, 64 entries of 128 bits
  logic         buffer_read;
  logic [5:0]   buffer_read_addr;
  logic [127:0] buffer_read_data;

  qrr_regfile_64x64 u_buffer_low (
    .clk       (clk),
    .write     (buffer_write),
    .write_addr(buffer_write_addr),
    .wdata     (buffer_write_data[63:0]),
    .read      (buffer_read),
    .read_addr (buffer_read_addr),
    .rdata     (buffer_read_data[63:0])
  );

  qrr_regfile_64x64 u_buffer_high (
    .clk       (clk),
    .write     (buffer_write),
    .write_addr(buffer_write_addr),
    .wdata     (buffer_write_data[127:64]),
    .read      (buffer_read),
    .read_addr (buffer_read_addr),
    .rdata     (buffer_read_data[127:64])
  );

  // Mask engine
  logic         aes_ready;
  logic         aes_done;
  logic         aes_take;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] aes_result;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sample_take = sample_valid && aes_ready;

  qrr_aes_engine #(
    .CYCLES_PER_ROUND(AES_CYCLES_PER_ROUND)
  ) u_aes (
    .clk      (clk),
    .rst      (rst),
    .load     (sample_take),
    .block_in (sample),
    .key_in   (sample_key),
    .ready    (aes_ready),
    .done     (aes_done),
    .take     (aes_take),
    .block_out(aes_result)
  );

  // Egress
  logic                        egress_valid;
  logic                        egress_ready;
  logic [127:0]                egress_data;
  logic [15:0]                 egress_keep;
  logic                        egress_last;
  logic [EGRESS_USER_BITS-1:0] egress_user;
  logic                        egress_empty;
  logic                        egress_slice_empty;

  qrr_lane_egress u_egress (
    .clk             (clk),
    .rst             (rst),
    .head_valid      (head_valid),
    .head_marker     (head_marker),
    .head_abort      (head_abort),
    .head_returned   (head_returned),
    .head_sent       (head_sent),
    .head_pn_offset  (head_pn_offset),
    .head_pn_code    (head_pn_code),
    .head_seq        (head_seq),
    .head_length     (head_length),
    .head_last_beat  (head_last_beat),
    .head_last_bytes (head_last_bytes),
    .head_advance    (head_advance),
    .mask_done       (aes_done),
    .mask_in         (aes_result[39:0]),
    .mask_take       (aes_take),
    .buffer_read     (buffer_read),
    .buffer_read_addr(buffer_read_addr),
    .buffer_read_data(buffer_read_data),
    .buffer_write_ptr(buffer_write_ptr),
    .buffer_read_ptr (buffer_read_ptr),
    .out_valid       (egress_valid),
    .out_ready       (egress_ready),
    .out_data        (egress_data),
    .out_keep        (egress_keep),
    .out_last        (egress_last),
    .out_user        (egress_user),
    .empty           (egress_empty)
  );

  qrr_lane_skid #(
    .WIDTH(128 + 16 + 1 + EGRESS_USER_BITS)
  ) u_egress_slice (
    .clk      (clk),
    .rst      (rst),
    .allow    (1'b1),
    .in_valid (egress_valid),
    .in_ready (egress_ready),
    .in_data  ({egress_user, egress_last, egress_keep, egress_data}),
    .out_valid(egress_tvalid),
    .out_ready(egress_tready),
    .out_data ({egress_tuser, egress_tlast, egress_tkeep, egress_tdata}),
    .empty    (egress_slice_empty)
  );

  // Idle and sleep. The acknowledge needs both readies already low, so no
  // beat can arrive in the cycle the clock gate closes.
  logic lane_empty;
  logic idle_q;
  logic sleep_ack_q;

  assign lane_empty = ingress_empty && request_empty && rewrite_empty && seal_request_empty
                   && context_empty && seal_response_empty && receive_empty
                   && aes_ready && !aes_done && egress_empty && egress_slice_empty;

  always_ff @(posedge clk) begin
    if (rst) begin
      idle_q <= 1'b0;
      sleep_ack_q <= 1'b0;
    end else begin
      idle_q <= lane_empty;
      sleep_ack_q <= sleep_req && lane_empty && !ingress_tready && !seal_rsp_tready;
    end
  end

  assign idle = idle_q;
  assign sleep_ack = sleep_ack_q;

  // Scan chains are stitched in the layout
  logic scan_unused;

  assign scan_unused = ^{test_mode, scan_en, scan_in};
  assign scan_out = '0;

  property ready_low_in_sleep;
    @(posedge clk) disable iff (rst)
      sleep_ack |-> !ingress_tready && !seal_rsp_tready && lane_empty;
  endproperty
  assert property (ready_low_in_sleep);

endmodule
