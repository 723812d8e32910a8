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

  // Input stage
  logic        input_valid;
  logic [15:0] input_index;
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

  // Gate the data path outside the estimation
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (armed | stage1_valid | stage2_valid | stage3_valid | stage4_valid | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Capture the correlation used by the current window
  always_ff @(posedge gated_clk) begin
    input_index <= corr_index;
    if (window[0]) begin
      input_chip0_i <= corr_a0_i;
      input_chip0_q <= corr_a0_q;
      input_chip1_i <= corr_a1_i;
      input_chip1_q <= corr_a1_q;
    end else begin
      input_chip0_i <= corr_b0_i;
      input_chip0_q <= corr_b0_q;
      input_chip1_i <= corr_b1_i;
      input_chip1_q <= corr_b1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort || sfd_found)
      input_valid <= 1'b0;
    else
      input_valid <= corr_valid & armed;
  end

  // Locate the pairs of the current window
  logic        start_pair;
  logic        window_pair;
  logic [6:0]  pair_number;
  logic        window_odd;
  logic        emit;
  logic [5:0]  emit_address;
  logic        last_word;

  assign window_odd  = window_start[0];
  assign start_pair  = armed & ~in_window & input_valid & (input_index[15:1] == window_start[15:1]);
  assign window_pair = input_valid & (in_window | start_pair);
  assign pair_number = in_window ? pair_count : 7'd0;
  assign emit        = window_pair & (~window_odd | (pair_number != 7'd0));
  assign emit_address = window_odd ? 6'(pair_number - 7'd1) : pair_number[5:0];
  assign last_word   = emit & (emit_address == 6'd63);

  assign window_one_start = start_pair & (window == 3'd1);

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

  // Align two taps per word and apply the window sign
  logic [14:0] even_i;
  logic [14:0] even_q;
  logic [14:0] odd_i;
  logic [14:0] odd_q;
  logic        negate;

  assign even_i = window_odd ? previous_chip1_i : input_chip0_i;
  assign even_q = window_odd ? previous_chip1_q : input_chip0_q;
  assign odd_i  = window_odd ? input_chip0_i : input_chip1_i;
  assign odd_q  = window_odd ? input_chip0_q : input_chip1_q;
  assign negate = WINDOW_SIGN_NEGATIVE[window];

  function automatic logic [13:0] scale(input logic [14:0] value, input logic invert);
    logic signed [15:0] signed_value;
    signed_value = invert ? -16'(signed'(value)) : 16'(signed'(value));
    return 14'(signed_value >>> 2);
  endfunction

  always_ff @(posedge gated_clk) begin
    if (window_pair) begin
      previous_chip1_i <= input_chip1_i;
      previous_chip1_q <= input_chip1_q;
    end
    stage1_window  <= window;
    stage1_address <= emit_address;
    stage1_even_i  <= scale(even_i, negate);
    stage1_even_q  <= scale(even_q, negate);
    stage1_odd_i   <= scale(odd_i, negate);
    stage1_odd_q   <= scale(odd_q, negate);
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

  // Register the read data as it leaves the macro
  always_ff @(posedge gated_clk) begin
    stage3_window  <= stage2_window;
    stage3_address <= stage2_address;
    stage3_even_i  <= stage2_even_i;
    stage3_even_q  <= stage2_even_q;
    stage3_odd_i   <= stage2_odd_i;
    stage3_odd_q   <= stage2_odd_q;
    if (stage2_window == 3'd0)
      stage3_sum <= 64'd0;
    else if (stage2_valid && stage2_window[0])
      stage3_sum <= read_data_0;
    else if (stage2_valid)
      stage3_sum <= read_data_1;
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
