// ------------------------------------------------------------------------------
// rbe_gf_mul.sv
// Byte-wise GF(2^8) multiply by one coefficient
// ------------------------------------------------------------------------------

module rbe_gf_mul #(
  parameter int BYTES = 8
) (
  input  logic [8*BYTES-1:0] data,
  input  logic [7:0]         coef,
  output logic [8*BYTES-1:0] product
);

  // ---------------------------------------------------------------- coefficient times x^j
  // Polynomial x^8 + x^4 + x^3 + x^2 + 1, so a carry out of bit 7 folds back as 0x1D.
  logic [7:0] power [8];

  always_comb begin
    power[0] = coef;
    for (int j = 1; j < 8; j++) begin
      power[j] = {power[j-1][6:0], 1'b0} ^ (power[j-1][7] ? 8'h1D : 8'h00);
    end
  end

  // ---------------------------------------------------------------- partial products
  always_comb begin
    product = '0;
    for (int b = 0; b < BYTES; b++) begin
      for (int j = 0; j < 8; j++) begin
        product[8*b +: 8] = product[8*b +: 8] ^ (data[8*b + j] ? power[j] : 8'h00);
      end
    end
  end

endmodule
