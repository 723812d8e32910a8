// Channel estimate window accumulation

module chest_accumulate (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        corr_valid,
  input  logic [15:0] corr_index,
  input  logic [14:0] corr_a0_i,
  input  logic [14:0] corr_a0_q,
  input  logic [14:0] corr_a1_i,
  input  logic [14:0] corr_a1_q,
  input  logic [14:0] corr_b0_i,
  input  logic [14:0] corr_b0_q,
  input  logic [14:0] corr_b1_i,
  input  logic [14:0] corr_b1_q,
  input  logic        sfd_found,
  input  logic [15:0] sfd_index,
  input  logic        frame_abort,

  output logic        read_enable,
  output logic        read_select,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,

  output logic        write_enable,
  output logic        write_select,
  output logic [5:0]  write_address,
  output logic [63:0] write_data,
  output logic        write_last_window,
  output logic        write_final,

  output logic        window_one_start,
  output logic        est_done
);

  localparam logic [15:0] WINDOW_OFFSET = 16'd96;
  localparam logic [7:0]  WINDOW_SIGN_NEGATIVE = 8'b1011_1110;

  // Window tracking state
  logic        armed;
  logic        in_window;
  logic [2:0]  window;
  logic [15:0] window_start;
  logic [6:0]  pair_count;
  logic [2:0]  next_window;
  logic        window_one;

  // Input stage
  logic        input_valid;
  logic        index_match;
  logic [14:0] input_chip0_i;
  logic [14:0] input_chip0_q;
  logic [14:0] input_chip1_i;
  logic [14:0] input_chip1_q;
  logic [14:0] previous_chip1_i;
  logic [14:0] previous_chip1_q;

  // Pipeline stages 1 to 4
  logic        stage1_valid;
  logic        stage1_final;
  logic [2:0]  stage1_window;
  logic [5:0]  stage1_address;
  logic [13:0] stage1_even_i;
  logic [13:0] stage1_even_q;
  logic [13:0] stage1_odd_i;
  logic [13:0] stage1_odd_q;

  logic        stage2_valid;
  logic        stage2_final;
  logic [2:0]  stage2_window;
  logic [5:0]  stage2_address;
  logic [13:0] stage2_even_i;
  logic [13:0] stage2_even_q;
  logic [13:0] stage2_odd_i;
  logic [13:0] stage2_odd_q;

  logic        stage3_valid;
  logic        stage3_final;
  logic [2:0]  stage3_window;
  logic [5:0]  stage3_address;
  logic [13:0] stage3_even_i;
  logic [13:0] stage3_even_q;
  logic [13:0] stage3_odd_i;
  logic [13:0] stage3_odd_q;
  logic [63:0] stage3_sum;

  logic        stage4_valid;
  logic        stage4_final;
  logic [2:0]  stage4_window;
  logic [5:0]  stage4_address;
  logic [63:0] stage4_sum;

  logic        gated_clk;

  // Copies of the window state for the wide selects
  logic [3:0]  window_odd;
  logic [3:0]  negate;
  logic [3:0]  sum_zero;
  logic [3:0]  sum_from_0;
  logic [3:0]  sum_from_1;

  // Gate the data path outside the estimation
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (armed | stage1_valid | stage2_valid | stage3_valid | stage4_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Capture the correlation used by the current window
  always_ff @(posedge gated_clk) begin
    input_chip0_i <= window_odd[0] ? corr_a0_i : corr_b0_i;
    input_chip0_q <= window_odd[1] ? corr_a0_q : corr_b0_q;
    input_chip1_i <= window_odd[2] ? corr_a1_i : corr_b1_i;
    input_chip1_q <= window_odd[3] ? corr_a1_q : corr_b1_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort || sfd_found)
      input_valid <= 1'b0;
    else
      input_valid <= corr_valid & armed;
  end

  // Keep separate copies of input_valid for the I and Q halves of the held chip
  logic [1:0] hold_enable;

  for (genvar half = 0; half < 2; half++) begin : g_hold
    logic enable_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n || frame_abort || sfd_found)
        enable_copy <= 1'b0;
      else
        enable_copy <= corr_valid & armed;
    end

    assign hold_enable[half] = enable_copy;
  end

  // Locate the pairs of the current window
  logic        start_pair;
  logic        window_pair;
  logic [6:0]  pair_number;
  logic        emit;
  logic [5:0]  emit_address;
  logic        last_word;
  logic [4:0]  start_odd;

  // Keep copies of the window alignment, one per lane and one for the control
  for (genvar copy = 0; copy < 5; copy++) begin : g_alignment
    logic odd_copy;

    (* keep *)
    always_ff @(posedge clk)
      if (sfd_found)
        odd_copy <= sfd_index[0];

    assign start_odd[copy] = odd_copy;
  end

  assign start_pair  = armed & ~in_window & input_valid & index_match;
  assign window_pair = input_valid & (in_window | start_pair);
  assign pair_number = in_window ? pair_count : 7'd0;
  assign emit        = window_pair & (~start_odd[4] | (pair_number != 7'd0));
  assign emit_address = start_odd[4] ? 6'(pair_number - 7'd1) : pair_number[5:0];
  assign last_word   = window_pair & (pair_number == (start_odd[4] ? 7'd64 : 7'd63));

  assign window_one_start = window_one & input_valid & index_match;

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      armed      <= 1'b0;
      in_window  <= 1'b0;
      window     <= 3'd0;
      pair_count <= 7'd0;
    end else if (sfd_found) begin
      armed      <= 1'b1;
      in_window  <= 1'b0;
      window     <= 3'd0;
      pair_count <= 7'd0;
    end else if (window_pair) begin
      in_window  <= ~last_word;
      pair_count <= pair_number + 7'd1;
      if (last_word) begin
        window <= window + 3'd1;
        if (window == 3'd7)
          armed <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sfd_found)
      window_start <= sfd_index + WINDOW_OFFSET;
    else if (last_word)
      window_start <= window_start + 16'd256;
  end

  // Compare the next pair index with the window start a cycle early.
  // The match is wrong in the cycle after sfd_found, but input_valid is low then.
  logic low_match;
  logic high_match;
  logic next_high_match;

  assign low_match       = corr_index[7:1] == window_start[7:1];
  assign high_match      = corr_index[15:8] == window_start[15:8];
  assign next_high_match = corr_index[15:8] == window_start[15:8] + 8'd1;

  always_ff @(posedge gated_clk)
    index_match <= low_match & (last_word ? next_high_match : high_match);

  // Mirror the window in copies that each drive one lane

  always_comb begin
    next_window = window;
    if (!rst_n || frame_abort || sfd_found)
      next_window = 3'd0;
    else if (last_word)
      next_window = window + 3'd1;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic odd_copy;
    logic negate_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      odd_copy    <= next_window[0];
      negate_copy <= WINDOW_SIGN_NEGATIVE[next_window];
    end

    assign window_odd[lane] = odd_copy;
    assign negate[lane]     = negate_copy;
  end

  // Flag the wait for the first pair of window 1
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort || sfd_found)
      window_one <= 1'b0;
    else if (last_word && window == 3'd0)
      window_one <= 1'b1;
    else if (start_pair)
      window_one <= 1'b0;
  end

  // Align two taps per word and apply the window sign
  logic [14:0] even_i;
  logic [14:0] even_q;
  logic [14:0] odd_i;
  logic [14:0] odd_q;

  assign even_i = start_odd[0] ? previous_chip1_i : input_chip0_i;
  assign even_q = start_odd[1] ? previous_chip1_q : input_chip0_q;
  assign odd_i  = start_odd[2] ? input_chip0_i : input_chip1_i;
  assign odd_q  = start_odd[3] ? input_chip0_q : input_chip1_q;

  function automatic logic [13:0] scale(input logic [14:0] value, input logic invert);
    logic signed [15:0] signed_value;
    signed_value = invert ? -16'(signed'(value)) : 16'(signed'(value));
    return 14'(signed_value >>> 2);
  endfunction

  always_ff @(posedge gated_clk) begin
    if (hold_enable[0])
      previous_chip1_i <= input_chip1_i;
    if (hold_enable[1])
      previous_chip1_q <= input_chip1_q;
    stage1_window  <= window;
    stage1_address <= emit_address;
    stage1_even_i  <= scale(even_i, negate[0]);
    stage1_even_q  <= scale(even_q, negate[1]);
    stage1_odd_i   <= scale(odd_i, negate[2]);
    stage1_odd_q   <= scale(odd_q, negate[3]);
  end

  // Read the running sum that the previous window wrote
  assign read_enable  = stage1_valid & (stage1_window != 3'd0);
  assign read_select  = ~stage1_window[0];
  assign read_address = stage1_address;

  always_ff @(posedge gated_clk) begin
    stage2_window  <= stage1_window;
    stage2_address <= stage1_address;
    stage2_even_i  <= stage1_even_i;
    stage2_even_q  <= stage1_even_q;
    stage2_odd_i   <= stage1_odd_i;
    stage2_odd_q   <= stage1_odd_q;
  end

  // Decode the source of the running sum a stage early, once per lane
  for (genvar lane = 0; lane < 4; lane++) begin : g_source
    logic zero_copy;
    logic from_0_copy;
    logic from_1_copy;
    logic take;

    assign take = stage1_valid & !frame_abort & !sfd_found & (stage1_window != 3'd0);

    (* keep *)
    always_ff @(posedge gated_clk) begin
      zero_copy   <= stage1_window == 3'd0;
      from_0_copy <= take & stage1_window[0];
      from_1_copy <= take & !stage1_window[0];
    end

    assign sum_zero[lane]   = zero_copy;
    assign sum_from_0[lane] = from_0_copy;
    assign sum_from_1[lane] = from_1_copy;
  end

  // Register the read data as it leaves the macro
  always_ff @(posedge gated_clk) begin
    stage3_window  <= stage2_window;
    stage3_address <= stage2_address;
    stage3_even_i  <= stage2_even_i;
    stage3_even_q  <= stage2_even_q;
    stage3_odd_i   <= stage2_odd_i;
    stage3_odd_q   <= stage2_odd_q;
    for (int lane = 0; lane < 4; lane++) begin
      if (sum_zero[lane])
        stage3_sum[16*lane +: 16] <= 16'd0;
      else if (sum_from_0[lane])
        stage3_sum[16*lane +: 16] <= read_data_0[16*lane +: 16];
      else if (sum_from_1[lane])
        stage3_sum[16*lane +: 16] <= read_data_1[16*lane +: 16];
    end
  end

  // Add the window into the running sum
  always_ff @(posedge gated_clk) begin
    stage4_window  <= stage3_window;
    stage4_address <= stage3_address;
    stage4_sum[15:0]  <= stage3_sum[15:0]  + 16'(signed'(stage3_even_i));
    stage4_sum[31:16] <= stage3_sum[31:16] + 16'(signed'(stage3_even_q));
    stage4_sum[47:32] <= stage3_sum[47:32] + 16'(signed'(stage3_odd_i));
    stage4_sum[63:48] <= stage3_sum[63:48] + 16'(signed'(stage3_odd_q));
  end

  // Advance the valid flags
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort || sfd_found) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      est_done     <= 1'b0;
    end else begin
      stage1_valid <= emit;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      est_done     <= stage4_valid & stage4_final;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_final <= last_word & (window == 3'd7);
    stage2_final <= stage1_final;
    stage3_final <= stage2_final;
    stage4_final <= stage3_final;
  end

  // Write the new sum into the other macro
  assign write_enable  = stage4_valid;
  assign write_select  = stage4_window[0];
  assign write_address = stage4_address;
  assign write_data    = stage4_sum;
  assign write_last_window = stage4_valid & (stage4_window == 3'd7);
  assign write_final   = stage4_valid & stage4_final;

endmodule
