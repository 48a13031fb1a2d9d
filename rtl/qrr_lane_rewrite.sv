// Header rewrite. A packet starts once its descriptor is sized and its table
// response is in the header queue: the new header (first byte, DCID, truncated
// packet number and any PADDING) is formed in one step and the payload is
// realigned behind it with a byte shifter over the last two input beats. The
// lead counter tells how many input beats the next output beat still needs
// first. A packet that grows by less than 16 bytes, keeps its length or
// shrinks takes its first beat in the flush cycle of the packet before, so
// such packets follow one another at one beat a cycle. One that needs no lead
// runs lagged, whether it starts that way or takes its first beat alone after
// idle or a flush: its output trails the input by a beat, the shifter reads
// the two registered beats, and it ends with a flush too. One that grows by
// 16 bytes or more takes its first beat as its first output beat, all header,
// leaves, and runs lagged from there.
module qrr_lane_rewrite
  import qrr_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,

  // Descriptor and header queue heads
  input  logic                          packet_valid,
  input  logic [SEQ_BITS-1:0]           packet_seq,
  input  logic [CONN_BITS-1:0]          packet_conn,
  input  logic [HLEN_BITS-1:0]          packet_header_length,
  input  logic [1:0]                    packet_flags,
  input  logic [1:0]                    packet_payload,
  output logic                          packet_pop,

  input  logic                          header_valid,
  input  logic                          header_drop,
  input  logic [DCID_BITS-1:0]          header_dcid,
  input  logic [4:0]                    header_pn_offset,
  input  logic [KEY_BITS-1:0]           header_key,
  input  logic [PN_BITS-1:0]            header_pn,
  input  logic [1:0]                    header_pn_code,
  output logic                          header_pop,

  // Ingress FIFO head
  input  logic                          beat_valid,
  input  logic [127:0]                  beat_data,
  input  logic [4:0]                    beat_bytes,
  input  logic                          beat_last,
  input  logic                          beat_break,
  output logic                          beat_pop,

  // Context FIFO
  input  logic                          context_full,
  input  logic [2:0]                    context_index,
  output logic                          context_push,
  output logic                          context_marker,
  output logic [KEY_BITS-1:0]           context_key,
  output logic [4:0]                    context_pn_offset,
  output logic [1:0]                    context_pn_code,
  output logic [SEQ_BITS-1:0]           context_seq,
  output logic [TAG_BITS-1:0]           context_tag,
  output logic                          context_abort,
  output logic [2:0]                    context_abort_index,
  output logic                          context_sent,

  // Seal request slice
  output logic                          out_valid,
  input  logic                          out_ready,
  output logic [127:0]                  out_data,
  output logic [15:0]                   out_keep,
  output logic                          out_last,
  output logic [SEAL_REQ_USER_BITS-1:0] out_user,

  output logic                          empty
);

  localparam int HEADER_BYTES = 28;

  // Header of the next packet
  logic [2:0]              pn_len;
  logic [4:0]              new_header_length;
  logic [2:0]              pn_and_padding;
  logic [4:0]              padded_length;
  logic signed [6:0]       strip;
  logic                    long_growth;
  logic signed [2:0]       lead_start;
  logic [31:0]             pn_bytes;
  logic [8*HEADER_BYTES-1:0] header_bytes;

  assign pn_len = 3'(header_pn_code) + 3'd1;
  assign new_header_length = header_pn_offset + 5'(pn_len);

  // PADDING brings packet number plus payload before the tag to 4 bytes
  assign pn_and_padding = (pn_len + 3'(packet_payload) < 3'd4) ? (3'd4 - 3'(packet_payload)) : pn_len;
  assign padded_length = header_pn_offset + 5'(pn_and_padding);

  // Output byte j >= padded_length is input byte j + strip + 1
  assign strip = 7'(packet_header_length) - 7'(padded_length) - 7'sd1;
  assign long_growth = (strip < -7'sd16);
  assign lead_start = long_growth ? 3'sd0 : 3'(strip >>> 4) + 3'sd1;

  // Packet number bytes, most significant first
  always_comb begin
    logic [1:0] pn_index;
    pn_bytes = '0;
    for (int j = 0; j < 4; j++) begin
      pn_index = header_pn_code - 2'(j);
      if (3'(j) < pn_len) begin
        pn_bytes[8 * j +: 8] = header_pn[8 * int'(pn_index) +: 8];
      end
    end
  end

  always_comb begin
    logic [1:0] pn_index;
    header_bytes = '0;
    header_bytes[7:0] = {2'b01, packet_flags[1], 2'b00, packet_flags[0], header_pn_code};
    for (int i = 1; i < HEADER_BYTES; i++) begin
      pn_index = 2'(5'(i) - header_pn_offset);
      // The offset is at most 21, so bytes past the DCID never take it
      if (i <= DCID_BYTES && 5'(i) < header_pn_offset) begin
        header_bytes[8 * i +: 8] = header_dcid[8 * (i - 1) +: 8];
      end else if (5'(i) < new_header_length) begin
        header_bytes[8 * i +: 8] = pn_bytes[8 * int'(pn_index) +: 8];
      end
    end
  end

  // Active packet
  logic                          active;
  logic                          drop;
  logic signed [2:0]             lead;
  logic                          primed;
  logic                          fresh;
  logic                          lagged;
  logic                          held_whole;
  logic [3:0]                    older_bytes;
  logic [4:0]                    room;
  logic [3:0]                    shift;
  logic [4:0]                    header_end;
  logic [8*HEADER_BYTES-1:0]     header;
  logic [1:0]                    out_beat;
  logic                          flush;
  logic                          flush_extra;
  logic [4:0]                    flush_bytes;
  logic [127:0]                  previous;
  logic [127:8]                  older;
  logic [SEAL_REQ_USER_BITS-1:0] user;
  logic [2:0]                    index;
  logic [TAG_BITS-1:0]           tag;

  logic       first_input;
  logic       break_in;
  logic       end_in;
  logic [4:0] bytes_in;
  logic       start;
  logic       emit;
  logic       consume;
  logic       finish;
  logic       flush_next;
  logic       early_take;
  logic       idle_lag;
  logic       next_lead;
  logic       next_lagged;
  logic signed [2:0] lead_now;
  logic [4:0] held_bytes;
  logic       fits;
  logic [5:0] input_left;
  logic [4:0] header_left;
  logic       header_over;
  logic [5:0] closing_bytes;
  logic       closing_extra;
  logic [4:0] last_bytes;
  logic [4:0] beat_left;
  logic signed [6:0] header_margin;
  logic [4:0] tail_bytes;

  // The first beat of the next packet ends a broken packet as an empty last
  // beat and stays in the FIFO.
  assign break_in = beat_valid && beat_break && !first_input;
  assign end_in = beat_last || break_in;
  assign bytes_in = break_in ? 5'd0 : beat_bytes;

  // A packet primed in the flush cycle before has its first beat in already.
  // One that needs no lead and starts from idle or after a flush, without an
  // early beat, takes its first beat without sending, so that it runs lagged
  // and a shrinking packet after it loses no cycle. This costs a cycle of
  // latency only.
  assign idle_lag = fresh && (lead == 3'sd0);
  assign lead_now = primed ? lead - 3'sd1 : (idle_lag ? 3'sd1 : lead);

  // Closing bytes: what is left in the window from this output beat on, but
  // never less than the rest of the new header. A break where the last output
  // beat took every byte closes with an empty beat (tkeep 0). The registered
  // beats hold 15 - shift bytes of this output beat, or 16 more when lagged.
  // Above lead 0 the window runs a beat ahead of the output. The byte counts
  // read their own copies of shift and lagged (older_bytes, room,
  // held_whole), because those two fan out to the whole shifter.
  assign held_bytes = {held_whole || idle_lag, older_bytes};
  assign input_left = 6'(bytes_in) + 6'(held_bytes);
  assign header_left = (out_beat == 2'd0) ? header_end
                     : ((out_beat == 2'd1 && header_end > 5'd16) ? header_end - 5'd16 : 5'd0);
  assign header_over = (out_beat == 2'd0) && (header_end > 5'd16);
  assign closing_bytes = (lead_now == 3'sd0 && input_left <= 6'(header_left)) ? 6'(header_left)
                       : ((lead_now != 3'sd0 && input_left < 6'(header_left) + 6'd16) ? 6'(header_left) + 6'd16
                       : input_left);

  // The last beat's byte count is on the seal data path, so the header test
  // compares bytes_in with a value formed from registers alone. A lagged
  // packet only finishes on a whole beat.
  assign beat_left = bytes_in + 5'(older_bytes);
  assign header_margin = 7'(header_left) - 7'(older_bytes);
  assign last_bytes = held_whole ? 5'd16
                    : (($signed(7'(bytes_in)) <= header_margin) ? header_left : beat_left);

  // A lagged packet that gains a beat still has two beats to send after its
  // last input beat. The flush beat's count is closing_bytes less 16 or 32,
  // which is its low four bits except at 32 (16 to 47 here).
  assign closing_extra = (closing_bytes > 6'd32);
  assign tail_bytes = {closing_bytes == 6'd32, closing_bytes[3:0]};

  // Whether the current input beat ends in this output beat. A lagged packet
  // always has a beat left, except a same-length one broken after a whole beat.
  assign fits = !header_over && (held_whole ? (break_in && older_bytes == 4'd0) : (room >= bytes_in));

  always_comb begin
    emit = 1'b0;
    consume = 1'b0;
    finish = 1'b0;
    flush_next = 1'b0;
    out_last = 1'b0;
    out_keep = 16'hffff;
    if (active) begin
      if (flush && flush_extra) begin
        emit = out_ready;
      end else if (flush) begin
        emit = out_ready;
        finish = out_ready;
        out_last = 1'b1;
        out_keep = 16'((17'd1 << flush_bytes) - 17'd1);
      end else if (drop) begin
        consume = beat_valid;
        finish = beat_valid && end_in;
      end else if (lead_now == 3'sd0) begin
        emit = beat_valid && out_ready;
        consume = emit;
        if (end_in) begin
          if (fits) begin
            finish = emit;
            out_last = 1'b1;
            out_keep = 16'((17'd1 << last_bytes) - 17'd1);
          end else begin
            flush_next = emit;
          end
        end
      end else begin
        consume = beat_valid;
        flush_next = beat_valid && end_in;
      end
    end
  end

  assign start = (!active || finish) && packet_valid && header_valid && !context_full;

  // The last flush beat needs only the registered beats, so a next packet that
  // starts with a lead, or with none and then runs lagged, takes its first beat
  // in the same cycle. A header that grows by 16 bytes or more would need two
  // beats of lag and waits. The head's lead is registered to keep the table
  // and descriptor heads off beat_pop, and it is still the head's, since no
  // packet starts while its flush is pending.
  always_ff @(posedge clk) begin
    next_lead <= packet_valid && header_valid && !long_growth;
    next_lagged <= (strip < 7'sd0);
  end

  assign early_take = flush && !flush_extra && out_ready && next_lead && !context_full && beat_valid && !beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      flush <= 1'b0;
      tag <= '0;
    end else if (start) begin
      active <= 1'b1;
      flush <= 1'b0;
      if (!header_drop) begin
        tag <= tag + 4'd1;
      end
    end else begin
      if (finish) begin
        active <= 1'b0;
      end
      if (flush_next) begin
        flush <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      drop <= header_drop;
      lead <= lead_start;
      primed <= early_take && !next_lagged;
      fresh <= !early_take && (!active || flush) && !long_growth;
      lagged <= (early_take && next_lagged) || long_growth;
      held_whole <= (early_take && next_lagged) || long_growth;
      older_bytes <= ~strip[3:0];
      room <= 5'(strip[3:0]) + 5'd1;
      shift <= strip[3:0];
      header_end <= padded_length;
      header <= header_bytes;
      out_beat <= 2'd0;
      user <= {tag, new_header_length, header_pn, packet_conn};
      index <= context_index;
      first_input <= !early_take;
    end else begin
      if (consume) begin
        first_input <= 1'b0;
      end
      if (consume || emit) begin
        fresh <= 1'b0;
      end
      if (idle_lag && consume) begin
        lagged <= 1'b1;
        held_whole <= 1'b1;
      end
      primed <= 1'b0;
      if (emit && !consume) begin
        lead <= lead_now + 3'sd1;
      end else if (consume && !emit) begin
        lead <= lead_now - 3'sd1;
      end else begin
        lead <= lead_now;
      end
      if (emit && out_beat != 2'd2) begin
        out_beat <= out_beat + 2'd1;
      end

      // Once a beat goes out with no input beat taken behind it, what is left
      // is in the newer registered beat alone
      if (emit && (flush || break_in)) begin
        lagged <= 1'b0;
        held_whole <= 1'b0;
      end
    end

    if (flush_next) begin
      flush_bytes <= tail_bytes;
      flush_extra <= closing_extra;
    end else if (flush && emit) begin
      flush_extra <= 1'b0;
    end

    if (beat_pop) begin
      previous <= beat_data;
      older <= previous[127:8];
    end
  end

  // Byte shifter and header overlay
  logic [247:0] window;
  logic [127:0] shifted;

  // The shifter's offset is 1 to 16 bytes, so byte 0 of the lower beat is
  // never sent
  assign window = lagged ? {previous, older} : {beat_data, previous[127:8]};
  assign shifted = 128'(window >> (8 * 32'(shift)));

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      out_data[8 * i +: 8] = shifted[8 * i +: 8];
      if (out_beat == 2'd0 && 5'(i) < header_end) begin
        out_data[8 * i +: 8] = header[8 * i +: 8];
      end
      if (out_beat == 2'd1 && i < HEADER_BYTES - 16 && 5'(i + 16) < header_end) begin
        out_data[8 * i +: 8] = header[8 * (i + 16) +: 8];
      end
    end
  end

  assign out_valid = emit;
  assign out_user = user;
  assign beat_pop = (consume && !break_in) || early_take;
  assign packet_pop = start;
  assign header_pop = start;

  // Context entry
  assign context_push = start;
  assign context_marker = header_drop;
  assign context_key = header_key;
  assign context_pn_offset = header_pn_offset;
  assign context_pn_code = header_pn_code;
  assign context_seq = packet_seq;
  assign context_tag = tag;
  assign context_abort = consume && break_in && !drop;
  assign context_abort_index = index;
  assign context_sent = finish;

  assign empty = !active;

  property early_take_starts;
    @(posedge clk) disable iff (rst)
      early_take |-> start;
  endproperty
  assert property (early_take_starts);

endmodule
