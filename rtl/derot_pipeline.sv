// Derotator

module derot_pipeline (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        phase_valid,
  input  logic [15:0] phase_index,
  input  logic        phase_restart,
  input  logic [7:0]  phase_stamp,
  input  logic [9:0]  phase0,
  input  logic [9:0]  phase1,
  input  logic [5:0]  chip0_i,
  input  logic [5:0]  chip0_q,
  input  logic [5:0]  chip1_i,
  input  logic [5:0]  chip1_q,
  output logic        derot_valid,
  output logic [15:0] derot_index,
  output logic        derot_restart,
  output logic [7:0]  derot_stamp,
  output logic [7:0]  derot_chip0_i,
  output logic [7:0]  derot_chip0_q,
  output logic [7:0]  derot_chip1_i,
  output logic [7:0]  derot_chip1_q
);

  logic signed [7:0]  cosine        [2];
  logic signed [7:0]  sine          [2];
  logic signed [7:0]  table_cosine  [2];
  logic signed [7:0]  table_sine    [2];
  logic signed [5:0]  table_i       [2];
  logic signed [5:0]  table_q       [2];
  logic signed [13:0] i_cosine      [2];
  logic signed [13:0] q_sine        [2];
  logic signed [13:0] q_cosine      [2];
  logic signed [13:0] i_sine        [2];
  logic signed [13:0] sum_i         [2];
  logic signed [13:0] sum_q         [2];
  logic signed [8:0]  rounded_i     [2];
  logic signed [8:0]  rounded_q     [2];
  logic signed [7:0]  limited_i     [2];
  logic signed [7:0]  limited_q     [2];
  logic [2:0]         valid;
  logic [15:0]        index         [3];
  logic [2:0]         restart;
  logic [7:0]         stamp         [3];

  function automatic logic signed [7:0] saturate(input logic signed [8:0] value);
    if (value > 9'sd127)
      return 8'sd127;
    else if (value < -9'sd127)
      return -8'sd127;
    else
      return value[7:0];
  endfunction

  nco_table u_table0 (
    .phase  (phase0),
    .cosine (cosine[0]),
    .sine   (sine[0])
  );

  nco_table u_table1 (
    .phase  (phase1),
    .cosine (cosine[1]),
    .sine   (sine[1])
  );

  // Register the table outputs
  always_ff @(posedge clk) begin
    table_cosine[0] <= cosine[0];
    table_cosine[1] <= cosine[1];
    table_sine[0] <= sine[0];
    table_sine[1] <= sine[1];
    table_i[0] <= chip0_i;
    table_q[0] <= chip0_q;
    table_i[1] <= chip1_i;
    table_q[1] <= chip1_q;
  end

  // Multiply by the conjugate phasor, one register stage for the products
  always_ff @(posedge clk) begin
    for (int chip = 0; chip < 2; chip++) begin
      i_cosine[chip] <= table_i[chip] * table_cosine[chip];
      q_sine[chip] <= table_q[chip] * table_sine[chip];
      q_cosine[chip] <= table_q[chip] * table_cosine[chip];
      i_sine[chip] <= table_i[chip] * table_sine[chip];
    end
  end

  // Sum, round, shift and saturate
  always_comb begin
    for (int chip = 0; chip < 2; chip++) begin
      sum_i[chip] = i_cosine[chip] + q_sine[chip];
      sum_q[chip] = q_cosine[chip] - i_sine[chip];
      rounded_i[chip] = 9'((sum_i[chip] + 14'sd16) >>> 5);
      rounded_q[chip] = 9'((sum_q[chip] + 14'sd16) >>> 5);
      limited_i[chip] = saturate(rounded_i[chip]);
      limited_q[chip] = saturate(rounded_q[chip]);
    end
  end

  always_ff @(posedge clk) begin
    derot_chip0_i <= limited_i[0];
    derot_chip0_q <= limited_q[0];
    derot_chip1_i <= limited_i[1];
    derot_chip1_q <= limited_q[1];
  end

  // Carry valid, index and tags alongside
  always_ff @(posedge clk) begin
    if (!rst_n)
      valid <= '0;
    else
      valid <= {valid[1:0], phase_valid};
  end

  always_ff @(posedge clk) begin
    index[0] <= phase_index;
    index[1] <= index[0];
    index[2] <= index[1];
    restart <= {restart[1:0], phase_restart};
    stamp[0] <= phase_stamp;
    stamp[1] <= stamp[0];
    stamp[2] <= stamp[1];
  end

  assign derot_valid = valid[2];
  assign derot_index = index[2];
  assign derot_restart = restart[2];
  assign derot_stamp = stamp[2];

endmodule
