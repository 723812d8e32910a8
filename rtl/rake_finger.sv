// RAKE finger

module rake_finger (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               load,
  input  logic               clear,
  input  logic               active,
  input  logic [6:0]         tap,
  input  logic signed [11:0] tap_i,
  input  logic signed [11:0] tap_q,
  input  logic               despread_valid,
  input  logic [13:0]        pair_index,
  input  logic signed [13:0] even_i,
  input  logic signed [13:0] even_q,
  input  logic signed [13:0] odd_i,
  input  logic signed [13:0] odd_q,
  input  logic               consume,
  output logic [6:0]         offset,
  output logic               pending,
  output logic [1:0]         slot,
  output logic signed [20:0] product_i,
  output logic signed [20:0] product_q
);

  logic               finger_clk;
  logic               odd_tap;
  logic signed [11:0] weight_i;
  logic signed [11:0] weight_q;
  logic               fire;
  logic [6:0]         step;
  logic [1:0]         symbol_slot;
  logic [1:0]         latched_slot;
  logic signed [9:0]  symbol_i;
  logic signed [9:0]  symbol_q;
  logic signed [9:0]  factor_symbol;
  logic signed [11:0] factor_weight;
  logic signed [15:0] partial_low;
  logic signed [15:0] partial_high;
  logic signed [21:0] partial;
  logic signed [21:0] first;
  logic signed [22:0] total;

  // Gate the finger outside the header, but keep reset working
  clock_gate u_gate (
    .clk         (clk),
    .enable      (load | clear | active | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (finger_clk)
  );

  // Store the tap as the despreader pair index of symbol 0
  always_ff @(posedge finger_clk) begin
    if (load) begin
      offset <= 7'((8'(tap) + 8'd63) >> 1);
      odd_tap <= tap[0];
      weight_i <= tap_i;
      weight_q <= tap_q;
    end
  end

  // Fire once every 32 pairs from the first symbol on
  assign fire = despread_valid
             && (pair_index[4:0] == offset[4:0])
             && ((pair_index[13:7] != 7'd0) || (pair_index[6:5] >= offset[6:5]));

  // Walk one flag down the step word per cycle after a fire
  always_ff @(posedge finger_clk) begin
    if (!rst_n || clear) begin
      step <= 7'd0;
      symbol_slot <= 2'd0;
    end else begin
      step <= {step[5:0], fire};
      if (fire)
        symbol_slot <= (symbol_slot == 2'd2) ? 2'd0 : symbol_slot + 2'd1;
    end
  end

  // Latch the despreader output at the finger's own delay, dropping
  // four bits that lie well below the noise of a 64-chip sum
  always_ff @(posedge finger_clk) begin
    if (fire) begin
      symbol_i <= odd_tap ? even_i[13:4] : odd_i[13:4];
      symbol_q <= odd_tap ? even_q[13:4] : odd_q[13:4];
      latched_slot <= symbol_slot;
    end
  end

  // Feed the four real products in turn: I hI, Q hQ, Q hI, I hQ
  always_ff @(posedge finger_clk) begin
    factor_symbol <= (step[1] || step[2]) ? symbol_q : symbol_i;
    factor_weight <= (step[1] || step[3]) ? weight_q : weight_i;
  end

  // Multiply by the two halves of the tap to fit the cycle
  always_ff @(posedge finger_clk) begin
    partial_low <= factor_symbol * signed'({1'b0, factor_weight[5:0]});
    partial_high <= factor_symbol * signed'(factor_weight[11:6]);
    partial <= (22'(partial_high) <<< 6) + 22'(partial_low);
  end

  // Accumulate the conjugate product
  always_ff @(posedge finger_clk) begin
    if (step[3] || step[5])
      first <= partial;
  end

  assign total = step[4] ? (23'(first) + 23'(partial)) : (23'(first) - 23'(partial));

  always_ff @(posedge finger_clk) begin
    if (step[4])
      product_i <= 21'(total >>> 2);
    if (step[6]) begin
      product_q <= 21'(total >>> 2);
      slot <= latched_slot;
    end
  end

  // Hold the product until the combiner takes it
  always_ff @(posedge finger_clk) begin
    if (!rst_n || clear)
      pending <= 1'b0;
    else if (step[6])
      pending <= 1'b1;
    else if (consume)
      pending <= 1'b0;
  end

endmodule
