// RS information byte buffer

module rsdec_buffer (
  input  logic         clk,
  input  logic         receive,
  input  logic [7:0]   byte_data,
  input  logic         rotate,
  input  logic [7:0]   error_value,
  output logic [135:0] info_bytes
);

  logic [7:0] entry [17];

  // Shift bytes in at the top so that c_0 ends in entry 0
  always_ff @(posedge clk) begin
    if (receive || rotate) begin
      for (int k = 0; k < 16; k++)
        entry[k] <= entry[k+1];
      entry[16] <= receive ? byte_data : (entry[0] ^ error_value);
    end
  end

  always_comb begin
    for (int k = 0; k < 17; k++)
      info_bytes[8*k +: 8] = entry[k];
  end

endmodule
