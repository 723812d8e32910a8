// RAKE despreader for the header

module rake_top #(
  parameter int FINGERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  fingers_valid,
  input  logic [FINGERS*7-1:0]  finger_tap,
  input  logic [FINGERS*12-1:0] finger_h_i,
  input  logic [FINGERS*12-1:0] finger_h_q,
  input  logic                  header_start,
  input  logic                  frame_abort,
  input  logic                  chip_valid,
  input  logic [7:0]            chip0_i,
  input  logic [7:0]            chip0_q,
  input  logic [7:0]            chip1_i,
  input  logic [7:0]            chip1_q,
  output logic                  chip_ready,
  output logic                  final_half,
  output logic                  reader_stop,
  output logic                  byte_valid,
  output logic [7:0]            byte_data,
  output logic                  rake_busy
);

  logic                   clear;
  logic                   fingers_loaded;
  logic                   fingers_known;
  logic                   header_armed;
  logic                   stopped;
  logic                   accept;
  logic [13:0]            input_pair;
  logic [6:0]             latest_offset;
  logic                   latest_odd;
  logic [FINGERS-1:0]     tap_odd;
  logic                   search_odd;
  logic                   before_final;
  logic                   at_final;
  logic [3:0]             search_index;
  logic [6:0]             search_offset;
  logic                   header_done;

  logic                   despread_valid;
  logic signed [13:0]     even_i;
  logic signed [13:0]     even_q;
  logic signed [13:0]     odd_i;
  logic signed [13:0]     odd_q;
  logic [13:0]            pair_index;

  logic [FINGERS*7-1:0]   offset;
  logic [FINGERS-1:0]     pending;
  logic [FINGERS*2-1:0]   slot;
  logic [FINGERS*21-1:0]  product_i;
  logic [FINGERS*21-1:0]  product_q;
  logic [FINGERS-1:0]     consume;

  logic                   latest_fire;
  logic [4:0]             settle_count;
  logic                   decide;
  logic [1:0]             decide_slot;
  logic signed [24:0]     sum_i;
  logic signed [24:0]     sum_q;

  assign clear = header_start | frame_abort;

  // Track the fingers and the header request
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort || header_done) begin
      fingers_loaded <= 1'b0;
      header_armed <= 1'b0;
      rake_busy <= 1'b0;
    end else begin
      if (fingers_valid)
        fingers_loaded <= 1'b1;
      if (header_start)
        header_armed <= 1'b1;
      if (fingers_valid || header_start)
        rake_busy <= 1'b1;
    end
  end

  // Find the latest finger by visiting one finger a cycle after the load
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort || header_done) begin
      search_index <= 4'd0;
      fingers_known <= 1'b0;
    end else if (fingers_loaded && !fingers_known) begin
      search_index <= search_index + 4'd1;
      if (search_index == 4'(FINGERS - 1))
        fingers_known <= 1'b1;
    end
  end

  assign search_offset = offset[7*search_index +: 7];

  // Keep the parity of each tap for the final pair
  always_ff @(posedge clk) begin
    if (fingers_valid)
      for (int f = 0; f < FINGERS; f++)
        tap_odd[f] <= finger_tap[7*f];
  end

  always_comb begin
    search_odd = 1'b0;
    for (int f = 0; f < FINGERS; f++)
      if (search_index == 4'(f))
        search_odd = tap_odd[f];
  end

  // An even tap that shares its offset with an odd one is the later of the two
  always_ff @(posedge clk) begin
    if (fingers_loaded && !fingers_known) begin
      if (search_index == 4'd0 || {search_offset, !search_odd} > {latest_offset, !latest_odd}) begin
        latest_offset <= search_offset;
        latest_odd <= search_odd;
      end
    end
  end

  // Read chips until the latest finger has its final symbol
  assign chip_ready = fingers_known && header_armed && !stopped;
  assign accept = chip_valid && chip_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      input_pair <= 14'd0;
      stopped <= 1'b0;
      reader_stop <= 1'b0;
      before_final <= 1'b0;
      at_final <= 1'b0;
    end else begin
      reader_stop <= 1'b0;
      if (accept) begin
        input_pair <= input_pair + 14'd1;
        before_final <= input_pair == 14'd8414 + 14'(latest_offset);
        at_final <= before_final;
        if (input_pair == 14'd8416 + 14'(latest_offset)) begin
          stopped <= 1'b1;
          reader_stop <= 1'b1;
        end
      end
    end
  end

  // Through an odd latest tap the final pair's second chip is never despread. Let the reader hand
  // out that pair once its first chip is there, or the header waits for chips after a pause.
  assign final_half = latest_odd & (chip_valid ? before_final : at_final);

  // Despread I and Q
  rake_correlator u_correlator_i (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .chip_valid     (accept),
    .chip_even      (chip0_i),
    .chip_odd       (chip1_i),
    .despread_valid (despread_valid),
    .despread_even  (even_i),
    .despread_odd   (odd_i)
  );

  rake_correlator u_correlator_q (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .chip_valid     (accept),
    .chip_even      (chip0_q),
    .chip_odd       (chip1_q),
    .despread_valid (),
    .despread_even  (even_q),
    .despread_odd   (odd_q)
  );

  // Count despread pairs from the first header chip
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      pair_index <= 14'd0;
    else if (despread_valid)
      pair_index <= pair_index + 14'd1;
  end

  for (genvar f = 0; f < FINGERS; f++) begin : g_finger
    rake_finger u_finger (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (scan_en),
      .load           (fingers_valid),
      .clear          (clear),
      .active         (rake_busy),
      .tap            (finger_tap[7*f +: 7]),
      .tap_i          (finger_h_i[12*f +: 12]),
      .tap_q          (finger_h_q[12*f +: 12]),
      .despread_valid (despread_valid),
      .pair_index     (pair_index),
      .even_i         (even_i),
      .even_q         (even_q),
      .odd_i          (odd_i),
      .odd_q          (odd_q),
      .consume        (consume[f]),
      .offset         (offset[7*f +: 7]),
      .pending        (pending[f]),
      .slot           (slot[2*f +: 2]),
      .product_i      (product_i[21*f +: 21]),
      .product_q      (product_q[21*f +: 21])
    );
  end

  rake_combiner #(.FINGERS(FINGERS)) u_combiner (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .active      (rake_busy),
    .pending     (pending),
    .slot        (slot),
    .product_i   (product_i),
    .product_q   (product_q),
    .consume     (consume),
    .decide      (decide),
    .decide_slot (decide_slot),
    .sum_i       (sum_i),
    .sum_q       (sum_q)
  );

  // Decide a symbol once every finger's product for it has been added
  assign latest_fire = despread_valid
                    && (pair_index[4:0] == latest_offset[4:0])
                    && ((pair_index[13:7] != 7'd0) || (pair_index[6:5] >= latest_offset[6:5]));

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      settle_count <= 5'd0;
      decide <= 1'b0;
      decide_slot <= 2'd0;
    end else begin
      decide <= (settle_count == 5'd1);
      if (decide)
        decide_slot <= (decide_slot == 2'd2) ? 2'd0 : decide_slot + 2'd1;
      if (latest_fire)
        settle_count <= 5'(FINGERS + 9);
      else if (settle_count != 5'd0)
        settle_count <= settle_count - 5'd1;
    end
  end

  rake_decision u_decision (
    .clk         (clk),
    .rst_n       (rst_n),
    .clear       (clear),
    .decide      (decide),
    .sum_i       (sum_i),
    .sum_q       (sum_q),
    .byte_valid  (byte_valid),
    .byte_data   (byte_data),
    .header_done (header_done)
  );

endmodule
