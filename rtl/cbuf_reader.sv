// Chip buffer read stream with realignment

module cbuf_reader (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         start,
  input  logic [15:0]  origin,
  input  logic         stop,
  input  logic         clear_output,

  input  logic [13:0]  write_word_next,
  input  logic         first_held_next,
  input  logic [31:0]  first_pair,
  output logic         active,
  output logic [13:0]  fetch_word,

  output logic         request,
  output logic [2:0]   request_bank,
  output logic [7:0]   request_row,
  input  logic         grant,
  input  logic [511:0] bank_data,

  input  logic         advance,
  input  logic         half_ok,
  output logic         out_valid,
  output logic [31:0]  out_data,
  input  logic         out_ready,
  output logic         out_load
);

  localparam int DEPTH = 4;

  logic [63:0] buffer [DEPTH];
  logic [2:0]  count;
  logic [1:0]  write_slot;
  logic        inflight;
  logic        inflight_first;
  logic        inflight_refetch;
  logic [7:0]  inflight_select;
  logic        advanced;
  logic        first_taken;
  logic        tail_first_only;
  logic [1:0]  position;
  logic [15:0] chip_select;

  logic gated_clk;

  // Clock the output pair only when it loads
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Fetch only words already written, while the buffer has room
  logic        written_now;
  logic        written_next;
  logic        first_only_now;
  logic        first_only_next;
  logic        room;
  logic        take_first;

  assign room         = {1'b0, count} + {3'b000, inflight & !inflight_refetch} < 4'(DEPTH);
  assign request      = active & (advanced ? written_next : written_now) & (room | first_taken);
  assign request_bank = fetch_word[2:0];
  assign request_row  = fetch_word[10:3];

  // Take the first pair of the word being written from its holding register, and fetch the whole
  // word again once it is written. A pause of the valids would otherwise hold that pair back.
  assign take_first = active & (advanced ? first_only_next : first_only_now) & !first_taken & room;

  // Compare a cycle early, for the current word and the one after it
  function automatic logic [1:0] word_state(input logic [13:0] limit, input logic [13:0] word, input logic first_held);
    logic [13:0] ahead;
    ahead = limit - word;
    return {(ahead == 14'd0) & first_held, (ahead != 14'd0) & !ahead[13]};
  endfunction

  logic [13:0] base_word;

  assign base_word = start ? origin[15:2] : fetch_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      {first_only_now, written_now}   <= 2'b00;
      {first_only_next, written_next} <= 2'b00;
    end else begin
      {first_only_now, written_now}   <= word_state(write_word_next, base_word, first_held_next);
      {first_only_next, written_next} <= word_state(write_word_next, base_word + 14'd1, first_held_next);
    end
  end

  // Hand out the next two chips from the buffered words
  logic        whole;
  logic        first_present;
  logic        available;
  logic        pop;
  logic        push;
  logic [15:0] chip [16];
  logic [15:0] first_chip;
  logic [15:0] second_chip;
  logic [63:0] fetched;

  // A partial word at the tail holds only chips 0 and 1
  assign whole         = ((position == 2'd3) ? (count >= 3'd2) : (count != 3'd0))
                       & !(tail_first_only & (count == 3'd1) & (position[0] ^ position[1]));
  assign first_present = (count != 3'd0) & !(tail_first_only & (count == 3'd1) & position[1]);
  assign available     = whole | (half_ok & first_present);
  assign out_load  = active & advance & available & (!out_valid | out_ready);
  assign pop       = out_load & position[1];
  assign push      = inflight & !stop & !start;

  // Select with one-hot pointers to keep the fanout of each register low
  always_comb begin
    for (int k = 0; k < 16; k++)
      chip[k] = buffer[k / 4][16 * (k % 4) +: 16];
    first_chip  = 16'd0;
    second_chip = 16'd0;
    for (int k = 0; k < 16; k++) begin
      first_chip  = first_chip  | (chip[k] & {16{chip_select[k]}});
      second_chip = second_chip | (chip[(k + 1) % 16] & {16{chip_select[k]}});
    end
    fetched = {32'd0, first_pair & {32{inflight_first}}};
    for (int b = 0; b < 8; b++)
      fetched = fetched | (bank_data[b*64 +: 64] & {64{inflight_select[b]}});
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      fetch_word       <= 14'd0;
      count            <= 3'd0;
      write_slot       <= 2'd0;
      inflight         <= 1'b0;
      inflight_first   <= 1'b0;
      inflight_refetch <= 1'b0;
      inflight_select  <= 8'd0;
      advanced         <= 1'b0;
      first_taken      <= 1'b0;
      tail_first_only  <= 1'b0;
      position         <= 2'd0;
      chip_select      <= 16'd0;
      out_valid        <= 1'b0;
    end else if (start) begin
      active           <= 1'b1;
      fetch_word       <= origin[15:2];
      position         <= origin[1:0];
      chip_select      <= 16'(1) << origin[1:0];
      count            <= 3'd0;
      write_slot       <= 2'd0;
      inflight         <= 1'b0;
      inflight_first   <= 1'b0;
      advanced         <= 1'b0;
      first_taken      <= 1'b0;
      tail_first_only  <= 1'b0;
      out_valid        <= 1'b0;
    end else if (stop) begin
      active           <= 1'b0;
      count            <= 3'd0;
      inflight         <= 1'b0;
      inflight_first   <= 1'b0;
      advanced         <= 1'b0;
      first_taken      <= 1'b0;
      tail_first_only  <= 1'b0;
      out_valid        <= !clear_output & (out_load | (out_valid & !out_ready));
    end else begin
      inflight         <= grant | take_first;
      inflight_first   <= take_first;
      inflight_refetch <= grant & first_taken;
      inflight_select  <= take_first ? 8'd0 : 8'(1) << request_bank;
      advanced         <= grant;
      first_taken      <= take_first | (first_taken & !grant);
      if (grant)
        fetch_word <= fetch_word + 14'd1;

      // A partial word keeps its slot until the whole word replaces it
      if (push) begin
        tail_first_only <= inflight_first;
        if (!inflight_first)
          write_slot <= write_slot + 2'd1;
      end
      count <= count + {2'b00, push & !inflight_refetch} - {2'b00, pop};
      if (out_load) begin
        position    <= position + 2'd2;
        chip_select <= {chip_select[13:0], chip_select[15:14]};
      end
      out_valid <= out_load | (out_valid & !out_ready);
    end
  end

  // Store each fetched word through its own slot clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic        slot_clk;
    logic [63:0] word;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (inflight & (write_slot == 2'(i))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk)
      word <= fetched;

    assign buffer[i] = word;
  end

  // Load the output pair, with a zero second chip when only the first has arrived
  always_ff @(posedge gated_clk)
    out_data <= {second_chip & {16{whole | !half_ok}}, first_chip};

endmodule
