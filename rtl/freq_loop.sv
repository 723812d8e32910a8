// Frequency loop filter

module freq_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               search_start,
  input  logic               angle_clear,
  input  logic               angle_record,
  input  logic               loop_update,
  input  logic               loop_first,
  input  logic               loop_second,
  input  logic               cfg_loop_enable,
  input  logic [3:0]         cfg_loop_shift,
  input  logic signed [11:0] theta,
  output logic [11:0]        held_angle,
  output logic [19:0]        freq_word
);

  logic signed [12:0] increment;
  logic signed [12:0] applied;
  logic signed [12:0] previous;
  logic signed [11:0] step;
  logic signed [13:0] advance;
  logic               predict;
  logic               correct;

  // Take the whole measured offset first, half of it next, then the configured share.
  // theta is the angle per repetition, so 2 theta is the whole correction.
  always_comb begin
    if (!cfg_loop_enable)
      increment = '0;
    else if (loop_first)
      increment = 13'(theta) <<< 1;
    else if (loop_second)
      increment = 13'(theta);
    else
      increment = 13'(theta >>> cfg_loop_shift);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search_start)
      freq_word <= '0;
    else if (loop_update)
      freq_word <= freq_word + 20'(increment);
  end

  // Keep the last two increments, whose effect the next step still shows
  always_ff @(posedge clk) begin
    if (!rst_n || search_start || angle_clear || angle_record) begin
      applied <= '0;
      previous <= '0;
    end else if (loop_update) begin
      applied <= increment;
      previous <= applied;
    end
  end

  // The update lands about 25 chips into the next repetition's first half, so that half and the
  // one before it each see part of it. The next angle is predicted as this peak's advanced over
  // a repetition by 0.906 of the new increment and 0.039 of the one before.
  always_ff @(posedge clk) begin
    if (!rst_n || search_start || angle_clear) begin
      predict <= 1'b0;
      correct <= 1'b0;
    end else begin
      predict <= loop_update;
      correct <= predict;
    end
    if (loop_update)
      step <= theta;
    if (predict)
      advance <= 14'(applied) - 14'(applied >>> 4) - 14'(applied >>> 5) + 14'(previous >>> 5)
                 + 14'(previous >>> 7) + 14'sd1;
  end

  // Hold the negated angle that the next peak is expected to have, so that the CORDIC returns
  // the step that the loop has not yet corrected
  always_ff @(posedge clk) begin
    if (!rst_n || search_start || angle_clear)
      held_angle <= '0;
    else if (angle_record)
      held_angle <= held_angle - theta;
    else if (correct)
      held_angle <= held_angle - step - 12'(advance >>> 1);
  end

endmodule
