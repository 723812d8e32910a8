// One stage of the Golay-64 matched filter

module rake_golay_stage #(
  parameter int DELAY = 1,
  parameter int WEIGHT = -1,
  parameter int WIDTH = 8
) (
  input  logic                    shift_clk,
  input  logic signed [WIDTH-1:0] a_even,
  input  logic signed [WIDTH-1:0] a_odd,
  input  logic signed [WIDTH-1:0] b_even,
  input  logic signed [WIDTH-1:0] b_odd,
  output logic signed [WIDTH:0]   next_a_even,
  output logic signed [WIDTH:0]   next_a_odd,
  output logic signed [WIDTH:0]   next_b_even,
  output logic signed [WIDTH:0]   next_b_odd
);

  logic signed [WIDTH-1:0] delayed_even;
  logic signed [WIDTH-1:0] delayed_odd;

  // Delay the a branch by DELAY chips, two chips a clock
  if (DELAY == 1) begin : g_single
    logic signed [WIDTH-1:0] held_odd;

    always_ff @(posedge shift_clk) begin
      held_odd <= a_odd;
    end

    assign delayed_even = held_odd;
    assign delayed_odd = a_even;
  end else begin : g_line
    logic signed [WIDTH-1:0] line_even [DELAY/2];
    logic signed [WIDTH-1:0] line_odd [DELAY/2];

    always_ff @(posedge shift_clk) begin
      line_even[0] <= a_even;
      line_odd[0] <= a_odd;
      for (int k = 1; k < DELAY/2; k++) begin
        line_even[k] <= line_even[k-1];
        line_odd[k] <= line_odd[k-1];
      end
    end

    assign delayed_even = line_even[DELAY/2-1];
    assign delayed_odd = line_odd[DELAY/2-1];
  end

  // Combine the delayed a branch with the b branch
  if (WEIGHT > 0) begin : g_plus
    assign next_a_even = delayed_even + b_even;
    assign next_a_odd = delayed_odd + b_odd;
    assign next_b_even = delayed_even - b_even;
    assign next_b_odd = delayed_odd - b_odd;
  end else begin : g_minus
    assign next_a_even = b_even - delayed_even;
    assign next_a_odd = b_odd - delayed_odd;
    assign next_b_even = -delayed_even - b_even;
    assign next_b_odd = -delayed_odd - b_odd;
  end

endmodule
