// ----------------------------------------------------------------------------
// rsd_gf_mul.sv  General GF(2^10) multiplier
// ----------------------------------------------------------------------------

module rsd_gf_mul (
  input  logic [9:0] a,
  input  logic [9:0] b,
  output logic [9:0] p
);

  localparam logic [18:0] FIELD_POLY = 19'h00409;

  logic [18:0] product;

  always_comb begin
    // Carry-free partial products
    product = '0;
    for (int n = 0; n < 10; n++) begin
      product = product ^ ({19{b[n]}} & ({9'd0, a} << n));
    end

    // Reduction by x^10 + x^3 + 1, top term first
    for (int n = 18; n >= 10; n--) begin
      product = product ^ ({19{product[n]}} & (FIELD_POLY << (n - 10)));
    end
  end

  assign p = product[9:0];

endmodule
