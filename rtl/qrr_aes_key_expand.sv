// One step of the AES-128 key schedule
module qrr_aes_key_expand (
  input  logic [127:0] round_key,
  input  logic [7:0]   round_constant,
  output logic [127:0] next_key
);

  logic [31:0] substituted;
  logic [31:0] word0;
  logic [31:0] word1;
  logic [31:0] word2;
  logic [31:0] word3;

  // SubWord(RotWord(w3)), byte 0 of a word in bits [7:0]
  for (genvar i = 0; i < 4; i++) begin : g_sbox
    qrr_aes_sbox u_sbox (
      .data_in (round_key[96 + 8 * ((i + 1) % 4) +: 8]),
      .data_out(substituted[8 * i +: 8])
    );
  end

  // The words are formed in parallel rather than as a chain to keep the
  // loop through the key register short.
  assign word0 = round_key[31:0] ^ substituted ^ {24'h000000, round_constant};
  assign word1 = round_key[63:32] ^ round_key[31:0] ^ substituted ^ {24'h000000, round_constant};
  assign word2 = round_key[95:64] ^ round_key[63:32] ^ round_key[31:0] ^ substituted ^ {24'h000000, round_constant};
  assign word3 = round_key[127:96] ^ round_key[95:64] ^ round_key[63:32] ^ round_key[31:0] ^ substituted ^ {24'h000000, round_constant};
  assign next_key = {word3, word2, word1, word0};

endmodule
