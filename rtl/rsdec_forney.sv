// Forney error value by inversion and multiply

module rsdec_forney (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       frame_abort,
  input  logic       start,
  input  logic [7:0] numerator,
  input  logic [7:0] denominator,
  output logic       done,
  output logic [7:0] error_value
);

  logic       busy;
  logic [2:0] step;
  logic [7:0] power;
  logic [7:0] power_squared;
  logic [7:0] start_squared;
  logic [7:0] result;
  logic [7:0] held_numerator;
  logic [7:0] operand;
  logic [7:0] product;

  function automatic logic [7:0] square(input logic [7:0] value);
    logic [7:0] shifted;
    logic [7:0] sum;
    sum = 8'h00;
    shifted = 8'h01;
    for (int k = 0; k < 8; k++) begin
      if (value[k])
        sum = sum ^ shifted;
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? 8'h1d : 8'h00);
    end
    return sum;
  endfunction

  assign power_squared = square(power);
  assign start_squared = square(denominator);

  // Raise to 254 in six steps, then scale by the numerator
  assign operand = (step == 3'd6) ? held_numerator : power_squared;

  rsdec_gf_multiply u_multiply (
    .a       (result),
    .b       (operand),
    .product (product)
  );

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      busy <= 1'b0;
      done <= 1'b0;
      step <= 3'd0;
    end else begin
      done <= 1'b0;
      if (start && !busy) begin
        busy <= 1'b1;
        step <= 3'd0;
      end else if (busy) begin
        step <= step + 3'd1;
        if (step == 3'd6) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !busy) begin
      power <= start_squared;
      result <= start_squared;
      held_numerator <= numerator;
    end else if (busy) begin
      power <= power_squared;
      result <= product;
    end
  end

  assign error_value = result;

endmodule
