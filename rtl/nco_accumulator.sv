// NCO phase accumulator

module nco_accumulator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        search_start,
  input  logic [19:0] frequency_word,
  input  logic [7:0]  cycle,
  input  logic        pair_valid,
  input  logic [5:0]  pair_chip0_i,
  input  logic [5:0]  pair_chip0_q,
  input  logic [5:0]  pair_chip1_i,
  input  logic [5:0]  pair_chip1_q,
  output logic [19:0] accumulator,
  output logic [15:0] chip_count,
  output logic        phase_valid,
  output logic [15:0] phase_index,
  output logic        phase_restart,
  output logic [7:0]  phase_stamp,
  output logic [9:0]  phase0,
  output logic [9:0]  phase1,
  output logic [5:0]  chip0_i,
  output logic [5:0]  chip0_q,
  output logic [5:0]  chip1_i,
  output logic [5:0]  chip1_q
);

  logic [19:0] step;
  logic [19:0] next_phase;
  logic        restart_pending;

  // Add a quarter turn per chip to undo the pi/2-BPSK rotation
  assign step = frequency_word + 20'h40000;
  assign next_phase = accumulator + step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accumulator <= '0;
      chip_count <= '0;
      restart_pending <= 1'b1;
      phase_valid <= 1'b0;
    end else begin
      if (search_start)
        accumulator <= '0;
      else if (pair_valid)
        accumulator <= accumulator + {step[18:0], 1'b0};

      if (pair_valid)
        chip_count <= chip_count + 16'd2;

      // Tag the first pair after a search start
      restart_pending <= search_start | (restart_pending & !pair_valid);
      phase_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    phase_index <= chip_count;
    phase_restart <= restart_pending;
    phase_stamp <= cycle;
    phase0 <= accumulator[19:10];
    phase1 <= next_phase[19:10];
    chip0_i <= pair_chip0_i;
    chip0_q <= pair_chip0_q;
    chip1_i <= pair_chip1_i;
    chip1_q <= pair_chip1_q;
  end

endmodule
