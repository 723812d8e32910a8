// Sliding Golay-64 despreader for one real component

module rake_correlator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               clear,
  input  logic               chip_valid,
  input  logic signed [7:0]  chip_even,
  input  logic signed [7:0]  chip_odd,
  output logic               despread_valid,
  output logic signed [13:0] despread_even,
  output logic signed [13:0] despread_odd
);

  logic               input_valid;
  logic               middle_valid;
  logic               input_clk;
  logic               middle_clk;
  logic signed [7:0]  input_even;
  logic signed [7:0]  input_odd;

  logic signed [8:0]  a1_even, a1_odd, b1_even, b1_odd;
  logic signed [9:0]  a2_even, a2_odd, b2_even, b2_odd;
  logic signed [10:0] a3_even, a3_odd, b3_even, b3_odd;
  logic signed [10:0] a3_even_held, a3_odd_held, b3_even_held, b3_odd_held;
  logic signed [11:0] a4_even, a4_odd, b4_even, b4_odd;
  logic signed [12:0] a5_even, a5_odd, b5_even, b5_odd;
  logic signed [13:0] a6_even, a6_odd, b6_even, b6_odd;

  // Track valid pairs through the two register stages
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      input_valid <= 1'b0;
      middle_valid <= 1'b0;
      despread_valid <= 1'b0;
    end else begin
      input_valid <= chip_valid;
      middle_valid <= input_valid;
      despread_valid <= middle_valid;
    end
  end

  // Register data every cycle; the valid flags mark real pairs
  always_ff @(posedge clk) begin
    input_even <= chip_even;
    input_odd <= chip_odd;
  end

  // Shift the delay lines only on real pairs, by gating their clocks
  // rather than by enables, to avoid a multiplexer on every delay flop
  clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  clock_gate u_middle_gate (
    .clk         (clk),
    .enable      (middle_valid),
    .test_enable (scan_en),
    .gated_clk   (middle_clk)
  );

  // Run stages 1 to 3 on the input pair
  rake_golay_stage #(.DELAY(1), .WEIGHT(-1), .WIDTH(8)) u_stage1 (
    .shift_clk   (input_clk),
    .a_even      (input_even),
    .a_odd       (input_odd),
    .b_even      (input_even),
    .b_odd       (input_odd),
    .next_a_even (a1_even),
    .next_a_odd  (a1_odd),
    .next_b_even (b1_even),
    .next_b_odd  (b1_odd)
  );

  rake_golay_stage #(.DELAY(8), .WEIGHT(-1), .WIDTH(9)) u_stage2 (
    .shift_clk   (input_clk),
    .a_even      (a1_even),
    .a_odd       (a1_odd),
    .b_even      (b1_even),
    .b_odd       (b1_odd),
    .next_a_even (a2_even),
    .next_a_odd  (a2_odd),
    .next_b_even (b2_even),
    .next_b_odd  (b2_odd)
  );

  rake_golay_stage #(.DELAY(2), .WEIGHT(-1), .WIDTH(10)) u_stage3 (
    .shift_clk   (input_clk),
    .a_even      (a2_even),
    .a_odd       (a2_odd),
    .b_even      (b2_even),
    .b_odd       (b2_odd),
    .next_a_even (a3_even),
    .next_a_odd  (a3_odd),
    .next_b_even (b3_even),
    .next_b_odd  (b3_odd)
  );

  // Register between stages 3 and 4 to break the adder chain
  always_ff @(posedge clk) begin
    a3_even_held <= a3_even;
    a3_odd_held <= a3_odd;
    b3_even_held <= b3_even;
    b3_odd_held <= b3_odd;
  end

  // Run stages 4 to 6 on the held pair
  rake_golay_stage #(.DELAY(4), .WEIGHT(-1), .WIDTH(11)) u_stage4 (
    .shift_clk   (middle_clk),
    .a_even      (a3_even_held),
    .a_odd       (a3_odd_held),
    .b_even      (b3_even_held),
    .b_odd       (b3_odd_held),
    .next_a_even (a4_even),
    .next_a_odd  (a4_odd),
    .next_b_even (b4_even),
    .next_b_odd  (b4_odd)
  );

  rake_golay_stage #(.DELAY(16), .WEIGHT(1), .WIDTH(12)) u_stage5 (
    .shift_clk   (middle_clk),
    .a_even      (a4_even),
    .a_odd       (a4_odd),
    .b_even      (b4_even),
    .b_odd       (b4_odd),
    .next_a_even (a5_even),
    .next_a_odd  (a5_odd),
    .next_b_even (b5_even),
    .next_b_odd  (b5_odd)
  );

  // Full-scale chips of 127 reach 8128, which fits 14 bits
  rake_golay_stage #(.DELAY(32), .WEIGHT(-1), .WIDTH(13)) u_stage6 (
    .shift_clk   (middle_clk),
    .a_even      (a5_even),
    .a_odd       (a5_odd),
    .b_even      (b5_even),
    .b_odd       (b5_odd),
    .next_a_even (a6_even),
    .next_a_odd  (a6_odd),
    .next_b_even (b6_even),
    .next_b_odd  (b6_odd)
  );

  always_ff @(posedge clk) begin
    despread_even <= a6_even;
    despread_odd <= a6_odd;
  end

endmodule
