// Egress side. Context entries leave in order: a drop marker as one empty
// beat, a sealed packet once its mask is ready, read from the header-protection
// buffer cut-through. The register file's registered read data is the
// pipeline stage in front of the egress slice; while that stage is stalled the
// same address is read again, so no hold behaviour of the macro is assumed.
module qrr_lane_egress
  import qrr_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,

  // Context FIFO head
  input  logic                        head_valid,
  input  logic                        head_marker,
  input  logic                        head_abort,
  input  logic                        head_returned,
  input  logic                        head_sent,
  input  logic [4:0]                  head_pn_offset,
  input  logic [1:0]                  head_pn_code,
  input  logic [SEQ_BITS-1:0]         head_seq,
  input  logic                        head_length,
  input  logic [4:0]                  head_last_beat,
  input  logic [4:0]                  head_last_bytes,
  output logic                        head_advance,

  // Mask engine result
  input  logic                        mask_done,
  input  logic [39:0]                 mask_in,
  output logic                        mask_take,

  // Header-protection buffer
  output logic                        buffer_read,
  output logic [5:0]                  buffer_read_addr,
  input  logic [127:0]                buffer_read_data,
  input  logic [6:0]                  buffer_write_ptr,
  output logic [6:0]                  buffer_read_ptr,

  // Egress slice
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [127:0]                out_data,
  output logic [15:0]                 out_keep,
  output logic                        out_last,
  output logic [EGRESS_USER_BITS-1:0] out_user,

  output logic                        empty
);

  // Mask register
  logic        mask_valid;
  logic [39:0] mask;
  logic        mask_used;

  assign mask_take = mask_done && (!mask_valid || mask_used);

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
    end else if (mask_take) begin
      mask_valid <= 1'b1;
    end else if (mask_used) begin
      mask_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (mask_take) begin
      mask <= mask_in;
    end
  end

  // Packet being sent
  logic                streaming;
  logic [4:0]          beat;
  logic [4:0]          pn_offset;
  logic [1:0]          pn_code;
  logic [39:0]         packet_mask;
  logic [SEQ_BITS-1:0] seq;

  // Read stage
  logic                rd_valid;
  logic                rd_marker;
  logic                rd_last;
  logic [4:0]          rd_bytes;
  logic [1:0]          rd_beat;
  logic [5:0]          rd_addr;
  logic [SEQ_BITS-1:0] rd_seq;
  logic [6:0]          read_ptr;

  logic       advance;
  logic       start;
  logic       marker;
  logic       skip;
  logic       available;
  logic       read;
  logic [4:0] current_beat;
  logic       last_now;

  assign advance = !rd_valid || out_ready;
  assign available = (read_ptr != buffer_write_ptr);
  // A packet starts only after the lane has sent its last seal request beat,
  // so an abort at ingress is known by then. A packet aborted after its
  // response began is still written and masked, and is skipped here.
  assign start = advance && !streaming && head_valid && !head_marker && !head_abort && head_sent && mask_valid;
  assign marker = advance && !streaming && head_valid && head_returned
               && (head_marker || (head_abort && (!head_length || mask_valid)));
  assign skip = marker && head_abort && head_length;
  assign read = (streaming || start) && advance && available;
  assign current_beat = streaming ? beat : 5'd0;
  assign last_now = head_length && (current_beat == head_last_beat);
  assign mask_used = start || skip;

  always_ff @(posedge clk) begin
    if (rst) begin
      streaming <= 1'b0;
      rd_valid <= 1'b0;
      read_ptr <= 7'd0;
    end else begin
      if (start) begin
        streaming <= 1'b1;
      end
      if (read) begin
        read_ptr <= read_ptr + 7'd1;
        if (last_now) begin
          streaming <= 1'b0;
        end
      end else if (skip) begin
        read_ptr <= read_ptr + 7'(head_last_beat) + 7'd1;
      end
      if (advance) begin
        rd_valid <= read || marker;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      beat <= 5'd0;
      pn_offset <= head_pn_offset;
      pn_code <= head_pn_code;
      packet_mask <= mask;
      seq <= head_seq;
    end
    if (read) begin
      beat <= current_beat + 5'd1;
    end
    if (advance) begin
      rd_marker <= marker;
      rd_last <= marker || last_now;
      rd_bytes <= head_last_bytes;
      rd_beat <= (current_beat > 5'd1) ? 2'd2 : current_beat[1:0];
      rd_addr <= read_ptr[5:0];
      rd_seq <= streaming ? seq : head_seq;
    end
  end

  assign head_advance = marker || (read && last_now);

  // The buffer entry stays readable until its beat has left the read stage
  assign buffer_read = read || (rd_valid && !rd_marker && !advance);
  assign buffer_read_addr = read ? read_ptr[5:0] : rd_addr;
  assign buffer_read_ptr = read_ptr;

  // Header protection of the first byte and the packet-number bytes
  logic [127:0] protection;

  always_comb begin
    protection = '0;
    for (int i = 0; i < 16; i++) begin
      logic [5:0] position;
      logic [5:0] distance;
      position = (rd_beat == 2'd1) ? 6'(16 + i) : 6'(i);
      distance = position - 6'(pn_offset);
      if (rd_beat == 2'd0 && i == 0) begin
        protection[7:0] = {3'b000, packet_mask[4:0]};
      end
      if (rd_beat != 2'd2 && position >= 6'(pn_offset) && distance <= 6'(pn_code)) begin
        protection[8 * i +: 8] = packet_mask[8 * (int'(distance[1:0]) + 1) +: 8];
      end
    end
  end

  assign out_valid = rd_valid;
  assign out_data = rd_marker ? 128'd0 : (buffer_read_data ^ protection);
  assign out_keep = rd_marker ? 16'h0000 : (rd_last ? 16'((17'd1 << rd_bytes) - 17'd1) : 16'hffff);
  assign out_last = rd_last;
  assign out_user = {rd_marker, rd_seq};

  assign empty = !streaming && !rd_valid && !mask_valid;

endmodule
