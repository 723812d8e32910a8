// Strongest-tap finger selection

module chest_finger_select #(
  parameter int FINGERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  clear,
  input  logic                  tap_valid,
  input  logic [5:0]            tap_address,
  input  logic [63:0]           tap_data,
  input  logic                  tap_final,

  output logic                  fingers_valid,
  output logic [FINGERS*7-1:0]  finger_tap,
  output logic [FINGERS*12-1:0] finger_h_i,
  output logic [FINGERS*12-1:0] finger_h_q
);

  // Candidate stage
  logic        candidate_valid;
  logic        candidate_final;
  logic [5:0]  candidate_address;
  logic [16:0] even_magnitude;
  logic [16:0] odd_magnitude;
  logic [11:0] even_h_i;
  logic [11:0] even_h_q;
  logic [11:0] odd_h_i;
  logic [11:0] odd_h_q;

  // Ranked list, strongest first
  logic                entry_valid     [FINGERS];
  logic [16:0]         entry_magnitude [FINGERS];
  logic [6:0]          entry_tap       [FINGERS];
  logic [11:0]         entry_h_i       [FINGERS];
  logic [11:0]         entry_h_q       [FINGERS];

  logic gated_clk;

  // Gate the candidate stage outside the final window
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Form the magnitudes of both taps
  always_ff @(posedge gated_clk) begin
    candidate_address <= tap_address;
    even_magnitude    <= 17'(magnitude(tap_data[15:0]))  + 17'(magnitude(tap_data[31:16]));
    odd_magnitude     <= 17'(magnitude(tap_data[47:32])) + 17'(magnitude(tap_data[63:48]));
    even_h_i          <= tap_data[15:4];
    even_h_q          <= tap_data[31:20];
    odd_h_i           <= tap_data[47:36];
    odd_h_q           <= tap_data[63:52];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      candidate_valid <= 1'b0;
      candidate_final <= 1'b0;
      fingers_valid   <= 1'b0;
    end else begin
      candidate_valid <= tap_valid;
      candidate_final <= tap_valid & tap_final;
      fingers_valid   <= candidate_final;
    end
  end

  // Compare both candidates against every entry
  logic [FINGERS-1:0] even_beats;
  logic [FINGERS-1:0] odd_beats;
  logic               even_first;

  assign even_first = even_magnitude >= odd_magnitude;

  always_comb begin
    for (int j = 0; j < FINGERS; j++) begin
      even_beats[j] = !entry_valid[j] || (even_magnitude > entry_magnitude[j]);
      odd_beats[j]  = !entry_valid[j] || (odd_magnitude > entry_magnitude[j]);
    end
  end

  // Rank positions from the thermometer codes, one bit per list position
  logic [FINGERS:0] even_below;
  logic [FINGERS:0] odd_below;

  always_comb begin
    for (int i = 0; i <= FINGERS; i++) begin
      if (i == 0) begin
        even_below[i] = 1'b0;
        odd_below[i]  = 1'b0;
      end else if (i == 1) begin
        even_below[i] = even_first & even_beats[0];
        odd_below[i]  = !even_first & odd_beats[0];
      end else begin
        even_below[i] = even_first ? even_beats[i-1] : even_beats[i-2];
        odd_below[i]  = even_first ? odd_beats[i-2] : odd_beats[i-1];
      end
    end
  end

  // Insert both candidates and shift the weaker entries down, clocking only the entries that change
  for (genvar i = 0; i < FINGERS; i++) begin : g_entry
    logic        entry_clk;
    logic        valid;
    logic [16:0] magnitude_value;
    logic [6:0]  tap;
    logic [11:0] h_i;
    logic [11:0] h_q;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((candidate_valid & (even_below[i+1] | odd_below[i+1])) | clear | !rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic even_here;
    logic odd_here;
    logic shift_two;

    assign even_here = even_below[i+1] & !even_below[i];
    assign odd_here  = odd_below[i+1] & !odd_below[i];
    assign shift_two = even_below[i] & odd_below[i];

    always_ff @(posedge entry_clk) begin
      if (!rst_n || clear)
        valid <= 1'b0;
      else if (even_here || odd_here)
        valid <= 1'b1;
      else if (shift_two)
        valid <= entry_valid[(i >= 2) ? i-2 : 0];
      else
        valid <= entry_valid[(i >= 1) ? i-1 : 0];
    end

    // Entry 0 is clocked only when a candidate lands on it, so its shift legs are never used
    always_ff @(posedge entry_clk) begin
      if (even_here) begin
        magnitude_value <= even_magnitude;
        tap             <= {candidate_address, 1'b0};
        h_i             <= even_h_i;
        h_q             <= even_h_q;
      end else if (odd_here) begin
        magnitude_value <= odd_magnitude;
        tap             <= {candidate_address, 1'b1};
        h_i             <= odd_h_i;
        h_q             <= odd_h_q;
      end else if (shift_two) begin
        magnitude_value <= entry_magnitude[(i >= 2) ? i-2 : 0];
        tap             <= entry_tap[(i >= 2) ? i-2 : 0];
        h_i             <= entry_h_i[(i >= 2) ? i-2 : 0];
        h_q             <= entry_h_q[(i >= 2) ? i-2 : 0];
      end else begin
        magnitude_value <= entry_magnitude[(i >= 1) ? i-1 : 0];
        tap             <= entry_tap[(i >= 1) ? i-1 : 0];
        h_i             <= entry_h_i[(i >= 1) ? i-1 : 0];
        h_q             <= entry_h_q[(i >= 1) ? i-1 : 0];
      end
    end

    assign entry_valid[i]     = valid;
    assign entry_magnitude[i] = magnitude_value;
    assign entry_tap[i]       = tap;
    assign entry_h_i[i]       = h_i;
    assign entry_h_q[i]       = h_q;
  end

  // Present the ranked fingers
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      finger_tap[f*7 +: 7]   = entry_tap[f];
      finger_h_i[f*12 +: 12] = entry_h_i[f];
      finger_h_q[f*12 +: 12] = entry_h_q[f];
    end
  end

endmodule
