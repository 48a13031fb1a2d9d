// Connection state request to the table and the header queue. One request is
// outstanding at a time, and one is issued only while the two-entry header
// queue has room for its response. The response is taken at the port register
// and the next cycle chooses the packet-number length (RFC 9000 Appendix A.2)
// and writes the header queue.
module qrr_lane_request
  import qrr_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     request_pending,
  input  logic [SEQ_BITS-1:0]      request_seq,
  input  logic [CONN_BITS-1:0]     request_conn,
  output logic                     request_taken,

  output logic                     lane_req_valid,
  input  logic                     lane_req_ready,
  output logic [CONN_BITS-1:0]     lane_req_conn,
  output logic [SEQ_BITS-1:0]      lane_req_seq,

  input  logic                     lane_rsp_valid,
  input  logic                     lane_rsp_drop,
  input  logic [DCID_BITS-1:0]     lane_rsp_dcid,
  input  logic [DCID_LEN_BITS-1:0] lane_rsp_dcid_len,
  input  logic [KEY_BITS-1:0]      lane_rsp_key,
  input  logic [PN_BITS-1:0]       lane_rsp_pn,
  input  logic [PN_BITS-1:0]       lane_rsp_largest,
  input  logic                     lane_rsp_acked,

  // Header queue head
  output logic                     header_valid,
  output logic                     header_drop,
  output logic [DCID_BITS-1:0]     header_dcid,
  output logic [4:0]               header_pn_offset,
  output logic [KEY_BITS-1:0]      header_key,
  output logic [PN_BITS-1:0]       header_pn,
  output logic [1:0]               header_pn_code,
  input  logic                     header_pop,

  output logic                     empty
);

  // Request
  logic outstanding;
  logic response_valid;
  logic issue;
  logic [1:0] header_count;

  // The next request waits for the response to reach the port register, so
  // that lane_rsp_valid goes straight into flops.
  assign issue = request_pending
              && (!lane_req_valid)
              && (!outstanding)
              && (3'(header_count) + 3'(response_valid) <= 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_req_valid <= 1'b0;
      outstanding <= 1'b0;
    end else begin
      if (issue) begin
        lane_req_valid <= 1'b1;
      end else if (lane_req_ready) begin
        lane_req_valid <= 1'b0;
      end
      if (issue) begin
        outstanding <= 1'b1;
      end else if (lane_rsp_valid) begin
        outstanding <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      lane_req_conn <= request_conn;
      lane_req_seq <= request_seq;
    end
  end

  assign request_taken = issue;

  // Response port register
  logic                     response_drop;
  logic [DCID_BITS-1:0]     response_dcid;
  logic [DCID_LEN_BITS-1:0] response_dcid_len;
  logic [KEY_BITS-1:0]      response_key;
  logic [PN_BITS-1:0]       response_pn;
  logic [PN_BITS-1:0]       response_largest;
  logic                     response_acked;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= lane_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_rsp_valid) begin
      response_drop <= lane_rsp_drop;
      response_dcid <= lane_rsp_dcid;
      response_dcid_len <= lane_rsp_dcid_len;
      response_key <= lane_rsp_key;
      response_pn <= lane_rsp_pn;
      response_largest <= lane_rsp_largest;
      response_acked <= lane_rsp_acked;
    end
  end

  // Packet-number length. With L bytes the range 2^(8L) must be more than
  // twice the unacknowledged count, so L = 1 below 2^7, 2 below 2^15, 3 below
  // 2^23 and 4 otherwise. The table refuses counts of 2^31 and above.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PN_BITS-1:0] unacked;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [1:0]         pn_code;

  assign unacked = response_acked ? (response_pn - response_largest) : (response_pn + 60'd1);

  always_comb begin
    if (unacked[PN_BITS-1:7] == '0) begin
      pn_code = 2'd0;
    end else if (unacked[PN_BITS-1:15] == '0) begin
      pn_code = 2'd1;
    end else if (unacked[PN_BITS-1:23] == '0) begin
      pn_code = 2'd2;
    end else begin
      pn_code = 2'd3;
    end
  end

  // The packet number follows the first byte and a DCID of at most 20 bytes
  logic [4:0] pn_offset;

  assign pn_offset = (response_dcid_len > 5'd20) ? 5'd21 : 5'(response_dcid_len) + 5'd1;

  // Header queue
  logic                     queue_drop [2];
  logic [DCID_BITS-1:0]     queue_dcid [2];
  logic [4:0]               queue_pn_offset [2];
  logic [KEY_BITS-1:0]      queue_key [2];
  logic [PN_BITS-1:0]       queue_pn [2];
  logic [1:0]               queue_pn_code [2];
  logic [1:0]               queue_write_ptr;
  logic [1:0]               queue_read_ptr;

  always_ff @(posedge clk) begin
    if (response_valid) begin
      queue_drop[queue_write_ptr[0]] <= response_drop;
      queue_dcid[queue_write_ptr[0]] <= response_dcid;
      queue_pn_offset[queue_write_ptr[0]] <= pn_offset;
      queue_key[queue_write_ptr[0]] <= response_key;
      queue_pn[queue_write_ptr[0]] <= response_pn;
      queue_pn_code[queue_write_ptr[0]] <= pn_code;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write_ptr <= 2'd0;
      queue_read_ptr <= 2'd0;
    end else begin
      if (response_valid) begin
        queue_write_ptr <= queue_write_ptr + 2'd1;
      end
      if (header_pop) begin
        queue_read_ptr <= queue_read_ptr + 2'd1;
      end
    end
  end

  assign header_count = queue_write_ptr - queue_read_ptr;
  assign header_valid = (header_count != 2'd0);
  assign header_drop = queue_drop[queue_read_ptr[0]];
  assign header_dcid = queue_dcid[queue_read_ptr[0]];
  assign header_pn_offset = queue_pn_offset[queue_read_ptr[0]];
  assign header_key = queue_key[queue_read_ptr[0]];
  assign header_pn = queue_pn[queue_read_ptr[0]];
  assign header_pn_code = queue_pn_code[queue_read_ptr[0]];

  assign empty = !lane_req_valid && !outstanding && !response_valid && (header_count == 2'd0);

  // Own side of the 8-cycle budget: the request leaves from a register and a
  // response is in the header queue two cycles after it reaches the port, so
  // a table that answers within 6 cycles of the request gives 8.
  property request_held;
    @(posedge clk) disable iff (rst)
      lane_req_valid && !lane_req_ready |=> lane_req_valid && $stable(lane_req_conn) && $stable(lane_req_seq);
  endproperty
  assert property (request_held);

  property response_expected;
    @(posedge clk) disable iff (rst)
      lane_rsp_valid |-> outstanding;
  endproperty
  assert property (response_expected);

  property response_queued;
    @(posedge clk) disable iff (rst)
      $past(lane_rsp_valid, 2) |-> header_valid;
  endproperty
  assert property (response_queued);

  property one_outstanding;
    @(posedge clk) disable iff (rst)
      outstanding && !lane_rsp_valid |-> !issue;
  endproperty
  assert property (one_outstanding);

endmodule
