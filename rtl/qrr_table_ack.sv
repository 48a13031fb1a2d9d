// ACK frame decoder: a two-entry skid buffer on the ack stream and a parser of
// the frame type and the Largest Acknowledged varint. The beat that completes
// the varint loads the ACK operation register, and the rest of the frame is
// discarded. Frames of another type or cut short take no bank.
module qrr_table_ack
  import qrr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     run,

  input  logic [63:0]              ack_tdata,
  input  logic [7:0]               ack_tkeep,
  input  logic                     ack_tlast,
  input  logic [ACK_USER_BITS-1:0] ack_tuser,
  input  logic                     ack_tvalid,
  output logic                     ack_tready,

  // ACK operation register
  output logic                     op_valid,
  output logic [CONN_BITS-1:0]     op_conn,
  output logic [PN_BITS-1:0]       op_value,
  output logic                     op_over,
  input  logic                     op_issue,

  output logic                     bad_ignored,
  output logic                     op_load,
  output logic                     busy
);

  // Skid buffer
  logic [63:0]              beat_data [2];
  logic [7:0]               beat_keep [2];
  logic                     beat_last [2];
  logic [ACK_USER_BITS-1:0] beat_user [2];
  logic                     write_ptr;
  logic                     read_ptr;
  logic [1:0]               count;
  logic                     push;
  logic                     pop;
  logic [1:0]               count_next;

  assign push = ack_tvalid && ack_tready;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      count <= '0;
      ack_tready <= 1'b0;
    end else begin
      if (push) begin
        write_ptr <= !write_ptr;
      end
      if (pop) begin
        read_ptr <= !read_ptr;
      end
      count <= count_next;
      ack_tready <= run && (count_next <= 2'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      beat_data[write_ptr] <= ack_tdata;
      beat_keep[write_ptr] <= ack_tkeep;
      beat_last[write_ptr] <= ack_tlast;
      beat_user[write_ptr] <= ack_tuser;
    end
  end

  // Head beat
  logic [63:0]              head_data;
  logic [7:0]               head_keep;
  logic                     head_last;
  logic [ACK_USER_BITS-1:0] head_user;
  logic                     head_valid;

  assign head_valid = count != 2'd0;
  assign head_data = beat_data[read_ptr];
  assign head_keep = beat_keep[read_ptr];
  assign head_last = beat_last[read_ptr];
  assign head_user = beat_user[read_ptr];

  // Frame state
  logic                     op_held;
  logic                     in_frame;
  logic                     need_byte;
  logic [55:0]              saved_bytes;
  logic [CONN_BITS-1:0]     saved_conn;
  logic                     saved_type_ok;

  // Parse the head beat
  logic [7:0]  byte_at [8];
  logic        type_ok;
  logic [1:0]  length_code;
  logic        short_field;
  logic        field_kept;
  logic [61:0] short_value;
  logic [61:0] long_value;
  logic        complete;
  logic        bad;
  logic [61:0] value;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      byte_at[k] = head_data[8*k +: 8];
    end
  end

  assign type_ok = (byte_at[0] == 8'h02) || (byte_at[0] == 8'h03);
  assign length_code = byte_at[1][7:6];
  assign short_field = length_code != 2'd3;

  always_comb begin
    case (length_code)
      2'd0: field_kept = head_keep[1];
      2'd1: field_kept = head_keep[2];
      default: field_kept = head_keep[4];
    endcase
  end

  always_comb begin
    case (length_code)
      2'd0: short_value = {56'd0, byte_at[1][5:0]};
      2'd1: short_value = {48'd0, byte_at[1][5:0], byte_at[2]};
      default: short_value = {32'd0, byte_at[1][5:0], byte_at[2], byte_at[3], byte_at[4]};
    endcase
  end

  assign long_value = {saved_bytes[5:0], saved_bytes[15:8], saved_bytes[23:16], saved_bytes[31:24], saved_bytes[39:32], saved_bytes[47:40], saved_bytes[55:48], byte_at[0]};

  // A first beat either completes a short field, or saves an 8-byte one for
  // the second beat; a frame that ends first is bad.
  always_comb begin
    complete = 1'b0;
    bad = 1'b0;
    value = short_value;
    if (!in_frame) begin
      if (short_field) begin
        complete = 1'b1;
        bad = !type_ok || !field_kept;
      end else if (head_last) begin
        complete = 1'b1;
        bad = 1'b1;
      end
    end else if (need_byte) begin
      complete = 1'b1;
      bad = !saved_type_ok || !head_keep[0];
      value = long_value;
    end
  end

  assign pop = head_valid && (!complete || !op_held);
  assign op_load = pop && complete;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_frame <= 1'b0;
      need_byte <= 1'b0;
    end else if (pop) begin
      in_frame <= !head_last;
      need_byte <= !in_frame && !short_field && !head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && !in_frame) begin
      saved_bytes <= head_data[63:8];
      saved_conn <= head_user;
      saved_type_ok <= type_ok;
    end
  end

  // ACK operation register
  logic op_bad;

  always_ff @(posedge clk) begin
    if (reset) begin
      op_held <= 1'b0;
      op_bad <= 1'b0;
    end else if (op_load) begin
      op_held <= 1'b1;
      op_bad <= bad;
    end else if (op_issue || op_bad) begin
      op_held <= 1'b0;
      op_bad <= 1'b0;
    end
  end

  assign op_valid = op_held && !op_bad;

  always_ff @(posedge clk) begin
    if (op_load) begin
      op_conn <= in_frame ? saved_conn : head_user;
      op_value <= value[PN_BITS-1:0];
      op_over <= |value[61:PN_BITS];
    end
  end

  // A bad frame leaves the register at once. Its event is delayed to the
  // stage at which a bank reports a good frame, so events never coincide.
  logic [1:0] bad_delay;

  always_ff @(posedge clk) begin
    if (reset) begin
      bad_delay <= '0;
      bad_ignored <= 1'b0;
    end else begin
      bad_delay <= {bad_delay[0], op_held && op_bad};
      bad_ignored <= bad_delay[1];
    end
  end

  assign busy = head_valid || in_frame || op_held || |bad_delay || bad_ignored;

endmodule
