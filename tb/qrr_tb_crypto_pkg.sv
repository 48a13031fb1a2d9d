// AES-128 and ChaCha20 block functions for the reference model
package qrr_tb_crypto_pkg;

  typedef logic [7:0] block_t [16];

  logic [7:0] sbox [256];
  bit sbox_ready = 0;

  // GF(2^8) arithmetic
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] p = 0;
    logic [7:0] x = a;
    for (int i = 0; i < 8; i++) begin
      if (b[i]) p = p ^ x;
      x = {x[6:0], 1'b0} ^ (x[7] ? 8'h1b : 8'h00);
    end
    return p;
  endfunction

  function automatic logic [7:0] gf_inverse(input logic [7:0] a);
    logic [7:0] r = 8'h01;
    if (a == 0) return 8'h00;
    // a^254 is the inverse in GF(2^8)
    for (int i = 0; i < 254; i++) r = gf_mul(r, a);
    return r;
  endfunction

  function automatic void build_sbox();
    logic [7:0] b;
    logic [7:0] s;
    for (int x = 0; x < 256; x++) begin
      b = gf_inverse(8'(x));
      s = b ^ {b[6:0], b[7]} ^ {b[5:0], b[7:6]} ^ {b[4:0], b[7:5]} ^ {b[3:0], b[7:4]} ^ 8'h63;
      sbox[x] = s;
    end
    sbox_ready = 1;
  endfunction

  // AES-128 encryption of one block, byte 0 first
  function automatic block_t aes128_encrypt(input block_t key, input block_t plain);
    logic [7:0] round_key [176];
    logic [7:0] state [16];
    logic [7:0] shifted [16];
    logic [7:0] temp [4];
    logic [7:0] rcon = 8'h01;
    logic [7:0] a0, a1, a2, a3;
    block_t result;

    if (!sbox_ready) build_sbox();

    // Key expansion
    for (int i = 0; i < 16; i++) round_key[i] = key[i];
    for (int w = 4; w < 44; w++) begin
      for (int j = 0; j < 4; j++) temp[j] = round_key[4 * (w - 1) + j];
      if (w % 4 == 0) begin
        a0 = temp[0];
        temp[0] = sbox[temp[1]] ^ rcon;
        temp[1] = sbox[temp[2]];
        temp[2] = sbox[temp[3]];
        temp[3] = sbox[a0];
        rcon = gf_mul(rcon, 8'h02);
      end
      for (int j = 0; j < 4; j++) round_key[4 * w + j] = round_key[4 * (w - 4) + j] ^ temp[j];
    end

    for (int i = 0; i < 16; i++) state[i] = plain[i] ^ round_key[i];

    for (int round = 1; round <= 10; round++) begin
      // SubBytes and ShiftRows
      for (int c = 0; c < 4; c++)
        for (int r = 0; r < 4; r++)
          shifted[4 * c + r] = sbox[state[4 * ((c + r) % 4) + r]];

      // MixColumns, skipped in the last round
      if (round < 10) begin
        for (int c = 0; c < 4; c++) begin
          a0 = shifted[4 * c];
          a1 = shifted[4 * c + 1];
          a2 = shifted[4 * c + 2];
          a3 = shifted[4 * c + 3];
          shifted[4 * c]     = gf_mul(a0, 2) ^ gf_mul(a1, 3) ^ a2 ^ a3;
          shifted[4 * c + 1] = a0 ^ gf_mul(a1, 2) ^ gf_mul(a2, 3) ^ a3;
          shifted[4 * c + 2] = a0 ^ a1 ^ gf_mul(a2, 2) ^ gf_mul(a3, 3);
          shifted[4 * c + 3] = gf_mul(a0, 3) ^ a1 ^ a2 ^ gf_mul(a3, 2);
        end
      end

      for (int i = 0; i < 16; i++) state[i] = shifted[i] ^ round_key[16 * round + i];
    end

    for (int i = 0; i < 16; i++) result[i] = state[i];
    return result;
  endfunction

  // ChaCha20 block function, for the header-protection example of the ChaCha20 suite
  function automatic logic [31:0] rotl(input logic [31:0] x, input int n);
    return (x << n) | (x >> (32 - n));
  endfunction

  function automatic void quarter_round(ref logic [31:0] s [16], input int a, input int b, input int c,
                                        input int d);
    s[a] = s[a] + s[b]; s[d] = rotl(s[d] ^ s[a], 16);
    s[c] = s[c] + s[d]; s[b] = rotl(s[b] ^ s[c], 12);
    s[a] = s[a] + s[b]; s[d] = rotl(s[d] ^ s[a], 8);
    s[c] = s[c] + s[d]; s[b] = rotl(s[b] ^ s[c], 7);
  endfunction

  function automatic void chacha20_block(input logic [7:0] key [32], input logic [31:0] counter,
                                         input logic [7:0] nonce [12], output logic [7:0] stream [64]);
    logic [31:0] init [16];
    logic [31:0] s [16];
    logic [31:0] word;
    init[0] = 32'h61707865;
    init[1] = 32'h3320646e;
    init[2] = 32'h79622d32;
    init[3] = 32'h6b206574;
    for (int i = 0; i < 8; i++)
      init[4 + i] = {key[4 * i + 3], key[4 * i + 2], key[4 * i + 1], key[4 * i]};
    init[12] = counter;
    for (int i = 0; i < 3; i++)
      init[13 + i] = {nonce[4 * i + 3], nonce[4 * i + 2], nonce[4 * i + 1], nonce[4 * i]};
    s = init;
    for (int i = 0; i < 10; i++) begin
      quarter_round(s, 0, 4, 8, 12);
      quarter_round(s, 1, 5, 9, 13);
      quarter_round(s, 2, 6, 10, 14);
      quarter_round(s, 3, 7, 11, 15);
      quarter_round(s, 0, 5, 10, 15);
      quarter_round(s, 1, 6, 11, 12);
      quarter_round(s, 2, 7, 8, 13);
      quarter_round(s, 3, 4, 9, 14);
    end
    for (int i = 0; i < 16; i++) begin
      word = s[i] + init[i];
      for (int j = 0; j < 4; j++) stream[4 * i + j] = word[8 * j +: 8];
    end
  endfunction

endpackage
