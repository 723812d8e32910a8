// Peak angle testbench: the CORDIC's angle against an exact arctangent

// The specification (Sync detection and frequency loop) bounds the CORDIC's error against an exact
// arctangent by the size of the first half H = I + jQ that it measures: 9.0 units of 2^-12 turn for
// 256 <= |H| < 512, 5.3 below 1,024, 3.5 below 2,048 and 2.8 from 2,048 up. This bench presents H to
// freq_cordic in the form that the specification describes (x = |I| + |Q|, the magnitude and sign of
// y = |I| - |Q|, the quarter turn chosen by the sign of Q and iteration 0 in one step) and checks every
// theta against the exact atan2(Q, I) plus the held angle, wrapped to a turn.
//
// The vectors are, in turn:
// - every angle step of 2^-14 turn on circles of seven radii from 256 to 8,191, each vector loaded alone;
// - the axes, diagonals and corners of the input range;
// - every H of the 14-bit input range with |H| >= 256 (up to +exhaustive_to, all of them by default),
//   streamed one a cycle as the candidates of a search window stream in, each tagged as the peak;
// - seeded random vectors (+random, +seed) with random held angles, each loaded alone, and every second
//   one with an untagged vector right behind it, so that theta must keep the tagged one's angle.

module freq_cordic_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real TURN_UNITS = 4096.0;
  localparam real PI         = 3.14159265358979323846;
  localparam int  STEPS      = 16384;
  // Cycles from load to a settled theta: five pipeline stages and the theta register
  localparam int  LATENCY    = 6;

  // Settings
  int unsigned seed;
  int          random_vectors;
  int          exhaustive_to;
  int unsigned random_state;

  initial begin : settings
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("random=%d", random_vectors))
      random_vectors = 100000;
    // Every vector of |H| from 256 up to this radius is streamed, in bands of one octave
    if (!$value$plusargs("exhaustive_to=%d", exhaustive_to))
      exhaustive_to = 16384;
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 1;
  end

  // Seeded draws, the same on every simulator
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Error reporting
  int    error_count = 0;
  int    vector_count = 0;
  string first_error = "";
  // Worst error of the current circle, and the smallest margin to the bound over all vectors
  real   worst_error = 0.0;
  string worst_vector = "";
  real   least_margin = 1.0e9;
  string least_vector = "";

  task automatic fail(input string message);
    if (error_count == 0)
      first_error = message;
    error_count++;
    if (error_count <= 10)
      $display("- error: %s", message);
  endtask

  // Clock and device
  logic               clk = 1'b0;
  logic               load = 1'b0;
  logic [14:0]        start_x = '0;
  logic [14:0]        start_y = '0;
  logic               start_upper = 1'b0;
  logic               start_below = 1'b0;
  logic               start_negative = 1'b0;
  logic [11:0]        held_angle = '0;
  logic signed [11:0] theta;

  always #0.5 clk = !clk;

  freq_cordic dut (
    .clk            (clk),
    .load           (load),
    .start_x        (start_x),
    .start_y        (start_y),
    .start_upper    (start_upper),
    .start_below    (start_below),
    .start_negative (start_negative),
    .held_angle     (held_angle),
    .theta          (theta)
  );

  // Present H = I + jQ, 14-bit two's complement parts, at the inputs on a falling edge
  task automatic present(input int i, input int q);
    int size_i;
    int size_q;
    int difference;
    size_i = i < 0 ? -i : i;
    size_q = q < 0 ? -q : q;
    difference = size_i - size_q;
    start_x = 15'(size_i + size_q);
    start_y = 15'(difference < 0 ? -difference : difference);
    // The quarter turn: Q >= 0 starts the angle at a quarter turn, Q < 0 at three quarters
    start_upper = q >= 0;
    // Iteration 0 steps the angle back by an eighth turn when H lies below that start (I > 0 in the upper
    // half, I < 0 in the lower), else forward
    start_below = q < 0 ? i < 0 : i > 0;
    // The sign of the angle left after iteration 0: negative when H lies below the angle reached, that is
    // below the start with |I| > |Q| or above it with |I| < |Q|
    start_negative = start_below ^ (difference < 0);
  endtask

  // Exact angle of H plus the held angle, in units of 2^-12 turn, and the wrapped distance of theta to it
  function automatic real distance(input int i, input int q, input logic [11:0] held, input logic signed [11:0] got);
    real exact;
    real error;
    exact = $atan2(real'(q), real'(i)) / (2.0 * PI) * TURN_UNITS + real'(held);
    error = real'(got) - exact;
    error = error - TURN_UNITS * $floor(error / TURN_UNITS + 0.5);
    return error;
  endfunction

  // The specification's bound for the size of H
  function automatic real bound(input int i, input int q);
    real radius;
    radius = $sqrt(real'(i) * real'(i) + real'(q) * real'(q));
    if (radius >= 2048.0)
      return 2.8;
    if (radius >= 1024.0)
      return 3.5;
    if (radius >= 512.0)
      return 5.3;
    return 9.0;
  endfunction

  task automatic judge(input int i, input int q, input logic [11:0] held, input string label);
    real error;
    real size;
    real limit;
    limit = bound(i, q);
    error = distance(i, q, held, theta);
    size = error < 0.0 ? -error : error;
    vector_count++;
    if (size > worst_error) begin
      worst_error = size;
      worst_vector = $sformatf("%s: I %0d, Q %0d, held %0d, theta %0d, error %0.3f", label, i, q, held, theta, error);
    end
    if (limit - size < least_margin) begin
      least_margin = limit - size;
      least_vector = $sformatf("%s: I %0d, Q %0d, held %0d, theta %0d, error %0.3f, bound %0.1f", label, i, q, held,
                               theta, error, limit);
    end
    // The slack covers the rounding of angles that are exact in units, such as the diagonals
    if (size > limit + 1.0e-6)
      fail($sformatf("%s: I %0d, Q %0d, held %0d: theta %0d is %0.3f units from the exact angle (bound %0.1f)",
                     label, i, q, held, theta, error, limit));
  endtask

  // One vector alone
  task automatic measure(input int i, input int q, input logic [11:0] held, input string label);
    @(negedge clk);
    present(i, q);
    held_angle = held;
    load = 1'b1;
    @(negedge clk);
    load = 1'b0;
    repeat (LATENCY) @(negedge clk);
    judge(i, q, held, label);
  endtask

  // Two vectors back to back, only the first tagged as the peak: theta must be the first one's angle
  task automatic measure_pair(input int i, input int q, input int other_i, input int other_q,
                              input logic [11:0] held, input string label);
    @(negedge clk);
    present(i, q);
    held_angle = held;
    load = 1'b1;
    @(negedge clk);
    present(other_i, other_q);
    load = 1'b0;
    repeat (LATENCY) @(negedge clk);
    judge(i, q, held, label);
  endtask

  // Every vector of radius low <= |H| < high, one loaded and tagged in every cycle, as the candidates of a
  // search window stream in: each theta is judged six cycles after its vector was presented
  int stream_i [8];
  int stream_q [8];

  task automatic stream(input int low, input int high);
    longint radius_squared;
    int     presented;
    int     band_count;
    real    band_worst;
    string  band_vector;
    presented = 0;
    band_count = vector_count;
    worst_error = 0.0;
    held_angle = '0;
    for (int i = high > 8192 ? -8192 : -high; i <= (high > 8191 ? 8191 : high); i++) begin
      for (int q = high > 8192 ? -8192 : -high; q <= (high > 8191 ? 8191 : high); q++) begin
        radius_squared = longint'(i) * longint'(i) + longint'(q) * longint'(q);
        if (radius_squared < longint'(low) * longint'(low) || radius_squared >= longint'(high) * longint'(high))
          continue;
        @(negedge clk);
        if (presented >= LATENCY)
          judge(stream_i[(presented - LATENCY) % 8], stream_q[(presented - LATENCY) % 8], 12'd0, "stream");
        present(i, q);
        load = 1'b1;
        stream_i[presented % 8] = i;
        stream_q[presented % 8] = q;
        presented++;
      end
    end
    // Drain the pipeline
    for (int k = presented - LATENCY; k < presented; k++) begin
      @(negedge clk);
      load = 1'b0;
      if (k >= 0)
        judge(stream_i[k % 8], stream_q[k % 8], 12'd0, "stream");
    end
    band_worst = worst_error;
    band_vector = worst_vector;
    $display("- every vector of %0d <= |H| < %0d, streamed: %0d vectors, worst error %0.3f units against the bound of %0.1f (%s)",
             low, high, vector_count - band_count, band_worst, bound(low, 0), band_vector);
  endtask

  function automatic int clip(input real value);
    int whole;
    whole = $rtoi(value < 0.0 ? value - 0.5 : value + 0.5);
    if (whole > 8191)
      whole = 8191;
    if (whole < -8192)
      whole = -8192;
    return whole;
  endfunction

  // Radii of the circles, from the smallest that the specification bounds to full scale
  real radii [7] = '{256.0, 512.0, 768.0, 1024.0, 2048.0, 4096.0, 8191.0};

  initial begin : run
    int i;
    int q;
    real angle;
    logic [11:0] held;
    // Let the pipeline fill with zeros
    repeat (8) @(negedge clk);

    // Circles
    foreach (radii[r]) begin
      worst_error = 0.0;
      for (int step = 0; step < STEPS; step++) begin
        angle = 2.0 * PI * real'(step) / real'(STEPS);
        measure(clip(radii[r] * $cos(angle)), clip(radii[r] * $sin(angle)), 12'd0,
                $sformatf("radius %0.0f step %0d", radii[r], step));
      end
      $display("- radius %0.0f: %0d angles, worst error %0.3f units against the bound of %0.1f (%s)", radii[r],
               STEPS, worst_error, bound(clip(radii[r]), 0), worst_vector);
    end

    // Axes, diagonals and corners of the input range
    foreach (radii[r]) begin
      int size;
      size = clip(radii[r]);
      for (int a = -1; a <= 1; a++)
        for (int b = -1; b <= 1; b++)
          if (a != 0 || b != 0)
            measure(a * size, b * size, 12'd0, "axis or diagonal");
    end
    measure(-8192, -8192, 12'd0, "corner");
    measure(-8192, 8191, 12'd0, "corner");
    measure(8191, -8192, 12'd0, "corner");
    measure(-8192, 0, 12'd0, "corner");
    measure(0, -8192, 12'd0, "corner");

    // Every vector of the smaller bands, streamed
    for (int low = 256; low < exhaustive_to; low *= 2)
      stream(low, 2 * low < exhaustive_to ? 2 * low : exhaustive_to);

    // Random vectors of radius 256 or more with random held angles, alone and with a vector behind, each
    // drawn in a square of a random size from 512 to full scale
    for (int n = 0; n < random_vectors; n++) begin
      int half_side;
      half_side = 256 << (draw() % 6);
      do begin
        i = int'(draw() % (2 * half_side)) - half_side;
        q = int'(draw() % (2 * half_side)) - half_side;
      end while (real'(i) * real'(i) + real'(q) * real'(q) < 65536.0);
      held = 12'(draw());
      if (n % 2 == 0)
        measure(i, q, held, $sformatf("random %0d", n));
      else
        measure_pair(i, q, int'(draw() % 16384) - 8192, int'(draw() % 16384) - 8192, held,
                     $sformatf("random pair %0d", n));
    end

    $display("- %0d vectors, least margin to the bound %0.3f units (%s)", vector_count, least_margin, least_vector);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish;
  end

endmodule
