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

  // An entry word holds h_q, h_i, tap and magnitude as [47:36], [35:24], [23:17] and [16:0].
  // Each select line is registered once per 16-bit group of the word.
  localparam int GROUPS = 3;

  function automatic logic [15:0] magnitude(input logic [15:0] value);
    return value[15] ? 16'(-value) : value;
  endfunction

  // Candidate stage
  logic        candidate_valid;
  logic        candidate_final;
  logic [47:0] candidate_even;
  logic [47:0] candidate_odd;

  // Insert stage
  logic        insert_final;
  logic [47:0] insert_even;
  logic [47:0] insert_odd;

  // Ranked list, strongest first
  logic [47:0]       entry       [FINGERS];
  logic              entry_valid [FINGERS];
  logic              entry_load  [FINGERS];
  logic [GROUPS-1:0] load_even   [FINGERS];
  logic [GROUPS-1:0] load_odd    [FINGERS];
  logic [GROUPS-1:0] shift_one   [FINGERS];
  logic [GROUPS-1:0] shift_two   [FINGERS];

  logic candidate_clk;
  logic insert_clk;

  // Gate the candidate and insert stages outside the final window
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (tap_valid),
    .test_enable (scan_en),
    .gated_clk   (candidate_clk)
  );

  clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (candidate_valid),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  // Form the words of both taps
  logic [16:0] even_sum;
  logic [16:0] odd_sum;

  assign even_sum = 17'(magnitude(tap_data[15:0])) + 17'(magnitude(tap_data[31:16]));
  assign odd_sum  = 17'(magnitude(tap_data[47:32])) + 17'(magnitude(tap_data[63:48]));

  always_ff @(posedge candidate_clk) begin
    candidate_even <= {tap_data[31:20], tap_data[15:4], tap_address, 1'b0, even_sum};
    candidate_odd  <= {tap_data[63:52], tap_data[47:36], tap_address, 1'b1, odd_sum};
  end

  // Order the two taps of a word, with one copy for each thermometer code
  logic [1:0] even_first;

  for (genvar copy = 0; copy < 2; copy++) begin : g_order
    logic first_copy;

    (* keep *)
    always_ff @(posedge candidate_clk)
      first_copy <= even_sum >= odd_sum;

    assign even_first[copy] = first_copy;
  end

  always_ff @(posedge insert_clk) begin
    insert_even <= candidate_even;
    insert_odd  <= candidate_odd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      candidate_valid <= 1'b0;
      candidate_final <= 1'b0;
      insert_final    <= 1'b0;
      fingers_valid   <= 1'b0;
    end else begin
      candidate_valid <= tap_valid;
      candidate_final <= tap_valid & tap_final;
      insert_final    <= candidate_valid & candidate_final;
      fingers_valid   <= insert_final;
    end
  end

  // Form the list as it stands after the insert in flight.
  // The insert decided in the cycle before lands on the same edge as this decision, so the pair
  // must be ranked against the list that the insert leaves, not the registered one.
  logic [16:0] next_magnitude [FINGERS];
  logic        next_valid     [FINGERS];
  logic [47:0] loaded         [FINGERS];

  for (genvar j = 0; j < FINGERS; j++) begin : g_next
    logic [47:0] above_one;
    logic [47:0] above_two;
    logic        valid_one;
    logic        valid_two;

    assign above_one = (j >= 1) ? entry[(j >= 1) ? j-1 : 0] : 48'd0;
    assign above_two = (j >= 2) ? entry[(j >= 2) ? j-2 : 0] : 48'd0;
    assign valid_one = (j >= 1) ? entry_valid[(j >= 1) ? j-1 : 0] : 1'b0;
    assign valid_two = (j >= 2) ? entry_valid[(j >= 2) ? j-2 : 0] : 1'b0;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign loaded[j][16*g +: 16] = ({16{load_even[j][g]}} & insert_even[16*g +: 16])
                                   | ({16{load_odd[j][g]}} & insert_odd[16*g +: 16])
                                   | ({16{shift_one[j][g]}} & above_one[16*g +: 16])
                                   | ({16{shift_two[j][g]}} & above_two[16*g +: 16]);
    end

    assign next_magnitude[j] = entry_load[j] ? loaded[j][16:0] : entry[j][16:0];
    assign next_valid[j] = entry_load[j] ? (load_even[j][1] | load_odd[j][1] | (shift_one[j][1] & valid_one)
                                            | (shift_two[j][1] & valid_two))
                                         : entry_valid[j];
  end

  // Compare both candidates against every entry of that list
  logic [FINGERS-1:0] even_beats;
  logic [FINGERS-1:0] odd_beats;

  always_comb begin
    for (int j = 0; j < FINGERS; j++) begin
      even_beats[j] = !next_valid[j] || (candidate_even[16:0] > next_magnitude[j]);
      odd_beats[j]  = !next_valid[j] || (candidate_odd[16:0] > next_magnitude[j]);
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
        even_below[i] = even_first[0] & even_beats[0];
        odd_below[i]  = !even_first[1] & odd_beats[0];
      end else begin
        even_below[i] = even_first[0] ? even_beats[i-1] : even_beats[i-2];
        odd_below[i]  = even_first[1] ? odd_beats[i-2] : odd_beats[i-1];
      end
    end
  end

  // Register the insert of each entry and apply it in the next cycle
  for (genvar j = 0; j < FINGERS; j++) begin : g_entry
    logic even_here;
    logic odd_here;
    logic two_down;
    logic one_down;
    logic entry_clk;
    logic load;
    logic valid;
    logic [47:0] word;

    assign even_here = candidate_valid & even_below[j+1] & !even_below[j];
    assign odd_here  = candidate_valid & odd_below[j+1] & !odd_below[j];
    assign two_down  = candidate_valid & even_below[j] & odd_below[j];
    assign one_down  = candidate_valid & (even_below[j] ^ odd_below[j]) & !even_here & !odd_here;

    always_ff @(posedge clk) begin
      if (!rst_n || clear)
        load <= 1'b0;
      else
        load <= even_here | odd_here | two_down | one_down;
    end

    // Keep one copy of every select line per group, so that none drives more than 16 bits
    for (genvar g = 0; g < GROUPS; g++) begin : g_copy
      logic even_line;
      logic odd_line;
      logic one_line;
      logic two_line;

      (* keep *)
      always_ff @(posedge clk) begin
        if (!rst_n || clear) begin
          even_line <= 1'b0;
          odd_line  <= 1'b0;
        end else begin
          even_line <= even_here;
          odd_line  <= odd_here;
        end
      end

      if (j >= 1) begin : g_one
        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n || clear)
            one_line <= 1'b0;
          else
            one_line <= one_down;
        end
      end else begin : g_no_one
        assign one_line = 1'b0;
      end

      if (j >= 2) begin : g_two
        (* keep *)
        always_ff @(posedge clk) begin
          if (!rst_n || clear)
            two_line <= 1'b0;
          else
            two_line <= two_down;
        end
      end else begin : g_no_two
        assign two_line = 1'b0;
      end

      assign load_even[j][g] = even_line;
      assign load_odd[j][g]  = odd_line;
      assign shift_one[j][g] = one_line;
      assign shift_two[j][g] = two_line;
    end

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= loaded[j];

    always_ff @(posedge clk) begin
      if (!rst_n || clear)
        valid <= 1'b0;
      else
        valid <= next_valid[j];
    end

    assign entry[j]       = word;
    assign entry_valid[j] = valid;
    assign entry_load[j]  = load;
  end

  // Present the ranked fingers
  always_comb begin
    for (int f = 0; f < FINGERS; f++) begin
      finger_tap[f*7 +: 7]   = entry[f][23:17];
      finger_h_i[f*12 +: 12] = entry[f][35:24];
      finger_h_q[f*12 +: 12] = entry[f][47:36];
    end
  end

endmodule
