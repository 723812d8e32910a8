// Maximum-ratio combiner with three symbol sums

module rake_combiner #(
  parameter int FINGERS = 8
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      clear,
  input  logic                      active,
  input  logic [FINGERS-1:0]        pending,
  input  logic [FINGERS*2-1:0]      slot,
  input  logic [FINGERS*21-1:0]     product_i,
  input  logic [FINGERS*21-1:0]     product_q,
  output logic [FINGERS-1:0]        consume,
  input  logic                      decide,
  input  logic [1:0]                decide_slot,
  output logic signed [24:0]        sum_i,
  output logic signed [24:0]        sum_q
);

  logic [FINGERS-1:0]      visit;
  logic                    taken;
  logic [2:0]              taken_slot;
  logic signed [20:0]      taken_i;
  logic signed [20:0]      taken_q;
  logic signed [24:0]      symbol_i [3];
  logic signed [24:0]      symbol_q [3];
  logic [2:0]              clear_slot;
  logic [2:0]              read_slot;

  // Visit one finger a cycle with a one-hot ring; each finger fires
  // only once in 32 cycles, so its product waits at most FINGERS cycles
  always_ff @(posedge clk) begin
    if (!rst_n || clear || !active)
      visit <= FINGERS'(1);
    else
      visit <= {visit[FINGERS-2:0], visit[FINGERS-1]};
  end

  assign consume = visit;

  // Take the visited finger's product
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      taken <= 1'b0;
    else
      taken <= |(pending & visit);
  end

  always_ff @(posedge clk) begin
    taken_i <= '0;
    taken_q <= '0;
    taken_slot <= 3'd0;
    for (int f = 0; f < FINGERS; f++) begin
      if (visit[f]) begin
        taken_i <= product_i[21*f +: 21];
        taken_q <= product_q[21*f +: 21];
        taken_slot <= 3'd1 << slot[2*f +: 2];
      end
    end
  end

  // Decode the decided slot once for the read and the clear
  always_comb begin
    read_slot = 3'd1 << decide_slot;
    clear_slot = decide ? read_slot : 3'd0;
  end

  // Add into the symbol sum and clear a sum as it is decided; a sum is
  // never added to while it is decided, because symbol m+3 starts 64 chips later
  always_ff @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (!rst_n || clear || clear_slot[s]) begin
        symbol_i[s] <= '0;
        symbol_q[s] <= '0;
      end else if (taken && taken_slot[s]) begin
        symbol_i[s] <= symbol_i[s] + 25'(taken_i);
        symbol_q[s] <= symbol_q[s] + 25'(taken_q);
      end
    end
  end

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int s = 0; s < 3; s++) begin
      if (read_slot[s]) begin
        sum_i = sum_i | symbol_i[s];
        sum_q = sum_q | symbol_q[s];
      end
    end
  end

endmodule
