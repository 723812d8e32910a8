// Lane alignment and pairing

module lane_pair (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [12:0] i_word,
  input  logic        i_empty,
  input  logic        i_overflow,
  input  logic [12:0] q_word,
  input  logic        q_empty,
  input  logic        q_overflow,
  output logic        i_pop,
  output logic        q_pop,
  output logic        flush,
  output logic        pair_valid,
  output logic [5:0]  pair_chip0_i,
  output logic [5:0]  pair_chip0_q,
  output logic [5:0]  pair_chip1_i,
  output logic [5:0]  pair_chip1_q,
  output logic        overflow_event,
  output logic        pairing_error_event
);

  logic i_armed;
  logic q_armed;
  logic i_ready;
  logic q_ready;
  logic i_valid;
  logic q_valid;
  logic pairing;
  logic pair_pop;
  logic pairing_error;
  logic i_rising;
  logic q_rising;

  assign i_valid = i_word[12];
  assign q_valid = q_word[12];
  assign flush = i_overflow || q_overflow;

  // Pop both lanes together once both hold their first valid word
  assign pairing = i_ready && q_ready;
  assign pair_pop = pairing && !i_empty && !q_empty && !flush;
  assign pairing_error = pair_pop && (i_valid != q_valid);

  // Drop each lane alone until valid rises, then keep that word at the head
  assign i_rising = !i_ready && !i_empty && i_valid && i_armed;
  assign q_rising = !q_ready && !q_empty && q_valid && q_armed;
  assign i_pop = !flush && (pair_pop || (!i_ready && !i_empty && !i_rising));
  assign q_pop = !flush && (pair_pop || (!q_ready && !q_empty && !q_rising));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i_armed <= 1'b0;
      q_armed <= 1'b0;
      i_ready <= 1'b0;
      q_ready <= 1'b0;
    end else if (flush || pairing_error) begin
      i_armed <= 1'b0;
      q_armed <= 1'b0;
      i_ready <= 1'b0;
      q_ready <= 1'b0;
    end else begin
      if (!i_ready && !i_empty) begin
        i_armed <= !i_valid;
        i_ready <= i_rising;
      end
      if (!q_ready && !q_empty) begin
        q_armed <= !q_valid;
        q_ready <= q_rising;
      end
    end
  end

  // Register the pair and the events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      overflow_event <= 1'b0;
      pairing_error_event <= 1'b0;
    end else begin
      pair_valid <= pair_pop && i_valid && q_valid;
      overflow_event <= flush;
      pairing_error_event <= pairing_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_chip0_i <= '0;
      pair_chip0_q <= '0;
      pair_chip1_i <= '0;
      pair_chip1_q <= '0;
    end else if (pair_pop) begin
      pair_chip0_i <= i_word[5:0];
      pair_chip0_q <= q_word[5:0];
      pair_chip1_i <= i_word[11:6];
      pair_chip1_q <= q_word[11:6];
    end
  end

endmodule
