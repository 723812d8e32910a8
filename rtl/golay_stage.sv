// Golay correlator stage

module golay_stage #(
  parameter int WIDTH = 8,
  parameter int DELAY = 1,
  parameter int A_DELAYED_SIGN = 1,
  parameter int A_DIRECT_SIGN = 1,
  parameter int B_DELAYED_SIGN = 1,
  parameter int B_DIRECT_SIGN = 1
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] a_even,
  input  logic signed [WIDTH-1:0] a_odd,
  input  logic signed [WIDTH-1:0] b_even,
  input  logic signed [WIDTH-1:0] b_odd,
  output logic signed [WIDTH:0]   a_even_out,
  output logic signed [WIDTH:0]   a_odd_out,
  output logic signed [WIDTH:0]   b_even_out,
  output logic signed [WIDTH:0]   b_odd_out,
  output logic signed [WIDTH-1:0] a_even_delayed,
  output logic signed [WIDTH-1:0] a_odd_delayed
);

  logic signed [WIDTH-1:0] delayed_even;
  logic signed [WIDTH-1:0] delayed_odd;

  function automatic logic signed [WIDTH:0] combine(
    input logic signed [WIDTH-1:0] delayed,
    input logic signed [WIDTH-1:0] direct,
    input int                      delayed_sign,
    input int                      direct_sign
  );
    if (delayed_sign > 0 && direct_sign > 0)
      return delayed + direct;
    else if (delayed_sign > 0)
      return delayed - direct;
    else
      return direct - delayed;
  endfunction

  // Delay the a path by DELAY chips across both phases
  if (DELAY == 1) begin : g_odd_delay
    logic signed [WIDTH-1:0] last_odd;

    always_ff @(posedge clk)
      last_odd <= a_odd;

    assign delayed_even = last_odd;
    assign delayed_odd = a_even;
  end else begin : g_even_delay
    localparam int PAIRS = DELAY / 2;
    logic signed [WIDTH-1:0] line_even [PAIRS];
    logic signed [WIDTH-1:0] line_odd  [PAIRS];

    always_ff @(posedge clk) begin
      line_even[0] <= a_even;
      line_odd[0] <= a_odd;
      for (int tap = 1; tap < PAIRS; tap++) begin
        line_even[tap] <= line_even[tap-1];
        line_odd[tap] <= line_odd[tap-1];
      end
    end

    assign delayed_even = line_even[PAIRS-1];
    assign delayed_odd = line_odd[PAIRS-1];
  end

  assign a_even_delayed = delayed_even;
  assign a_odd_delayed = delayed_odd;

  // Form the sum and difference, keeping a stored sign that saves a negation
  assign a_even_out = combine(delayed_even, b_even, A_DELAYED_SIGN, A_DIRECT_SIGN);
  assign a_odd_out = combine(delayed_odd, b_odd, A_DELAYED_SIGN, A_DIRECT_SIGN);
  assign b_even_out = combine(delayed_even, b_even, B_DELAYED_SIGN, B_DIRECT_SIGN);
  assign b_odd_out = combine(delayed_odd, b_odd, B_DELAYED_SIGN, B_DIRECT_SIGN);

endmodule
