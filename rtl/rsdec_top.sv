// RS(33,17) header decoder

module rsdec_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         frame_abort,
  input  logic         byte_valid,
  input  logic [7:0]   byte_data,
  output logic         result_valid,
  output logic [135:0] info_bytes,
  output logic [3:0]   corrected_count,
  output logic         uncorrectable
);

  logic         busy;
  logic         codeword_done;
  logic         info_byte;
  logic         syndrome_rotate;
  logic [127:0] ring;
  logic         locator_done;
  logic [4:0]   locator_length;
  logic [71:0]  locator;
  logic [63:0]  evaluator;
  logic         buffer_rotate;
  logic [7:0]   error_value;
  logic         search_done;
  logic         search_uncorrectable;

  // Take no bytes while a codeword is decoded
  rsdec_syndrome u_syndrome (
    .clk           (clk),
    .rst_n         (rst_n),
    .frame_abort   (frame_abort),
    .accept        (!(busy || codeword_done)),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .rotate        (syndrome_rotate),
    .codeword_done (codeword_done),
    .info_byte     (info_byte),
    .ring          (ring)
  );

  rsdec_buffer u_buffer (
    .clk         (clk),
    .receive     (info_byte),
    .byte_data   (byte_data),
    .rotate      (buffer_rotate),
    .error_value (error_value),
    .info_bytes  (info_bytes)
  );

  rsdec_berlekamp u_berlekamp (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_abort    (frame_abort),
    .start          (codeword_done),
    .ring           (ring),
    .rotate         (syndrome_rotate),
    .done           (locator_done),
    .locator_length (locator_length),
    .locator        (locator),
    .evaluator      (evaluator)
  );

  rsdec_chien u_chien (
    .clk            (clk),
    .rst_n          (rst_n),
    .frame_abort    (frame_abort),
    .start          (locator_done),
    .locator_length (locator_length),
    .locator        (locator),
    .evaluator      (evaluator),
    .rotate         (buffer_rotate),
    .error_value    (error_value),
    .done           (search_done),
    .uncorrectable  (search_uncorrectable)
  );

  // Mark the decoder busy from the final byte to the result
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort)
      busy <= 1'b0;
    else if (codeword_done)
      busy <= 1'b1;
    else if (search_done)
      busy <= 1'b0;
  end

  // Register the result
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      result_valid <= 1'b0;
      corrected_count <= 4'd0;
      uncorrectable <= 1'b0;
    end else begin
      result_valid <= search_done;
      if (search_done) begin
        uncorrectable <= search_uncorrectable;
        corrected_count <= search_uncorrectable ? 4'd0 : locator_length[3:0];
      end
    end
  end

endmodule
