// Iterative AES-128 encryption of one block, used for the header-protection
// mask. A load applies the first AddRoundKey, then each of the ten rounds takes
// CYCLES_PER_ROUND cycles while the key schedule runs alongside. At two cycles
// a round the state S-boxes are shared: the first cycle substitutes bytes 0 to 7
// into a holding register and the second substitutes bytes 8 to 15 and ends the round.
module qrr_aes_engine #(
  parameter int CYCLES_PER_ROUND = 1
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         load,
  input  logic [127:0] block_in,
  input  logic [127:0] key_in,
  output logic         ready,
  output logic         done,
  input  logic         take,
  output logic [127:0] block_out
);

  localparam int SBOXES = 16 / CYCLES_PER_ROUND;

  function automatic logic [7:0] xtime(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  function automatic logic [127:0] shift_rows(input logic [127:0] value);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        result[8 * (4 * column + row) +: 8] = value[8 * (4 * ((column + row) % 4) + row) +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [31:0] mix_column(input logic [31:0] value);
    logic [7:0] a0;
    logic [7:0] a1;
    logic [7:0] a2;
    logic [7:0] a3;
    a0 = value[7:0];
    a1 = value[15:8];
    a2 = value[23:16];
    a3 = value[31:24];
    return {xtime(a0) ^ a0 ^ a1 ^ a2 ^ xtime(a3),
            a0 ^ a1 ^ xtime(a2) ^ xtime(a3) ^ a3,
            a0 ^ xtime(a1) ^ xtime(a2) ^ a2 ^ a3,
            xtime(a0) ^ xtime(a1) ^ a1 ^ a2 ^ a3};
  endfunction

  function automatic logic [127:0] mix_columns(input logic [127:0] value);
    logic [127:0] result;
    for (int column = 0; column < 4; column++) begin
      result[32 * column +: 32] = mix_column(value[32 * column +: 32]);
    end
    return result;
  endfunction

  logic [127:0] state;
  logic [127:0] round_key;
  logic [7:0]   round_constant;
  logic [3:0]   round;
  logic         running;
  logic         round_end;
  logic [127:0] next_key;
  logic [127:0] substituted;
  logic [127:0] shifted;
  logic [127:0] round_out;

  // Key schedule
  qrr_aes_key_expand u_key_expand (
    .round_key     (round_key),
    .round_constant(round_constant),
    .next_key      (next_key)
  );

  // SubBytes
  if (CYCLES_PER_ROUND == 1) begin : g_full_round
    for (genvar i = 0; i < SBOXES; i++) begin : g_sbox
      qrr_aes_sbox u_sbox (
        .data_in (state[8 * i +: 8]),
        .data_out(substituted[8 * i +: 8])
      );
    end

    assign round_end = running;
  end else begin : g_half_round
    logic [63:0] sbox_in;
    logic [63:0] sbox_out;
    logic [63:0] low_half;
    logic        phase;

    assign sbox_in = phase ? state[127:64] : state[63:0];

    for (genvar i = 0; i < SBOXES; i++) begin : g_sbox
      qrr_aes_sbox u_sbox (
        .data_in (sbox_in[8 * i +: 8]),
        .data_out(sbox_out[8 * i +: 8])
      );
    end

    always_ff @(posedge clk) begin
      if (running && !phase) begin
        low_half <= sbox_out;
      end
    end

    always_ff @(posedge clk) begin
      if (rst || load) begin
        phase <= 1'b0;
      end else if (running) begin
        phase <= !phase;
      end
    end

    assign substituted = {sbox_out, low_half};
    assign round_end = running && phase;
  end

  // ShiftRows, MixColumns and AddRoundKey
  assign shifted = shift_rows(substituted);
  assign round_out = ((round == 4'd10) ? shifted : mix_columns(shifted)) ^ next_key;

  // State and key need no reset
  always_ff @(posedge clk) begin
    if (load) begin
      state <= block_in ^ key_in;
      round_key <= key_in;
      round_constant <= 8'h01;
    end else if (round_end) begin
      state <= round_out;
      round_key <= next_key;
      round_constant <= xtime(round_constant);
    end
  end

  // Round count
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      round <= 4'd0;
    end else if (load) begin
      running <= 1'b1;
      done <= 1'b0;
      round <= 4'd1;
    end else begin
      if (round_end) begin
        round <= round + 4'd1;
        if (round == 4'd10) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
      if (take) begin
        done <= 1'b0;
      end
    end
  end

  assign ready = !running && (!done || take);
  assign block_out = state;

endmodule
