// AES S-box computed in the composite field GF((2^4)^2)
module qrr_aes_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  // The composite field is GF(16) = GF(2)[y]/(y^4 + y + 1) extended by
  // x^2 + x + y^3. Row j of a matrix gives output bit j as the parity of the
  // input bits it selects. The output matrix also holds the linear part of
  // the affine map, so only the constant 0x63 is added at the end. The
  // matrices come from scripts/aes_sbox_matrices.py.
  localparam logic [7:0] TO_COMPOSITE [8] = '{
    8'b10100001, 8'b00000100, 8'b11111100, 8'b00011000,
    8'b01110000, 8'b11010010, 8'b10101100, 8'b10100000
  };
  localparam logic [7:0] FROM_COMPOSITE [8] = '{
    8'b01000101, 8'b00111111, 8'b01101001, 8'b00100101,
    8'b00111011, 8'b11101110, 8'b11010000, 8'b00000110
  };

  function automatic logic [7:0] linear_map(input logic [7:0] rows [8], input logic [7:0] value);
    logic [7:0] result;
    for (int j = 0; j < 8; j++) begin
      result[j] = ^(rows[j] & value);
    end
    return result;
  endfunction

  function automatic logic [3:0] gf16_multiply(input logic [3:0] a, input logic [3:0] b);
    logic [6:0] product;
    product = '0;
    for (int i = 0; i < 4; i++) begin
      product = product ^ ({3'b000, a & {4{b[i]}}} << i);
    end
    return {product[3] ^ product[6],
            product[2] ^ product[5] ^ product[6],
            product[1] ^ product[4] ^ product[5],
            product[0] ^ product[4]};
  endfunction

  function automatic logic [3:0] gf16_inverse(input logic [3:0] value);
    case (value)
      4'h0: return 4'h0;
      4'h1: return 4'h1;
      4'h2: return 4'h9;
      4'h3: return 4'he;
      4'h4: return 4'hd;
      4'h5: return 4'hb;
      4'h6: return 4'h7;
      4'h7: return 4'h6;
      4'h8: return 4'hf;
      4'h9: return 4'h2;
      4'ha: return 4'hc;
      4'hb: return 4'h5;
      4'hc: return 4'ha;
      4'hd: return 4'h4;
      4'he: return 4'h3;
      default: return 4'h8;
    endcase
  endfunction

  localparam logic [3:0] LAMBDA = 4'h8;

  logic [7:0] composite;
  logic [3:0] high;
  logic [3:0] low;
  logic [3:0] norm;
  logic [3:0] norm_inverse;
  logic [7:0] inverse;

  // Into the composite field
  assign composite = linear_map(TO_COMPOSITE, data_in);
  assign high = composite[7:4];
  assign low = composite[3:0];

  // Inverse of high*x + low
  assign norm = gf16_multiply(gf16_multiply(high, high), LAMBDA) ^ gf16_multiply(high, low) ^ gf16_multiply(low, low);
  assign norm_inverse = gf16_inverse(norm);
  assign inverse = {gf16_multiply(high, norm_inverse), gf16_multiply(high ^ low, norm_inverse)};

  // Back to the polynomial basis with the affine map
  assign data_out = linear_map(FROM_COMPOSITE, inverse) ^ 8'h63;

endmodule
