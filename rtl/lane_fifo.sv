// Lane dual-clock FIFO

module lane_fifo (
  input  logic        write_clk,
  input  logic        write_rst_n,
  input  logic [12:0] write_data,
  input  logic        read_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,
  input  logic        pop,
  input  logic        flush,
  output logic [12:0] read_data,
  output logic        empty,
  output logic        overflow
);

  logic [3:0]  write_pointer;
  logic [3:0]  write_gray;
  logic [3:0]  read_gray_synced;
  logic        full;
  logic        recovering;
  logic        write_enable;
  logic        overflow_toggle;
  logic [103:0] storage;

  logic [3:0]  read_pointer;
  logic [3:0]  read_gray;
  logic [3:0]  write_gray_synced;
  logic [3:0]  write_pointer_synced;
  logic [3:0]  drain_target;
  logic        draining;
  logic        empty_raw;
  logic        advance;
  logic [3:0]  read_pointer_next;
  logic        overflow_synced;
  logic        overflow_seen;

  // Write side
  synchronizer #(.WIDTH(4)) u_read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_synced)
  );

  assign full = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_enable = write_rst_n && !full && !recovering;

  always_ff @(posedge write_clk) begin
    if (!write_rst_n) begin
      write_pointer <= '0;
      write_gray <= '0;
      recovering <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      if (write_enable) begin
        write_pointer <= write_pointer + 4'd1;
        write_gray <= (write_pointer + 4'd1) ^ ((write_pointer + 4'd1) >> 1);
      end

      // Stop writing after an overflow until the core has emptied the FIFO.
      // The words lost meanwhile are flushed anyway, and a single flag per overflow reaches the core.
      if (full && !recovering) begin
        recovering <= 1'b1;
        overflow_toggle <= ~overflow_toggle;
      end else if (recovering && write_gray == read_gray_synced) begin
        recovering <= 1'b0;
      end
    end
  end

  // Word registers, each gated on its own write
  for (genvar entry = 0; entry < 8; entry++) begin : g_word
    logic word_write;
    logic word_clk;

    assign word_write = write_enable && write_pointer[2:0] == 3'(entry);

    clock_gate u_gate (
      .clk         (write_clk),
      .enable      (word_write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    logic [12:0] word_register;

    always_ff @(posedge word_clk)
      word_register <= write_data;

    assign storage[13*entry +: 13] = word_register;
  end

  // Read side
  synchronizer #(.WIDTH(4)) u_write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  synchronizer #(.WIDTH(1)) u_overflow_sync (
    .clk (read_clk),
    .d   (overflow_toggle),
    .q   (overflow_synced)
  );

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_binary
    assign write_pointer_synced[bit_index] = ^write_gray_synced[3:bit_index];
  end

  assign empty_raw = read_gray == write_gray_synced;
  assign empty = empty_raw || draining;
  assign read_data = storage[13*read_pointer[2:0] +: 13];
  assign overflow = overflow_synced != overflow_seen;

  // Drain one word a cycle up to the flush point, to keep the pointer in Gray steps
  assign advance = draining ? read_pointer != drain_target : pop && !empty_raw;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge read_clk) begin
    if (!read_rst_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      drain_target <= '0;
      draining <= 1'b0;
      overflow_seen <= overflow_synced;
    end else begin
      overflow_seen <= overflow_synced;
      if (advance) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
      if (flush) begin
        drain_target <= write_pointer_synced;
        draining <= 1'b1;
      end else if (draining && !advance) begin
        draining <= 1'b0;
      end
    end
  end

endmodule
