// GF(256) multiplier

module rsdec_gf_multiply (
  input  logic [7:0] a,
  input  logic [7:0] b,
  output logic [7:0] product
);

  logic [7:0] shifted [8];

  // Form a times x^k modulo x^8+x^4+x^3+x^2+1
  always_comb begin
    shifted[0] = a;
    for (int k = 1; k < 8; k++) begin
      shifted[k] = {shifted[k-1][6:0], 1'b0} ^ (shifted[k-1][7] ? 8'h1d : 8'h00);
    end
  end

  // Sum the selected partial products
  always_comb begin
    product = 8'h00;
    for (int k = 0; k < 8; k++) begin
      if (b[k])
        product = product ^ shifted[k];
    end
  end

endmodule
