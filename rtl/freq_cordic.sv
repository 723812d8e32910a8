// Peak angle by CORDIC

module freq_cordic (
  input  logic               clk,
  input  logic               load,
  input  logic [14:0]        start_x,
  input  logic [14:0]        start_y,
  input  logic               start_upper,
  input  logic               start_below,
  input  logic               start_negative,
  input  logic [11:0]        held_angle,
  output logic signed [11:0] theta
);

  // Arctangent of 2^-i in units of 2^-16 turn
  function automatic logic [15:0] arctangent(input int iteration);
    case (iteration)
      0: return 16'd8192;
      1: return 16'd4836;
      2: return 16'd2555;
      3: return 16'd1297;
      4: return 16'd651;
      5: return 16'd326;
      6: return 16'd163;
      7: return 16'd81;
      8: return 16'd41;
      default: return 16'd20;
    endcase
  endfunction

  function automatic logic [15:0] steer(input logic negative, input int iteration);
    return negative ? -arctangent(iteration) : arctangent(iteration);
  endfunction

  // Add four terms in carry-save form, each of the last three optionally negated
  function automatic logic [15:0] add_four(
    input logic [15:0] first,
    input logic [15:0] second,
    input logic        second_negative,
    input logic [15:0] third,
    input logic        third_negative,
    input logic [15:0] fourth,
    input logic        fourth_negative
  );
    logic [15:0] term_b;
    logic [15:0] term_c;
    logic [15:0] term_d;
    logic [15:0] sum_1;
    logic [15:0] carry_1;
    logic [15:0] sum_2;
    logic [15:0] carry_2;
    logic [16:0] total;
    term_b = second ^ {16{second_negative}};
    term_c = third ^ {16{third_negative}};
    term_d = fourth ^ {16{fourth_negative}};
    sum_1 = first ^ term_b ^ term_c;
    carry_1 = {(first[14:0] & term_b[14:0]) | (first[14:0] & term_c[14:0]) | (term_b[14:0] & term_c[14:0]),
               second_negative};
    sum_2 = sum_1 ^ carry_1 ^ term_d;
    carry_2 = {(sum_1[14:0] & carry_1[14:0]) | (sum_1[14:0] & term_d[14:0]) | (carry_1[14:0] & term_d[14:0]),
               third_negative};
    // Feed the last increment in as the carry into the final adder
    total = {sum_2, 1'b1} + {carry_2, fourth_negative};
    return total[16:1];
  endfunction

  // The stages hold x, the magnitude of y and the sign of y separately
  logic [14:0] stage_x        [4];
  logic [14:0] stage_y        [4];
  logic        stage_negative [4];
  logic [4:0]  peak;

  // The sign of y after a stage is registered apart from the rest of its update and merged in the
  // next stage
  logic        load_negative;
  logic        negative_partial [1:3];
  logic        negative_sign    [1:3];

  assign stage_negative[0] = load_negative;

  for (genvar stage = 1; stage < 4; stage++) begin : g_negative
    assign stage_negative[stage] = negative_partial[stage] ^ negative_sign[stage];
  end

  // The angle trails the vector by one stage and adds the constants steered by the stage before.
  // The held angle enters one stage late, so that a peak recorded while the next window's first
  // candidate is loaded is still subtracted from it.
  logic [15:0] stage_z        [5];
  logic        steer_negative [1:4];
  logic        steer_turn     [1:4];

  // Run iteration 1 on every candidate and mark the one that became the peak
  logic [15:0] first_y;
  logic [15:0] first_flipped;

  assign first_y = {1'b0, start_y} - {2'b0, start_x[14:1]};
  assign first_flipped = {2'b0, start_x[14:1]} - {1'b0, start_y};

  always_ff @(posedge clk) begin
    peak <= {peak[3:0], load};
    stage_x[0] <= start_x + {1'b0, start_y[14:1]};
    stage_y[0] <= first_y[15] ? first_flipped[14:0] : first_y[14:0];
    load_negative <= start_negative ^ first_y[15];
    stage_z[0] <= 16'd8 + (start_upper ? 16'd16384 : 16'd49152) + steer(start_below, 0)
                  + steer(start_negative, 1);
  end

  // Run iterations i and i+1 per stage, forming every term of the second from the stage inputs
  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    localparam int SHIFT = 2 * stage + 2;
    logic [15:0] x;
    logic [15:0] y;
    logic [15:0] middle;
    logic        turn;
    logic [15:0] next_x     [2];
    logic [15:0] next_y     [2];
    logic [15:0] flipped_y  [2];
    logic [3:0]  pick_low;
    logic [3:0]  pick_high;
    logic [14:0] magnitude;

    assign x = {1'b0, stage_x[stage]};
    assign y = {1'b0, stage_y[stage]};
    assign middle = y - (x >> SHIFT);
    assign turn = middle[15];

    assign next_x[0] = add_four(x, y >> SHIFT, 1'b0, y >> (SHIFT + 1), 1'b0, x >> (2 * SHIFT + 1), 1'b1);
    assign next_x[1] = add_four(x, y >> SHIFT, 1'b0, y >> (SHIFT + 1), 1'b1, x >> (2 * SHIFT + 1), 1'b0);
    assign next_y[0] = add_four(y, x >> SHIFT, 1'b1, x >> (SHIFT + 1), 1'b1, y >> (2 * SHIFT + 1), 1'b1);
    assign flipped_y[0] = add_four(x >> SHIFT, x >> (SHIFT + 1), 1'b0, y >> (2 * SHIFT + 1), 1'b0, y, 1'b1);
    assign next_y[1] = add_four(x >> SHIFT, x >> (SHIFT + 1), 1'b1, y >> (2 * SHIFT + 1), 1'b1, y, 1'b1);
    assign flipped_y[1] = add_four(y, x >> SHIFT, 1'b1, x >> (SHIFT + 1), 1'b0, y >> (2 * SHIFT + 1), 1'b0);
    // Pick the positive sum in one step with the turn. The low half looks at the signs of the sums and
    // the high half at the signs of their negations, so that no sign drives the whole word.
    assign pick_low  = {turn & next_y[1][15], turn & !next_y[1][15],
                        !turn & next_y[0][15], !turn & !next_y[0][15]};
    assign pick_high = {turn & !flipped_y[1][15], turn & flipped_y[1][15],
                        !turn & !flipped_y[0][15], !turn & flipped_y[0][15]};

    assign magnitude[7:0] = ({8{pick_low[3]}} & flipped_y[1][7:0]) | ({8{pick_low[2]}} & next_y[1][7:0])
                          | ({8{pick_low[1]}} & flipped_y[0][7:0]) | ({8{pick_low[0]}} & next_y[0][7:0]);
    assign magnitude[14:8] = ({7{pick_high[3]}} & flipped_y[1][14:8]) | ({7{pick_high[2]}} & next_y[1][14:8])
                           | ({7{pick_high[1]}} & flipped_y[0][14:8]) | ({7{pick_high[0]}} & next_y[0][14:8]);

    always_ff @(posedge clk) begin
      stage_x[stage+1] <= next_x[turn][14:0];
      stage_y[stage+1] <= magnitude;
      negative_partial[stage+1] <= stage_negative[stage] ^ turn;
      negative_sign[stage+1] <= next_y[turn][15];
      steer_negative[stage+1] <= stage_negative[stage];
      steer_turn[stage+1] <= turn;
    end
  end

  always_ff @(posedge clk) begin
    stage_z[1] <= stage_z[0] + {held_angle, 4'd0};
    for (int stage = 1; stage < 4; stage++)
      stage_z[stage+1] <= stage_z[stage] + steer(steer_negative[stage], 2 * stage)
                          + steer(steer_negative[stage] ^ steer_turn[stage], 2 * stage + 1);
  end

  // Take the signs of y8 and y9 for the last two iterations
  logic [15:0] last_middle;

  assign last_middle = {1'b0, stage_y[3]} - {9'd0, stage_x[3][14:8]};

  always_ff @(posedge clk) begin
    steer_negative[4] <= stage_negative[3];
    steer_turn[4] <= last_middle[15];
  end

  // Keep the angle of the peak
  logic [15:0] last_z;

  assign last_z = stage_z[4] + steer(steer_negative[4], 8) + steer(steer_negative[4] ^ steer_turn[4], 9);

  always_ff @(posedge clk) begin
    if (peak[4])
      theta <= last_z[15:4];
  end

endmodule
