// AES S-box computed in the composite field GF((2^4)^2)
//
// The byte is mapped into GF(16)[x]/(x^2 + x + lambda), inverted there with
// one GF(16) inversion and three multiplications, and mapped back with the
// affine transform folded into the output matrix. GF(16) is GF(4)[z]/(z^2 +
// z + phi) with phi = y, and GF(4) is GF(2)[y]/(y^2 + y + 1). We use
// lambda = y.z (code 4'b1000) and map the AES generator onto the root 8'h7a,
// the choice with the fewest terms in the two matrices.
module txg_aes_sbox (
  input  wire [7:0] in,
  output wire [7:0] out
);

  function [1:0] gf4_mul;
    input [1:0] a;
    input [1:0] b;
    reg high;
    reg low;
    begin
      high = a[1] & b[1];
      low = a[0] & b[0];
      gf4_mul = {((a[1] ^ a[0]) & (b[1] ^ b[0])) ^ low, high ^ low};
    end
  endfunction

  function [1:0] gf4_square;
    input [1:0] a;
    begin
      gf4_square = {a[1], a[1] ^ a[0]};
    end
  endfunction

  function [1:0] gf4_scale_phi;
    input [1:0] a;
    begin
      gf4_scale_phi = {a[1] ^ a[0], a[1]};
    end
  endfunction

  function [3:0] gf16_mul;
    input [3:0] a;
    input [3:0] b;
    reg [1:0] high;
    reg [1:0] low;
    reg [1:0] middle;
    begin
      high = gf4_mul(a[3:2], b[3:2]);
      low = gf4_mul(a[1:0], b[1:0]);
      middle = gf4_mul(a[3:2] ^ a[1:0], b[3:2] ^ b[1:0]);
      gf16_mul = {middle ^ low, gf4_scale_phi(high) ^ low};
    end
  endfunction

  function [3:0] gf16_square;
    input [3:0] a;
    begin
      gf16_square = {a[3], a[3] ^ a[2], a[2] ^ a[1], a[3] ^ a[1] ^ a[0]};
    end
  endfunction

  function [3:0] gf16_square_scale_lambda;
    input [3:0] a;
    begin
      gf16_square_scale_lambda = {a[3] ^ a[0], a[3] ^ a[2] ^ a[1], a[3] ^ a[2], a[2]};
    end
  endfunction

  // GF(4) inversion is squaring
  function [3:0] gf16_inverse;
    input [3:0] a;
    reg [1:0] norm;
    reg [1:0] norm_inverse;
    begin
      norm = gf4_scale_phi(gf4_square(a[3:2])) ^ gf4_mul(a[3:2], a[1:0]) ^ gf4_square(a[1:0]);
      norm_inverse = gf4_square(norm);
      gf16_inverse = {gf4_mul(a[3:2], norm_inverse), gf4_mul(a[3:2] ^ a[1:0], norm_inverse)};
    end
  endfunction

  // into the composite basis
  wire [7:0] mapped;

  assign mapped[7] = in[7] ^ in[5];
  assign mapped[6] = in[6] ^ in[5] ^ in[4] ^ in[3] ^ in[2] ^ in[1];
  assign mapped[5] = in[6] ^ in[5] ^ in[4] ^ in[1];
  assign mapped[4] = in[7] ^ in[5] ^ in[1];
  assign mapped[3] = in[7] ^ in[6] ^ in[3] ^ in[1];
  assign mapped[2] = in[5] ^ in[2];
  assign mapped[1] = in[7] ^ in[6] ^ in[1];
  assign mapped[0] = in[2] ^ in[0];

  // inversion in GF((2^4)^2)
  wire [3:0] upper = mapped[7:4];
  wire [3:0] lower = mapped[3:0];
  wire [3:0] norm = gf16_square_scale_lambda(upper) ^ gf16_mul(upper, lower) ^ gf16_square(lower);
  wire [3:0] norm_inverse = gf16_inverse(norm);
  wire [7:0] inverse = {gf16_mul(upper, norm_inverse), gf16_mul(upper ^ lower, norm_inverse)};

  // back to the AES basis with the affine transform, constant 8'h63
  assign out[7] = inverse[6] ^ inverse[4] ^ inverse[2];
  assign out[6] = ~(inverse[7] ^ inverse[6] ^ inverse[4]);
  assign out[5] = ~(inverse[5] ^ inverse[4] ^ inverse[3] ^ inverse[2]);
  assign out[4] = inverse[5] ^ inverse[4] ^ inverse[3] ^ inverse[0];
  assign out[3] = inverse[6] ^ inverse[5] ^ inverse[4] ^ inverse[2] ^ inverse[0];
  assign out[2] = inverse[1] ^ inverse[0];
  assign out[1] = ~(inverse[2] ^ inverse[1] ^ inverse[0]);
  assign out[0] = ~(inverse[5] ^ inverse[4] ^ inverse[2] ^ inverse[0]);

endmodule
