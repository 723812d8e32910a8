// Golay pair correlator

module golay_correlator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        corr_hold,
  input  logic        derot_valid,
  input  logic [15:0] derot_index,
  input  logic        derot_restart,
  input  logic [7:0]  derot_stamp,
  input  logic [7:0]  derot_chip0_i,
  input  logic [7:0]  derot_chip0_q,
  input  logic [7:0]  derot_chip1_i,
  input  logic [7:0]  derot_chip1_q,
  output logic        corr_valid,
  output logic [15:0] corr_index,
  output logic        corr_restart,
  output logic [7:0]  corr_stamp,
  output logic [14:0] corr_a0_i,
  output logic [14:0] corr_a0_q,
  output logic [14:0] corr_a1_i,
  output logic [14:0] corr_a1_q,
  output logic [14:0] corr_b0_i,
  output logic [14:0] corr_b0_q,
  output logic [14:0] corr_b1_i,
  output logic [14:0] corr_b1_q,
  output logic [13:0] corr_h0_i,
  output logic [13:0] corr_h0_q,
  output logic [13:0] corr_h1_i,
  output logic [13:0] corr_h1_q
);

  logic        take;
  logic        hold_seen;
  logic        first_valid;
  logic        second_valid;
  logic        first_clock;
  logic        second_clock;
  logic        third_clock;
  logic [15:0] first_index;
  logic [15:0] second_index;
  logic        first_restart;
  logic        second_restart;
  logic [7:0]  first_stamp;
  logic [7:0]  second_stamp;

  // Accept a pair only while the correlator runs
  assign take = derot_valid & !corr_hold;

  // Mark the first pair after any held cycle as a restart
  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_seen <= 1'b0;
    else if (corr_hold)
      hold_seen <= 1'b1;
    else if (derot_valid)
      hold_seen <= 1'b0;
  end

  // Drop pairs in flight when the hold rises
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      corr_valid <= 1'b0;
    end else begin
      first_valid <= take;
      second_valid <= first_valid & !corr_hold;
      corr_valid <= second_valid & !corr_hold;
    end
  end

  // Clock each pipeline group only when it holds a pair
  clock_gate u_first_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid & !corr_hold),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid & !corr_hold),
    .test_enable (scan_en),
    .gated_clk   (third_clock)
  );

  always_ff @(posedge first_clock) begin
    first_index <= derot_index;
    first_restart <= derot_restart | hold_seen;
    first_stamp <= derot_stamp;
  end

  always_ff @(posedge second_clock) begin
    second_index <= first_index;
    second_restart <= first_restart;
    second_stamp <= first_stamp;
  end

  always_ff @(posedge third_clock) begin
    corr_index <= second_index;
    corr_restart <= second_restart;
    corr_stamp <= second_stamp;
  end

  // Build one stage chain for I and one for Q
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [7:0]  chip_even;
    logic signed [7:0]  chip_odd;
    logic signed [8:0]  a1_even, a1_odd, b1_even, b1_odd;
    logic signed [9:0]  a2_even, a2_odd, b2_even, b2_odd;
    logic signed [10:0] a3_even, a3_odd, b3_even, b3_odd;
    logic signed [10:0] a3_even_q, a3_odd_q, b3_even_q, b3_odd_q;
    logic signed [11:0] a4_even, a4_odd, b4_even, b4_odd;
    logic signed [12:0] a5_even, a5_odd, b5_even, b5_odd;
    logic signed [12:0] a5_even_q, a5_odd_q, b5_even_q, b5_odd_q;
    logic signed [13:0] a6_even, a6_odd, b6_even, b6_odd;
    logic signed [14:0] a7_even, a7_odd, b7_even, b7_odd;
    logic signed [14:0] a7_even_q, a7_odd_q, b7_even_q, b7_odd_q;
    logic signed [13:0] h7_even, h7_odd;
    logic signed [13:0] h7_even_q, h7_odd_q;

    assign chip_even = (part == 0) ? derot_chip0_i : derot_chip0_q;
    assign chip_odd = (part == 0) ? derot_chip1_i : derot_chip1_q;

    // Stages 1 to 3
    golay_stage #(.WIDTH(8), .DELAY(1), .A_DELAYED_SIGN(-1), .A_DIRECT_SIGN(1), .B_DELAYED_SIGN(1), .B_DIRECT_SIGN(1)) u_stage1 (
      .clk (first_clock), .a_even (chip_even), .a_odd (chip_odd), .b_even (chip_even), .b_odd (chip_odd),
      .a_even_out (a1_even), .a_odd_out (a1_odd), .b_even_out (b1_even), .b_odd_out (b1_odd),
      .a_even_delayed (), .a_odd_delayed ());

    golay_stage #(.WIDTH(9), .DELAY(8), .A_DELAYED_SIGN(1), .A_DIRECT_SIGN(1), .B_DELAYED_SIGN(-1), .B_DIRECT_SIGN(1)) u_stage2 (
      .clk (first_clock), .a_even (a1_even), .a_odd (a1_odd), .b_even (b1_even), .b_odd (b1_odd),
      .a_even_out (a2_even), .a_odd_out (a2_odd), .b_even_out (b2_even), .b_odd_out (b2_odd),
      .a_even_delayed (), .a_odd_delayed ());

    golay_stage #(.WIDTH(10), .DELAY(2), .A_DELAYED_SIGN(1), .A_DIRECT_SIGN(1), .B_DELAYED_SIGN(1), .B_DIRECT_SIGN(-1)) u_stage3 (
      .clk (first_clock), .a_even (a2_even), .a_odd (a2_odd), .b_even (b2_even), .b_odd (b2_odd),
      .a_even_out (a3_even), .a_odd_out (a3_odd), .b_even_out (b3_even), .b_odd_out (b3_odd),
      .a_even_delayed (), .a_odd_delayed ());

    always_ff @(posedge first_clock) begin
      a3_even_q <= a3_even;
      a3_odd_q <= a3_odd;
      b3_even_q <= b3_even;
      b3_odd_q <= b3_odd;
    end

    // Stages 4 and 5
    golay_stage #(.WIDTH(11), .DELAY(4), .A_DELAYED_SIGN(-1), .A_DIRECT_SIGN(1), .B_DELAYED_SIGN(1), .B_DIRECT_SIGN(1)) u_stage4 (
      .clk (second_clock), .a_even (a3_even_q), .a_odd (a3_odd_q), .b_even (b3_even_q), .b_odd (b3_odd_q),
      .a_even_out (a4_even), .a_odd_out (a4_odd), .b_even_out (b4_even), .b_odd_out (b4_odd),
      .a_even_delayed (), .a_odd_delayed ());

    golay_stage #(.WIDTH(12), .DELAY(16), .A_DELAYED_SIGN(1), .A_DIRECT_SIGN(-1), .B_DELAYED_SIGN(1), .B_DIRECT_SIGN(1)) u_stage5 (
      .clk (second_clock), .a_even (a4_even), .a_odd (a4_odd), .b_even (b4_even), .b_odd (b4_odd),
      .a_even_out (a5_even), .a_odd_out (a5_odd), .b_even_out (b5_even), .b_odd_out (b5_odd),
      .a_even_delayed (), .a_odd_delayed ());

    always_ff @(posedge second_clock) begin
      a5_even_q <= a5_even;
      a5_odd_q <= a5_odd;
      b5_even_q <= b5_even;
      b5_odd_q <= b5_odd;
    end

    // Stages 6 and 7
    golay_stage #(.WIDTH(13), .DELAY(32), .A_DELAYED_SIGN(1), .A_DIRECT_SIGN(-1), .B_DELAYED_SIGN(1), .B_DIRECT_SIGN(1)) u_stage6 (
      .clk (third_clock), .a_even (a5_even_q), .a_odd (a5_odd_q), .b_even (b5_even_q), .b_odd (b5_odd_q),
      .a_even_out (a6_even), .a_odd_out (a6_odd), .b_even_out (b6_even), .b_odd_out (b6_odd),
      .a_even_delayed (), .a_odd_delayed ());

    golay_stage #(.WIDTH(14), .DELAY(64), .A_DELAYED_SIGN(1), .A_DIRECT_SIGN(-1), .B_DELAYED_SIGN(1), .B_DIRECT_SIGN(1)) u_stage7 (
      .clk (third_clock), .a_even (a6_even), .a_odd (a6_odd), .b_even (b6_even), .b_odd (b6_odd),
      .a_even_out (a7_even), .a_odd_out (a7_odd), .b_even_out (b7_even), .b_odd_out (b7_odd),
      .a_even_delayed (h7_even), .a_odd_delayed (h7_odd));

    always_ff @(posedge third_clock) begin
      a7_even_q <= a7_even;
      a7_odd_q <= a7_odd;
      b7_even_q <= b7_even;
      b7_odd_q <= b7_odd;
      h7_even_q <= h7_even;
      h7_odd_q <= h7_odd;
    end
  end

  assign corr_a0_i = g_part[0].a7_even_q;
  assign corr_a1_i = g_part[0].a7_odd_q;
  assign corr_b0_i = g_part[0].b7_even_q;
  assign corr_b1_i = g_part[0].b7_odd_q;
  assign corr_a0_q = g_part[1].a7_even_q;
  assign corr_a1_q = g_part[1].a7_odd_q;
  assign corr_b0_q = g_part[1].b7_even_q;
  assign corr_b1_q = g_part[1].b7_odd_q;

  // The delayed term of stage 7 is the correlation of the older half of the window
  assign corr_h0_i = g_part[0].h7_even_q;
  assign corr_h1_i = g_part[0].h7_odd_q;
  assign corr_h0_q = g_part[1].h7_even_q;
  assign corr_h1_q = g_part[1].h7_odd_q;

endmodule
