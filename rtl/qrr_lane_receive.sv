// Seal response side. The first beat of a response is checked against the tag
// of the oldest context entry still at the AEAD engine (drop markers are
// passed over). A matching response is written into the header-protection
// buffer as it arrives and its 16-byte sample is picked out of the first
// three beats. A response with the wrong tag is dropped whole and counted,
// and one for a packet that was aborted at ingress is dropped without count.
module qrr_lane_receive
  import qrr_pkg::*;
(
  input  logic                clk,
  input  logic                rst,

  // Seal response slice
  input  logic                in_valid,
  output logic                in_ready,
  input  logic [127:0]        in_data,
  input  logic [15:0]         in_keep,
  input  logic                in_last,
  input  logic [TAG_BITS-1:0] in_tag,

  // Context entry awaiting its response
  input  logic                response_valid,
  input  logic [2:0]          response_index,
  input  logic                response_marker,
  input  logic                response_abort,
  input  logic [TAG_BITS-1:0] response_tag,
  input  logic [4:0]          response_pn_offset,
  output logic                response_advance,
  output logic                response_length,
  output logic [4:0]          response_last_beat,
  output logic [4:0]          response_last_bytes,

  // Header-protection buffer
  output logic                buffer_write,
  output logic [5:0]          buffer_write_addr,
  output logic [127:0]        buffer_write_data,
  output logic [6:0]          buffer_write_ptr,
  input  logic [6:0]          buffer_read_ptr,

  // Sample for the mask engine
  output logic                sample_valid,
  output logic [127:0]        sample,
  output logic [2:0]          sample_index,
  input  logic                sample_take,

  output logic                tag_drop,
  output logic                empty
);

  logic       busy;
  logic       writing_packet;
  logic       expected;
  logic [4:0] beat_index;
  logic       sample_done;
  logic [6:0] write_ptr;

  logic       skip;
  logic       first;
  logic       match;
  logic       writing;
  logic       sample_open;
  logic       sample_free;
  logic       space;
  logic       consume;
  logic [4:0] index;
  logic [4:0]   sample_start;
  logic [3:0]   rotation;
  logic [127:0] rotated;
  logic         sample_low;
  logic         sample_high;
  logic         sample_complete;

  // Markers need no response
  assign skip = !busy && response_valid && response_marker;
  assign first = !busy && !skip;
  assign match = response_valid && (in_tag == response_tag);
  assign writing = busy ? writing_packet : (match && !response_abort);

  // Stall a writing beat while the buffer is full or while the previous
  // sample still waits for the mask engine.
  assign sample_open = !(busy && sample_done);
  assign sample_free = !sample_valid || sample_take;
  assign space = (7'(write_ptr - buffer_read_ptr) < 7'd63);
  assign consume = in_valid && !skip && (!writing || (space && (!sample_open || sample_free)));
  assign index = first ? 5'd0 : beat_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      writing_packet <= 1'b0;
      expected <= 1'b0;
      beat_index <= 5'd0;
      sample_done <= 1'b0;
      write_ptr <= 7'd0;
      tag_drop <= 1'b0;
    end else begin
      tag_drop <= consume && first && !match;
      if (consume) begin
        busy <= !in_last;
        beat_index <= index + 5'd1;
        if (first) begin
          writing_packet <= writing;
          expected <= match;
          sample_done <= 1'b0;
        end
        if (writing) begin
          write_ptr <= write_ptr + 7'd1;
        end
        if (sample_complete) begin
          sample_done <= 1'b1;
        end
      end
    end
  end

  // Sample bytes start 4 bytes after the first packet-number byte
  assign sample_start = response_pn_offset + 5'd4;
  assign rotation = sample_start[3:0];
  assign rotated = 128'({in_data, in_data} >> (8 * 32'(rotation)));
  assign sample_low = writing && sample_open && (index == 5'(sample_start[4]));
  assign sample_high = writing && sample_open && (rotation != 4'd0) && (index == 5'(sample_start[4]) + 5'd1);
  assign sample_complete = writing && sample_open && ((sample_low && rotation == 4'd0) || sample_high || in_last);

  always_ff @(posedge clk) begin
    if (consume) begin
      for (int j = 0; j < 16; j++) begin
        if ((sample_low && 5'(j) < 5'd16 - 5'(rotation)) || (sample_high && 5'(j) >= 5'd16 - 5'(rotation))) begin
          sample[8 * j +: 8] <= rotated[8 * j +: 8];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sample_valid <= 1'b0;
    end else if (consume && sample_complete) begin
      sample_valid <= 1'b1;
    end else if (sample_take) begin
      sample_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (consume && sample_complete) begin
      sample_index <= response_index;
    end
  end

  // Byte count of the last beat
  logic [3:0] top_byte;

  always_comb begin
    top_byte = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (in_keep[i]) begin
        top_byte = 4'(i);
      end
    end
  end

  assign in_ready = consume;
  assign buffer_write = consume && writing;
  assign buffer_write_addr = write_ptr[5:0];
  assign buffer_write_data = in_data;
  assign buffer_write_ptr = write_ptr;

  assign response_advance = skip || (consume && in_last && (writing || (first ? match : expected)));
  assign response_length = consume && in_last && writing;
  assign response_last_beat = index;
  assign response_last_bytes = 5'(top_byte) + 5'd1;

  assign empty = !busy && !sample_valid;

endmodule
