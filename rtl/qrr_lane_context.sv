// Context FIFO of the packets between seal request and egress. Entries are
// pushed in ingress order, drop markers included. Three pointers walk them:
// the seal response side (which passes over markers), and egress, which
// frees an entry once its packet or marker has left.
module qrr_lane_context
  import qrr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // Push from the rewrite
  output logic                 full,
  output logic [2:0]           push_index,
  input  logic                 push,
  input  logic                 push_marker,
  input  logic [KEY_BITS-1:0]  push_key,
  input  logic [4:0]           push_pn_offset,
  input  logic [1:0]           push_pn_code,
  input  logic [SEQ_BITS-1:0]  push_seq,
  input  logic [TAG_BITS-1:0]  push_tag,
  input  logic                 abort,
  input  logic [2:0]           abort_index,
  input  logic                 sent,
  input  logic [2:0]           sent_index,

  // Seal response side
  output logic                 response_valid,
  output logic [2:0]           response_index,
  output logic                 response_marker,
  output logic                 response_abort,
  output logic [TAG_BITS-1:0]  response_tag,
  output logic [4:0]           response_pn_offset,
  input  logic                 response_advance,
  input  logic                 response_length,
  input  logic [4:0]           response_last_beat,
  input  logic [4:0]           response_last_bytes,

  // Key for the mask engine
  input  logic [2:0]           key_index,
  output logic [KEY_BITS-1:0]  key,

  // Egress side
  output logic                 egress_valid,
  output logic                 egress_marker,
  output logic                 egress_abort,
  output logic                 egress_returned,
  output logic                 egress_sent,
  output logic [4:0]           egress_pn_offset,
  output logic [1:0]           egress_pn_code,
  output logic [SEQ_BITS-1:0]  egress_seq,
  output logic                 egress_length,
  output logic [4:0]           egress_last_beat,
  output logic [4:0]           egress_last_bytes,
  input  logic                 egress_advance,

  output logic                 empty
);

  localparam int DEPTH = 8;

  logic [KEY_BITS-1:0] entry_key [DEPTH];
  logic [4:0]          entry_pn_offset [DEPTH];
  logic [1:0]          entry_pn_code [DEPTH];
  logic [SEQ_BITS-1:0] entry_seq [DEPTH];
  logic [TAG_BITS-1:0] entry_tag [DEPTH];
  logic [4:0]          entry_last_beat [DEPTH];
  logic [4:0]          entry_last_bytes [DEPTH];
  logic [DEPTH-1:0]    entry_marker;
  logic [DEPTH-1:0]    entry_abort;
  logic [DEPTH-1:0]    entry_length;
  logic [DEPTH-1:0]    entry_sent;

  logic [3:0] write_ptr;
  logic [3:0] response_ptr;
  logic [3:0] egress_ptr;

  // Entry fields
  always_ff @(posedge clk) begin
    if (push) begin
      entry_key[write_ptr[2:0]] <= push_key;
      entry_pn_offset[write_ptr[2:0]] <= push_pn_offset;
      entry_pn_code[write_ptr[2:0]] <= push_pn_code;
      entry_seq[write_ptr[2:0]] <= push_seq;
      entry_tag[write_ptr[2:0]] <= push_tag;
    end
    if (response_length) begin
      entry_last_beat[response_ptr[2:0]] <= response_last_beat;
      entry_last_bytes[response_ptr[2:0]] <= response_last_bytes;
    end
  end

  // Flags and pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 4'd0;
      response_ptr <= 4'd0;
      egress_ptr <= 4'd0;
      entry_marker <= '0;
      entry_abort <= '0;
      entry_length <= '0;
      entry_sent <= '0;
    end else begin
      if (push) begin
        write_ptr <= write_ptr + 4'd1;
        entry_marker[write_ptr[2:0]] <= push_marker;
        entry_abort[write_ptr[2:0]] <= 1'b0;
        entry_length[write_ptr[2:0]] <= 1'b0;
        entry_sent[write_ptr[2:0]] <= push_marker;
      end
      if (abort) begin
        entry_abort[abort_index] <= 1'b1;
      end
      if (sent) begin
        entry_sent[sent_index] <= 1'b1;
      end
      if (response_length) begin
        entry_length[response_ptr[2:0]] <= 1'b1;
      end
      if (response_advance) begin
        response_ptr <= response_ptr + 4'd1;
      end
      if (egress_advance) begin
        egress_ptr <= egress_ptr + 4'd1;
      end
    end
  end

  assign full = (write_ptr - egress_ptr) == 4'(DEPTH);
  assign push_index = write_ptr[2:0];

  assign response_valid = (response_ptr != write_ptr);
  assign response_index = response_ptr[2:0];
  assign response_marker = entry_marker[response_ptr[2:0]];
  assign response_abort = entry_abort[response_ptr[2:0]];
  assign response_tag = entry_tag[response_ptr[2:0]];
  assign response_pn_offset = entry_pn_offset[response_ptr[2:0]];

  assign key = entry_key[key_index];

  // An entry has its response back once the response pointer has passed it
  assign egress_valid = (egress_ptr != write_ptr);
  assign egress_returned = (egress_ptr != response_ptr);
  assign egress_sent = entry_sent[egress_ptr[2:0]];
  assign egress_marker = entry_marker[egress_ptr[2:0]];
  assign egress_abort = entry_abort[egress_ptr[2:0]];
  assign egress_pn_offset = entry_pn_offset[egress_ptr[2:0]];
  assign egress_pn_code = entry_pn_code[egress_ptr[2:0]];
  assign egress_seq = entry_seq[egress_ptr[2:0]];
  assign egress_length = entry_length[egress_ptr[2:0]];
  assign egress_last_beat = entry_last_beat[egress_ptr[2:0]];
  assign egress_last_bytes = entry_last_bytes[egress_ptr[2:0]];

  assign empty = (write_ptr == egress_ptr);

  property response_behind_push;
    @(posedge clk) disable iff (rst)
      4'(response_ptr - egress_ptr) <= 4'(write_ptr - egress_ptr);
  endproperty
  assert property (response_behind_push);

endmodule
