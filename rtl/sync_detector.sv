// Sync peak and SFD detector

module sync_detector (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               search_start,
  input  logic [15:0]        cfg_sync_thresh,
  input  logic [7:0]         cycle,
  input  logic               corr_valid,
  input  logic [15:0]        corr_index,
  input  logic               corr_restart,
  input  logic [7:0]         corr_stamp,
  input  logic [14:0]        corr_a0_i,
  input  logic [14:0]        corr_a0_q,
  input  logic [14:0]        corr_a1_i,
  input  logic [14:0]        corr_a1_q,
  input  logic [13:0]        corr_h0_i,
  input  logic [13:0]        corr_h0_q,
  input  logic [13:0]        corr_h1_i,
  input  logic [13:0]        corr_h1_q,
  input  logic signed [11:0] theta,
  output logic               take,
  output logic [14:0]        candidate_x,
  output logic [14:0]        candidate_y,
  output logic               candidate_upper,
  output logic               candidate_below,
  output logic               candidate_negative,
  output logic               angle_clear,
  output logic               angle_record,
  output logic               loop_update,
  output logic               loop_first,
  output logic               loop_second,
  output logic               sfd_decision,
  output logic [15:0]        peak_index,
  output logic               loop_frozen,
  output logic               sync_locked,
  output logic               sync_lost
);

  typedef enum logic [2:0] {
    IGNORE,
    SEARCH,
    OPEN,
    ARMED,
    DONE
  } mode_t;

  localparam logic [15:0] SEARCH_LAST = 16'd127;
  localparam logic [15:0] REPEAT = 16'd128;

  mode_t       mode;
  logic [6:0]  settle;
  logic [15:0] window_end;
  logic [15:0] next_peak;

  // Stage A: magnitude, rank, first CORDIC step and window flags
  logic               a_valid;
  logic [15:0]        a_index;
  logic               a_restart;
  logic [7:0]         a_stamp;
  logic [15:0]        a_magnitude  [2];
  logic [14:0]        a_rank       [2];
  logic [15:0]        a_half       [2];
  logic signed [15:0] a_difference [2];
  logic               a_upper      [2];
  logic               a_below      [2];
  logic               a_next       [2];
  logic               a_end        [2];
  logic               a_next_stale;
  logic               a_end_stale;

  // Stage B: the pair's candidate and window events
  logic               b_valid;
  logic               b_restart;
  logic               b_open;
  logic               b_candidate;
  logic               b_found;
  logic               b_missed;
  logic [14:0]        b_rank;
  logic [15:0]        b_index;
  logic [7:0]         b_stamp;

  // Stage C: the window maximum and the loop sequence
  logic [14:0] best_rank;
  logic [7:0]  best_stamp;
  logic [2:0]  age;
  logic        pending;
  logic [1:0]  repetition;
  logic        take_last;
  logic        peak_found;
  logic        peak_missed;

  logic        above [2];
  logic [15:0] spread [2];
  logic        next_hit [2];
  logic        end_hit [2];
  logic        first_beats;
  logic        member [2];
  logic        pick_second;
  logic        candidate;
  logic        open;
  logic        found;
  logic        missed;
  mode_t       mode_next;
  logic        restart_taken;
  logic        end_write;
  logic [15:0] end_next;
  logic        take_window;
  logic        apply;
  logic        wide_angle;
  logic        sfd_now;

  function automatic logic [15:0] magnitude(input logic signed [14:0] real_part, input logic signed [14:0] imaginary_part);
    logic [14:0] real_abs;
    logic [14:0] imaginary_abs;
    real_abs = real_part[14] ? 15'(-real_part) : 15'(real_part);
    imaginary_abs = imaginary_part[14] ? 15'(-imaginary_part) : 15'(imaginary_part);
    return 16'(real_abs) + 16'(imaginary_abs);
  endfunction

  // max(u, u - u/8 + v/2) of the larger and smaller part, truncated: 0.970 to 1.008 times the
  // magnitude of the correlation whatever its phase, so that the search window ranks paths by
  // amplitude. A negative part is taken as its complement, which keeps the carry of a negation off
  // the path, and the blend's win is decided beside its adder.
  function automatic logic [14:0] rank(input logic signed [14:0] real_part, input logic signed [14:0] imaginary_part);
    logic [14:0] real_size;
    logic [14:0] imaginary_size;
    logic [14:0] larger;
    logic [14:0] smaller;
    logic [15:0] blend;
    real_size = real_part[14] ? ~real_part : real_part;
    imaginary_size = imaginary_part[14] ? ~imaginary_part : imaginary_part;
    larger = real_size > imaginary_size ? real_size : imaginary_size;
    smaller = real_size > imaginary_size ? imaginary_size : real_size;
    blend = 16'(larger) - 16'(larger[14:3]) + 16'(smaller[14:1]);
    return smaller[14:1] >= 14'(larger[14:3]) ? blend[14:0] : larger;
  endfunction

  function automatic logic signed [15:0] difference(input logic signed [14:0] real_part, input logic signed [14:0] imaginary_part);
    logic [14:0] real_abs;
    logic [14:0] imaginary_abs;
    real_abs = real_part[14] ? 15'(-real_part) : 15'(real_part);
    imaginary_abs = imaginary_part[14] ? 15'(-imaginary_part) : 15'(imaginary_part);
    return 16'(real_abs) - 16'(imaginary_abs);
  endfunction

  // Widen the first-half correlations, whose angle the CORDIC takes
  logic [14:0] half_i [2];
  logic [14:0] half_q [2];

  assign half_i[0] = {corr_h0_i[13], corr_h0_i};
  assign half_q[0] = {corr_h0_q[13], corr_h0_q};
  assign half_i[1] = {corr_h1_i[13], corr_h1_i};
  assign half_q[1] = {corr_h1_q[13], corr_h1_q};

  // Register stage A
  assign next_peak = peak_index + REPEAT;

  always_ff @(posedge clk) begin
    if (!rst_n)
      a_valid <= 1'b0;
    else
      a_valid <= corr_valid;
  end

  always_ff @(posedge clk) begin
    a_index <= corr_index;
    a_restart <= corr_restart;
    a_stamp <= corr_stamp;
    a_magnitude[0] <= magnitude(corr_a0_i, corr_a0_q);
    a_magnitude[1] <= magnitude(corr_a1_i, corr_a1_q);
    a_rank[0] <= rank(corr_a0_i, corr_a0_q);
    a_rank[1] <= rank(corr_a1_i, corr_a1_q);
    // A quarter turn by the sign of Q and iteration 0 leave x = |I| + |Q| and |y| = ||I| - |Q||
    for (int chip = 0; chip < 2; chip++) begin
      a_half[chip] <= magnitude(half_i[chip], half_q[chip]);
      a_difference[chip] <= difference(half_i[chip], half_q[chip]);
      a_upper[chip] <= !half_q[chip][14];
      a_below[chip] <= half_q[chip][14] ? half_i[chip][14] : (half_i[chip] != '0 && !half_i[chip][14]);
    end
    // Pairs start on even chips, so the peak and window positions are matched on the pair index
    a_next[0] <= corr_index[15:1] == next_peak[15:1] && !next_peak[0];
    a_next[1] <= corr_index[15:1] == next_peak[15:1] && next_peak[0];
    a_end[0] <= corr_index[15:1] == window_end[15:1] && !window_end[0];
    a_end[1] <= corr_index[15:1] == window_end[15:1] && window_end[0];
    // Flags formed in the cycle their reference changes are ignored
    a_next_stale <= take;
    a_end_stale <= end_write;
  end

  // Place both chips in the search window or on the next peak position
  always_comb begin
    for (int chip = 0; chip < 2; chip++) begin
      above[chip] = a_magnitude[chip] >= cfg_sync_thresh;
      next_hit[chip] = a_next[chip] && !a_next_stale;
      end_hit[chip] = a_end[chip] && !a_end_stale;
      spread[chip] = a_difference[chip][15] ? -a_difference[chip] : a_difference[chip];
    end
    first_beats = a_rank[0] > best_rank;

    member[0] = 1'b0;
    member[1] = 1'b0;
    open = 1'b0;
    found = 1'b0;
    missed = 1'b0;
    mode_next = mode;
    end_write = 1'b0;
    end_next = a_index + SEARCH_LAST;
    restart_taken = a_valid && a_restart && mode != DONE;

    if (restart_taken) begin
      mode_next = SEARCH;
    end else if (a_valid) begin
      case (mode)
        SEARCH: begin
          if (settle[6] && (above[0] || above[1])) begin
            open = 1'b1;
            member[0] = above[0];
            member[1] = 1'b1;
            mode_next = OPEN;
            end_write = 1'b1;
            end_next = above[0] ? a_index + SEARCH_LAST : a_index + SEARCH_LAST + 16'd1;
          end
        end

        OPEN: begin
          member[0] = 1'b1;
          member[1] = !end_hit[0];
          if (end_hit[0] || end_hit[1]) begin
            mode_next = ARMED;
            // A peak on the window's first chip puts repetition 1 on the chip after its last
            if (end_hit[0] && next_hit[1] && !first_beats) begin
              member[0] = 1'b0;
              member[1] = 1'b1;
              found = above[1];
              missed = !above[1];
            end
          end
        end

        ARMED: begin
          if (next_hit[0] || next_hit[1]) begin
            member[0] = next_hit[0];
            member[1] = next_hit[1];
            found = next_hit[0] ? above[0] : above[1];
            missed = !found;
          end
        end

        default: begin
        end
      endcase
    end

    pick_second = member[1] && (!member[0] || a_rank[1] > a_rank[0]);
    candidate = (member[0] || member[1]) && !found && !missed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || search_start) begin
      mode <= IGNORE;
      settle <= '0;
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;

      if (restart_taken)
        settle <= 7'd1;
      else if (a_valid && !settle[6])
        settle <= settle + 7'd1;

      // The SFD outranks a restart. A repetition below the threshold unlocks, and frame control
      // then starts a new search.
      if (apply && sfd_now)
        mode <= DONE;
      else if (peak_missed)
        mode <= IGNORE;
      else
        mode <= mode_next;

      if (end_write)
        window_end <= end_next;
    end
  end

  always_ff @(posedge clk) begin
    b_restart <= restart_taken;
    b_open <= open;
    b_candidate <= candidate;
    b_found <= found;
    b_missed <= missed;
    b_rank <= a_rank[pick_second];
    b_index <= {a_index[15:1], pick_second};
    b_stamp <= a_stamp;
    candidate_x <= a_half[pick_second][14:0];
    candidate_y <= spread[pick_second][14:0];
    candidate_upper <= a_upper[pick_second];
    candidate_below <= a_below[pick_second];
    candidate_negative <= a_below[pick_second] ^ a_difference[pick_second][15];
  end

  // Drop a repetition placed on a peak that the pair before replaced in the search window
  assign peak_found = b_valid && b_found && !take_last;
  assign peak_missed = b_valid && b_missed && !take_last;

  // Keep the earliest maximum of the search window by rank, then each repetition's peak
  assign take_window = b_valid && b_candidate && !b_open && b_rank > best_rank;
  assign take = take_window || (b_valid && b_open) || peak_found;

  always_ff @(posedge clk) begin
    if (take) begin
      best_rank <= b_rank;
      peak_index <= b_index;
      best_stamp <= b_stamp;
    end
  end

  // Act once the angle of the peak has left the CORDIC
  assign apply = pending && age >= 3'd5;
  assign wide_angle = theta > 12'sd1024 || theta < -12'sd1024;
  assign sfd_now = repetition[1] && wide_angle;
  assign angle_clear = restart_taken;
  assign angle_record = apply && repetition == 2'd0;
  assign loop_update = apply && repetition != 2'd0 && !sfd_now;
  assign loop_first = repetition == 2'd1;
  assign loop_second = repetition == 2'd2;
  assign sfd_decision = apply && sfd_now;

  always_ff @(posedge clk) begin
    if (!rst_n || search_start) begin
      age <= '0;
      pending <= 1'b0;
      repetition <= 2'd0;
      sync_locked <= 1'b0;
      sync_lost <= 1'b0;
      loop_frozen <= 1'b0;
      take_last <= 1'b0;
    end else begin
      sync_lost <= peak_missed;
      take_last <= take;

      if (take)
        age <= '0;
      else if (age != 3'd7)
        age <= age + 3'd1;

      if (apply) begin
        pending <= 1'b0;
        if (repetition != 2'd3)
          repetition <= repetition + 2'd1;
        if (repetition == 2'd1)
          sync_locked <= 1'b1;
        if (sfd_now)
          loop_frozen <= 1'b1;
      end else if ((b_valid && b_restart) || peak_missed) begin
        pending <= 1'b0;
        repetition <= 2'd0;
        sync_locked <= 1'b0;
      end else if (peak_found) begin
        pending <= 1'b1;
      end
    end
  end

  // Check the loop latency from the peak chip at the derotator input to the new frequency word.
  // The stamps count pairs, not cycles, so a pause of the lanes adds nothing.
  always_ff @(posedge clk) begin
    if (rst_n && !search_start && loop_update) begin
      assert (8'(cycle - best_stamp + 8'd1) <= 8'd18)
        else $error("frequency loop latency %0d pairs exceeds 18", 8'(cycle - best_stamp + 8'd1));
    end
  end

endmodule
