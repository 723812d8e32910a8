// RS syndrome accumulator

module rsdec_syndrome (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_abort,
  input  logic         accept,
  input  logic         byte_valid,
  input  logic [7:0]   byte_data,
  input  logic         rotate,
  output logic         codeword_done,
  output logic         info_byte,
  output logic [127:0] ring
);

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int k = 0; k < exponent; k++)
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    return value;
  endfunction

  logic [5:0] byte_count;
  logic [7:0] syndrome [16];
  logic [15:0][7:0] scaled;
  logic       take;

  assign take = accept & byte_valid;
  assign info_byte = take & (byte_count < 6'd17);

  // Count bytes of the codeword
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort)
      byte_count <= 6'd0;
    else if (take)
      byte_count <= (byte_count == 6'd32) ? 6'd0 : byte_count + 6'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort)
      codeword_done <= 1'b0;
    else
      codeword_done <= take & (byte_count == 6'd32);
  end

  // Evaluate the received word at alpha^1 .. alpha^16 by Horner's rule
  for (genvar j = 0; j < 16; j++) begin : g_syndrome
    localparam logic [7:0] POWER = alpha_power(j + 1);

    rsdec_gf_multiply u_scale (
      .a       (syndrome[j]),
      .b       (POWER),
      .product (scaled[j])
    );

    // Start each codeword from zero without a separate clear
    always_ff @(posedge clk) begin
      if (take)
        syndrome[j] <= (byte_count == 6'd0) ? byte_data : (scaled[j] ^ byte_data);
      else if (rotate)
        syndrome[j] <= syndrome[(j + 1) % 16];
    end

    assign ring[8*j +: 8] = syndrome[j];
  end

endmodule
