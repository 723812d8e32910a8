// Stream origin phase

module sync_stream_phase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic        sfd_decision,
  input  logic        loop_update,
  input  logic [15:0] peak_index,
  input  logic [19:0] accumulator,
  input  logic [15:0] chip_count,
  input  logic [19:0] freq_word,
  output logic        sfd_found,
  output logic [15:0] sfd_index,
  output logic [19:0] stream_phase
);

  localparam logic [15:0] PREAMBLE = 16'd31;

  logic        decided;
  logic        busy;
  logic        finishing;
  logic [2:0]  step_count;
  logic [7:0]  distance;
  logic [19:0] product;
  logic [19:0] snapshot;
  logic [19:0] step;
  logic [15:0] chip_distance;
  logic        update_seen;
  logic [15:0] update_chip;

  // Measure from the chip at the accumulator back to chip T0 + 1 - 32
  assign step = freq_word + 20'h40000;
  assign chip_distance = chip_count - peak_index + PREAMBLE;

  always_ff @(posedge clk) begin
    if (!rst_n || search_start) begin
      decided <= 1'b0;
      busy <= 1'b0;
      finishing <= 1'b0;
      sfd_found <= 1'b0;
    end else begin
      // Take the decision a cycle late so that its wide capture enable starts from a register
      decided <= sfd_decision;
      finishing <= busy && step_count == 3'd7;
      sfd_found <= finishing;
      if (decided)
        busy <= 1'b1;
      else if (busy && step_count == 3'd7)
        busy <= 1'b0;
    end
  end

  // Multiply the distance by the frozen step, one bit per cycle from the top
  always_ff @(posedge clk) begin
    if (decided) begin
      step_count <= 3'd0;
      distance <= chip_distance[7:0];
      product <= '0;
      snapshot <= accumulator;
      sfd_index <= peak_index;
    end else if (busy) begin
      step_count <= step_count + 3'd1;
      distance <= {distance[6:0], 1'b0};
      product <= {product[18:0], 1'b0} + (distance[7] ? step : 20'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (finishing)
      stream_phase <= snapshot - product;
  end

  // Check that the distance fits and that the word was frozen from chip T0 - 64
  always_ff @(posedge clk) begin
    update_seen <= loop_update;
    if (update_seen)
      update_chip <= chip_count;
    if (rst_n && !search_start && decided) begin
      assert (chip_distance < 16'd256)
        else $error("stream origin lies %0d chips behind the accumulator", chip_distance);
      assert ($signed(peak_index - update_chip) >= 64)
        else $error("frequency word changed at chip %0d, later than T0 - 64", update_chip);
    end
  end

endmodule
