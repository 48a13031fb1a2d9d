// Lane request front end: holding registers and sequence-ordered grants into
// one lane operation register per bank. The lane whose held sequence number
// equals next_seq is granted once its bank's register is empty.
module qrr_table_front
  import qrr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       run,

  input  logic [LANES-1:0]           lane_req_valid,
  output logic [LANES-1:0]           lane_req_ready,
  input  logic [LANES*CONN_BITS-1:0] lane_req_conn,
  input  logic [LANES*SEQ_BITS-1:0]  lane_req_seq,

  // Lane operation registers, one per bank
  output logic [BANKS-1:0]           op_valid,
  output logic [BANKS*8-1:0]         op_addr,
  output logic [BANKS*2-1:0]         op_lane,
  input  logic [BANKS-1:0]           op_issue,

  output logic [LANES-1:0]           hold_next,
  output logic [LANES*2-1:0]         hold_bank,
  output logic [LANES-1:0]           grant,
  output logic                       busy
);

  logic [LANES-1:0]     hold_valid;
  logic [CONN_BITS-1:0] hold_conn [LANES];
  logic [SEQ_BITS-1:0]  hold_seq [LANES];
  logic [SEQ_BITS-1:0]  next_seq;
  logic [LANES-1:0]     transfer;
  logic [LANES-1:0]     hold_valid_next;

  assign transfer = lane_req_valid & lane_req_ready;

  // Grant the lane that holds next_seq
  logic [LANES-1:0] match;
  logic [LANES-1:0] bank_free;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      match[l] = hold_valid[l] && (hold_seq[l] == next_seq);
      hold_bank[2*l +: 2] = hold_conn[l][1:0];
      bank_free[l] = !op_valid[hold_conn[l][1:0]];
    end
  end

  assign hold_next = match;

  always_comb begin
    grant = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (match[l] && bank_free[l]) begin
        grant = '0;
        grant[l] = 1'b1;
      end
    end
  end

  assign hold_valid_next = (hold_valid & ~grant) | transfer;

  // Holding registers
  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= '0;
      lane_req_ready <= '0;
      next_seq <= '0;
    end else begin
      hold_valid <= hold_valid_next;
      lane_req_ready <= {LANES{run}} & ~hold_valid_next;
      if (|grant) begin
        next_seq <= next_seq + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (transfer[l]) begin
        hold_conn[l] <= lane_req_conn[CONN_BITS*l +: CONN_BITS];
        hold_seq[l] <= lane_req_seq[SEQ_BITS*l +: SEQ_BITS];
      end
    end
  end

  // Granted request into its bank's lane operation register
  logic [CONN_BITS-1:0] grant_conn;
  logic [1:0]           grant_lane;

  always_comb begin
    grant_conn = '0;
    grant_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l]) begin
        grant_conn = hold_conn[l];
        grant_lane = 2'(l);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      op_valid <= '0;
    end else begin
      for (int b = 0; b < BANKS; b++) begin
        if (|grant && (grant_conn[1:0] == 2'(b))) begin
          op_valid[b] <= 1'b1;
        end else if (op_issue[b]) begin
          op_valid[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (|grant && (grant_conn[1:0] == 2'(b))) begin
        op_addr[8*b +: 8] <= grant_conn[9:2];
        op_lane[2*b +: 2] <= grant_lane;
      end
    end
  end

  assign busy = |hold_valid || |op_valid;

  // Sequence numbers are unique among the held requests
  a_one_match: assert property (@(posedge clk) disable iff (reset) $onehot0(match));

endmodule
