// Sync front end

module sync_frontend (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pair_valid,
  input  logic [5:0]  pair_chip0_i,
  input  logic [5:0]  pair_chip0_q,
  input  logic [5:0]  pair_chip1_i,
  input  logic [5:0]  pair_chip1_q,
  input  logic        search_start,
  input  logic        corr_hold,
  input  logic [15:0] cfg_sync_thresh,
  input  logic [3:0]  cfg_loop_shift,
  input  logic        cfg_loop_enable,
  output logic        derot_valid,
  output logic [15:0] derot_index,
  output logic [7:0]  derot_chip0_i,
  output logic [7:0]  derot_chip0_q,
  output logic [7:0]  derot_chip1_i,
  output logic [7:0]  derot_chip1_q,
  output logic        corr_valid,
  output logic [15:0] corr_index,
  output logic [14:0] corr_a0_i,
  output logic [14:0] corr_a0_q,
  output logic [14:0] corr_a1_i,
  output logic [14:0] corr_a1_q,
  output logic [14:0] corr_b0_i,
  output logic [14:0] corr_b0_q,
  output logic [14:0] corr_b1_i,
  output logic [14:0] corr_b1_q,
  output logic        sync_locked,
  output logic        sync_lost,
  output logic        sfd_found,
  output logic [15:0] sfd_index,
  output logic [19:0] freq_word,
  output logic [19:0] stream_phase
);

  logic [7:0]         cycle;
  logic [19:0]        accumulator;
  logic [15:0]        chip_count;
  logic               phase_valid;
  logic [15:0]        phase_index;
  logic               phase_restart;
  logic [7:0]         phase_stamp;
  logic [9:0]         phase0;
  logic [9:0]         phase1;
  logic [5:0]         chip0_i;
  logic [5:0]         chip0_q;
  logic [5:0]         chip1_i;
  logic [5:0]         chip1_q;
  logic               derot_restart;
  logic [7:0]         derot_stamp;
  logic               corr_restart;
  logic [7:0]         corr_stamp;
  logic               take;
  logic [14:0]        candidate_x;
  logic [14:0]        candidate_y;
  logic               candidate_upper;
  logic               candidate_below;
  logic               candidate_negative;
  logic [11:0]        held_angle;
  logic signed [11:0] theta;
  logic               angle_clear;
  logic               angle_record;
  logic               loop_update;
  logic               loop_first;
  logic               loop_second;
  logic               sfd_decision;
  logic [15:0]        peak_index;
  logic               loop_frozen;
  logic               loop_clock;

  // Count pairs for the latency stamp
  always_ff @(posedge clk) begin
    if (!rst_n)
      cycle <= '0;
    else if (pair_valid)
      cycle <= cycle + 8'd1;
  end

  nco_accumulator u_accumulator (
    .clk            (clk),
    .rst_n          (rst_n),
    .search_start   (search_start),
    .frequency_word (freq_word),
    .cycle          (cycle),
    .pair_valid     (pair_valid),
    .pair_chip0_i   (pair_chip0_i),
    .pair_chip0_q   (pair_chip0_q),
    .pair_chip1_i   (pair_chip1_i),
    .pair_chip1_q   (pair_chip1_q),
    .accumulator    (accumulator),
    .chip_count     (chip_count),
    .phase_valid    (phase_valid),
    .phase_index    (phase_index),
    .phase_restart  (phase_restart),
    .phase_stamp    (phase_stamp),
    .phase0         (phase0),
    .phase1         (phase1),
    .chip0_i        (chip0_i),
    .chip0_q        (chip0_q),
    .chip1_i        (chip1_i),
    .chip1_q        (chip1_q)
  );

  derot_pipeline u_derotator (
    .clk           (clk),
    .rst_n         (rst_n),
    .phase_valid   (phase_valid),
    .phase_index   (phase_index),
    .phase_restart (phase_restart),
    .phase_stamp   (phase_stamp),
    .phase0        (phase0),
    .phase1        (phase1),
    .chip0_i       (chip0_i),
    .chip0_q       (chip0_q),
    .chip1_i       (chip1_i),
    .chip1_q       (chip1_q),
    .derot_valid   (derot_valid),
    .derot_index   (derot_index),
    .derot_restart (derot_restart),
    .derot_stamp   (derot_stamp),
    .derot_chip0_i (derot_chip0_i),
    .derot_chip0_q (derot_chip0_q),
    .derot_chip1_i (derot_chip1_i),
    .derot_chip1_q (derot_chip1_q)
  );

  logic [13:0] corr_h0_i;
  logic [13:0] corr_h0_q;
  logic [13:0] corr_h1_i;
  logic [13:0] corr_h1_q;

  golay_correlator u_correlator (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .corr_hold     (corr_hold),
    .derot_valid   (derot_valid),
    .derot_index   (derot_index),
    .derot_restart (derot_restart),
    .derot_stamp   (derot_stamp),
    .derot_chip0_i (derot_chip0_i),
    .derot_chip0_q (derot_chip0_q),
    .derot_chip1_i (derot_chip1_i),
    .derot_chip1_q (derot_chip1_q),
    .corr_valid    (corr_valid),
    .corr_index    (corr_index),
    .corr_restart  (corr_restart),
    .corr_stamp    (corr_stamp),
    .corr_a0_i     (corr_a0_i),
    .corr_a0_q     (corr_a0_q),
    .corr_a1_i     (corr_a1_i),
    .corr_a1_q     (corr_a1_q),
    .corr_b0_i     (corr_b0_i),
    .corr_b0_q     (corr_b0_q),
    .corr_b1_i     (corr_b1_i),
    .corr_b1_q     (corr_b1_q),
    .corr_h0_i     (corr_h0_i),
    .corr_h0_q     (corr_h0_q),
    .corr_h1_i     (corr_h1_i),
    .corr_h1_q     (corr_h1_q)
  );

  sync_detector u_detector (
    .clk                (clk),
    .rst_n              (rst_n),
    .search_start       (search_start),
    .cfg_sync_thresh    (cfg_sync_thresh),
    .cycle              (cycle),
    .corr_valid         (corr_valid),
    .corr_index         (corr_index),
    .corr_restart       (corr_restart),
    .corr_stamp         (corr_stamp),
    .corr_a0_i          (corr_a0_i),
    .corr_a0_q          (corr_a0_q),
    .corr_a1_i          (corr_a1_i),
    .corr_a1_q          (corr_a1_q),
    .corr_h0_i          (corr_h0_i),
    .corr_h0_q          (corr_h0_q),
    .corr_h1_i          (corr_h1_i),
    .corr_h1_q          (corr_h1_q),
    .theta              (theta),
    .take               (take),
    .candidate_x        (candidate_x),
    .candidate_y        (candidate_y),
    .candidate_upper    (candidate_upper),
    .candidate_below    (candidate_below),
    .candidate_negative (candidate_negative),
    .angle_clear        (angle_clear),
    .angle_record       (angle_record),
    .loop_update        (loop_update),
    .loop_first         (loop_first),
    .loop_second        (loop_second),
    .sfd_decision       (sfd_decision),
    .peak_index         (peak_index),
    .loop_frozen        (loop_frozen),
    .sync_locked        (sync_locked),
    .sync_lost          (sync_lost)
  );

  // Stop the loop clock from the SFD until the next search
  clock_gate u_loop_gate (
    .clk         (clk),
    .enable      (!loop_frozen || search_start || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (loop_clock)
  );

  freq_cordic u_cordic (
    .clk            (loop_clock),
    .load           (take),
    .start_x        (candidate_x),
    .start_y        (candidate_y),
    .start_upper    (candidate_upper),
    .start_below    (candidate_below),
    .start_negative (candidate_negative),
    .held_angle      (held_angle),
    .theta          (theta)
  );

  freq_loop u_loop (
    .clk             (loop_clock),
    .rst_n           (rst_n),
    .search_start    (search_start),
    .angle_clear     (angle_clear),
    .angle_record    (angle_record),
    .loop_update     (loop_update),
    .loop_first      (loop_first),
    .loop_second     (loop_second),
    .cfg_loop_enable (cfg_loop_enable),
    .cfg_loop_shift  (cfg_loop_shift),
    .theta           (theta),
    .held_angle       (held_angle),
    .freq_word       (freq_word)
  );

  sync_stream_phase u_stream_phase (
    .clk          (clk),
    .rst_n        (rst_n),
    .search_start (search_start),
    .sfd_decision (sfd_decision),
    .loop_update  (loop_update),
    .peak_index   (peak_index),
    .accumulator  (accumulator),
    .chip_count   (chip_count),
    .freq_word    (freq_word),
    .sfd_found    (sfd_found),
    .sfd_index    (sfd_index),
    .stream_phase (stream_phase)
  );

endmodule
