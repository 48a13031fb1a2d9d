// Live word read-modify-write of one bank operation
module qrr_table_update
  import qrr_pkg::*;
(
  input  logic                     op_lane,
  input  logic                     op_ack,
  input  logic                     op_write,
  input  logic                     op_init,
  input  logic [127:0]             old_word,
  input  logic [PN_BITS-1:0]       ack_value,
  input  logic                     ack_over,
  input  logic [DCID_LEN_BITS-1:0] cfg_dcid_len,
  input  logic                     cfg_conn_valid,
  input  logic [PN_BITS-1:0]       cfg_pn,
  input  logic [PN_BITS-1:0]       cfg_largest,
  input  logic                     cfg_acked,
  output logic [127:0]             new_word,
  output logic                     changed,
  output logic                     drop,
  output logic                     ack_applied,
  output logic                     ack_ignored
);

  logic [PN_BITS-1:0]       next_pn;
  logic [PN_BITS-1:0]       largest;
  logic                     acked;
  logic                     conn_valid;
  logic                     conn_error;

  assign next_pn = old_word[59:0];
  assign largest = old_word[119:60];
  assign acked = old_word[120];
  assign conn_valid = old_word[126];
  assign conn_error = old_word[127];

  // Lane: encoding limits
  // The last number, 2^60 - 1, is still sent; it sets the error flag so that
  // the next packet, whose number would pass it, is refused.
  logic [PN_BITS-1:0] unacked;
  logic               number_at_top;
  logic               unacked_full;
  logic               lane_live;

  assign unacked = next_pn - largest;
  assign number_at_top = &next_pn;
  assign unacked_full = acked ? (|unacked[PN_BITS-1:31]) : (next_pn >= PN_BITS'(32'h7fff_ffff));
  assign lane_live = conn_valid & ~conn_error;
  assign drop = ~lane_live | unacked_full;

  // ACK: largest acknowledged only grows
  logic               ack_ignore;
  logic [PN_BITS-1:0] ack_largest;

  assign ack_ignore = ~conn_valid | ack_over | (ack_value >= next_pn);
  assign ack_largest = (ack_value > largest) ? ack_value : largest;
  assign ack_applied = op_ack & ~ack_ignore;
  assign ack_ignored = op_ack & ack_ignore;

  // New word
  always_comb begin
    new_word = old_word;
    changed = 1'b0;

    if (op_lane && lane_live) begin
      changed = 1'b1;
      if (unacked_full || number_at_top) begin
        new_word[127] = 1'b1;
      end else begin
        new_word[59:0] = next_pn + 1'b1;
      end
    end

    if (op_ack && !ack_ignore) begin
      changed = 1'b1;
      new_word[119:60] = ack_largest;
      new_word[120] = 1'b1;
    end

    if (op_write) begin
      changed = 1'b1;
      new_word[125:121] = cfg_dcid_len;
      new_word[126] = cfg_conn_valid;
    end

    if (op_init) begin
      changed = 1'b1;
      new_word = {1'b0, 1'b1, cfg_dcid_len, cfg_acked, cfg_largest, cfg_pn};
    end
  end

endmodule
