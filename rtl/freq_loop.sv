// Frequency loop filter

module freq_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               search_start,
  input  logic               angle_clear,
  input  logic               angle_record,
  input  logic               loop_update,
  input  logic               cfg_loop_enable,
  input  logic [3:0]         cfg_loop_shift,
  input  logic signed [11:0] theta,
  output logic [11:0]        held_angle,
  output logic [19:0]        freq_word
);

  logic signed [11:0] increment;

  // Apply the loop gain to the angle per repetition, which is twice the step per chip
  assign increment = theta >>> cfg_loop_shift;

  always_ff @(posedge clk) begin
    if (!rst_n || search_start)
      freq_word <= '0;
    else if (loop_update && cfg_loop_enable)
      freq_word <= freq_word + 20'(increment);
  end

  // Hold the negated angle of the last peak so that the CORDIC returns the difference.
  // theta is the angle of the peak minus the angle held here, so subtracting it gives
  // the negated angle of the new peak.
  always_ff @(posedge clk) begin
    if (!rst_n || search_start || angle_clear)
      held_angle <= '0;
    else if (angle_record || loop_update)
      held_angle <= held_angle - theta;
  end

endmodule
