// Lane ingress: port register, start-of-packet resynchronisation, the 16-beat
// beat FIFO and a queue of packet descriptors. A descriptor is pushed with the
// first beat (connection, sequence number, captured header length) and is
// marked sized once the payload before the tag is known to be 0, 1, 2 or at
// least 3 bytes, which is all that the padding rule needs. Beats are dropped until a start-of-packet beat.
// A start flag in mid-packet ends the broken packet and starts a new one: the
// new first beat carries a break flag in the FIFO, and the broken packet later
// leaves as a drop marker.
module qrr_lane_ingress
  import qrr_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic [127:0]                 ingress_tdata,
  input  logic [15:0]                  ingress_tkeep,
  input  logic                         ingress_tlast,
  input  logic [INGRESS_USER_BITS-1:0] ingress_tuser,
  input  logic                         ingress_tvalid,
  output logic                         ingress_tready,

  input  logic                         enable,
  input  logic                         sleep,

  // FIFO head
  output logic                         beat_valid,
  output logic [127:0]                 beat_data,
  output logic [4:0]                   beat_bytes,
  output logic                         beat_last,
  output logic                         beat_break,
  input  logic                         beat_pop,

  // Descriptor at the head, once sized
  output logic                         packet_valid,
  output logic [SEQ_BITS-1:0]          packet_seq,
  output logic [CONN_BITS-1:0]         packet_conn,
  output logic [HLEN_BITS-1:0]         packet_header_length,
  output logic [1:0]                   packet_flags,
  output logic [1:0]                   packet_payload,
  input  logic                         packet_pop,

  // Oldest descriptor not yet requested from the table
  output logic                         request_pending,
  output logic [SEQ_BITS-1:0]          request_seq,
  output logic [CONN_BITS-1:0]         request_conn,
  input  logic                         request_taken,

  output logic                         empty
);

  localparam int DEPTH = 16;
  localparam int PACKETS = 4;

  // Port register. The beat is taken every cycle and qualified by in_valid,
  // so the port signals meet at most one gate before their flops.
  logic                         in_valid;
  logic [127:0]                 in_data;
  logic [15:0]                  in_keep;
  logic                         in_last;
  logic [INGRESS_USER_BITS-1:0] in_user;
  logic                         ready_q;
  logic                         port_open;
  logic                         accept;

  assign accept = ingress_tvalid && ready_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      port_open <= 1'b0;
    end else begin
      in_valid <= accept;
      if (in_valid) begin
        port_open <= !in_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    in_data <= ingress_tdata;
    in_keep <= ingress_tkeep;
    in_last <= ingress_tlast;
    in_user <= ingress_tuser;
  end

  // Byte count of a beat, from the highest kept byte
  logic [3:0] in_top_byte;

  always_comb begin
    in_top_byte = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i]) begin
        in_top_byte = 4'(i);
      end
    end
  end

  // Resynchronisation
  logic       in_packet;
  logic [2:0] packet_beats;
  logic [6:0] bytes_seen;
  logic       sized;
  logic [HLEN_BITS-1:0] open_header_length;
  logic [HLEN_BITS-1:0] header_length;
  logic signed [8:0]    payload;
  logic [1:0]           payload_short;
  logic [4:0]           in_bytes;
  logic       start;
  logic       write;
  logic       broken;
  logic [6:0] bytes_next;

  assign start = in_valid && in_user[IU_SOP];
  assign broken = start && in_packet;
  assign write = start || (in_valid && in_packet);
  assign in_bytes = in_last ? 5'(in_top_byte) + 5'd1 : 5'd16;
  assign bytes_next = (start ? 7'd0 : bytes_seen) + 7'(in_bytes);

  // Payload before the tag, saturated at 3 bytes
  assign header_length = start ? in_user[IU_HLEN_LSB +: HLEN_BITS] : open_header_length;
  assign payload = 9'(bytes_next) - 9'(header_length) - 9'sd16;
  assign payload_short = (payload < 9'sd0) ? 2'd0 : ((payload > 9'sd3) ? 2'd3 : payload[1:0]);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
      packet_beats <= 3'd0;
      bytes_seen <= 7'd0;
      sized <= 1'b0;
    end else if (write) begin
      in_packet <= !in_last;
      packet_beats <= start ? 3'd1 : packet_beats + 3'd1;
      bytes_seen <= (bytes_next > 7'd64) ? 7'd64 : bytes_next;
      sized <= in_last || (!start && packet_beats == 3'd3) || (!start && sized);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      open_header_length <= in_user[IU_HLEN_LSB +: HLEN_BITS];
    end
  end

  // Beat FIFO
  logic [127:0] fifo_data [DEPTH];
  logic [4:0]   fifo_bytes [DEPTH];
  logic [DEPTH-1:0] fifo_last;
  logic [DEPTH-1:0] fifo_break;
  logic [4:0]   write_ptr;
  logic [4:0]   read_ptr;
  logic [4:0]   fifo_count;
  logic [4:0]   fifo_count_next;

  always_ff @(posedge clk) begin
    if (write) begin
      fifo_data[write_ptr[3:0]] <= in_data;
      fifo_bytes[write_ptr[3:0]] <= in_bytes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= 5'd0;
      read_ptr <= 5'd0;
      fifo_last <= '0;
      fifo_break <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + 5'd1;
        fifo_last[write_ptr[3:0]] <= in_last;
        fifo_break[write_ptr[3:0]] <= broken;
      end
      if (beat_pop) begin
        read_ptr <= read_ptr + 5'd1;
      end
    end
  end

  assign fifo_count = write_ptr - read_ptr;
  assign beat_valid = (fifo_count != 5'd0);
  assign beat_data = fifo_data[read_ptr[3:0]];
  assign beat_last = fifo_last[read_ptr[3:0]];
  assign beat_break = fifo_break[read_ptr[3:0]];
  assign beat_bytes = fifo_bytes[read_ptr[3:0]];

  // Packet descriptors
  logic [SEQ_BITS-1:0]  desc_seq [PACKETS];
  logic [CONN_BITS-1:0] desc_conn [PACKETS];
  logic [HLEN_BITS-1:0] desc_hlen [PACKETS];
  logic [1:0]           desc_flags [PACKETS];
  logic [1:0]           desc_payload [PACKETS];
  logic [PACKETS-1:0]   desc_sized;
  logic [2:0]           desc_write_ptr;
  logic [2:0]           desc_read_ptr;
  logic [2:0]           desc_request_ptr;
  logic [2:0]           desc_count;
  logic [2:0]           desc_count_next;
  logic [1:0]           open_index;

  assign open_index = desc_write_ptr[1:0] - 2'd1;

  always_ff @(posedge clk) begin
    if (start) begin
      desc_seq[desc_write_ptr[1:0]] <= in_user[IU_SEQ_LSB +: SEQ_BITS];
      desc_conn[desc_write_ptr[1:0]] <= in_user[IU_CONN_LSB +: CONN_BITS];
      desc_hlen[desc_write_ptr[1:0]] <= in_user[IU_HLEN_LSB +: HLEN_BITS];
      desc_flags[desc_write_ptr[1:0]] <= {in_data[5], in_data[2]};
      desc_payload[desc_write_ptr[1:0]] <= payload_short;
    end else if (in_valid && in_packet && !sized) begin
      desc_payload[open_index] <= payload_short;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_write_ptr <= 3'd0;
      desc_read_ptr <= 3'd0;
      desc_request_ptr <= 3'd0;
      desc_sized <= '0;
    end else begin
      // The broken packet's payload stands as recorded
      if (start) begin
        desc_write_ptr <= desc_write_ptr + 3'd1;
        desc_sized[desc_write_ptr[1:0]] <= in_last;
        if (broken) begin
          desc_sized[open_index] <= 1'b1;
        end
      end else if (in_valid && in_packet && !sized) begin
        desc_sized[open_index] <= in_last || (packet_beats == 3'd3);
      end
      if (packet_pop) begin
        desc_read_ptr <= desc_read_ptr + 3'd1;
      end
      if (request_taken) begin
        desc_request_ptr <= desc_request_ptr + 3'd1;
      end
    end
  end

  assign desc_count = desc_write_ptr - desc_read_ptr;
  assign packet_valid = (desc_count != 3'd0) && desc_sized[desc_read_ptr[1:0]];
  assign packet_seq = desc_seq[desc_read_ptr[1:0]];
  assign packet_conn = desc_conn[desc_read_ptr[1:0]];
  assign packet_header_length = desc_hlen[desc_read_ptr[1:0]];
  assign packet_flags = desc_flags[desc_read_ptr[1:0]];
  assign packet_payload = desc_payload[desc_read_ptr[1:0]];

  assign request_pending = (desc_request_ptr != desc_write_ptr);
  assign request_seq = desc_seq[desc_request_ptr[1:0]];
  assign request_conn = desc_conn[desc_request_ptr[1:0]];

  // Ready is registered, so it leaves room for the beat that may be taken
  // while it is high. That beat is counted whenever ready was offered, which
  // keeps ingress_tvalid out of this flop's logic. A disabled lane still
  // completes a packet that it has started taking, one beat in two, since
  // whether the beat just offered ended the packet is known a cycle later.
  logic packet_open;

  assign fifo_count_next = fifo_count + 5'(write) - 5'(beat_pop);
  assign desc_count_next = desc_count + 3'(start) - 3'(packet_pop);
  assign packet_open = in_valid ? !in_last : port_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !sleep
              && (5'(fifo_count_next) + 5'(ready_q) <= 5'd15)
              && (desc_count_next + 3'(ready_q) <= 3'd3)
              && (enable || (!ready_q && packet_open));
    end
  end

  assign ingress_tready = ready_q;
  assign empty = !in_valid && (fifo_count == 5'd0) && (desc_count == 3'd0) && !in_packet && !port_open;

endmodule
