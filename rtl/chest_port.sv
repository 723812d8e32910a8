// Estimate port reader

module chest_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic        window_one_start,

  output logic        read_enable,
  output logic [5:0]  read_address,
  input  logic [63:0] read_data,

  output logic        est_valid,
  output logic [47:0] est_data,
  output logic        est_last,
  output logic        est_abort,
  input  logic        est_ready,
  output logic        est_dropped
);

  localparam int DEPTH = 3;

  // Stream state
  logic       pending;
  logic [7:0] aborts_owed;
  logic       busy;
  logic       reading;
  logic       aborting;
  logic [5:0] next_address;

  // Beat buffer
  logic [47:0] buffer_data [DEPTH];
  logic        buffer_last [DEPTH];
  logic [1:0]  count;
  logic        inflight;
  logic        inflight_last;

  logic gated_clk;

  // Gate the beat buffer between streams
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (busy),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Offer the head beat, or the abort beat once the buffer is empty
  logic head_present;
  logic abort_beat;
  logic pop;
  logic stream_end;

  assign head_present = count != 2'd0;
  assign abort_beat   = aborting & !head_present;
  assign est_valid    = head_present | abort_beat;
  assign est_data     = head_present ? buffer_data[0] : 48'd0;
  assign est_last     = head_present ? buffer_last[0] : abort_beat;
  assign est_abort    = abort_beat;

  assign pop        = head_present & est_ready;
  assign stream_end = est_valid & est_ready & est_last;

  // Issue reads while the buffer has room
  logic cut;
  logic push;
  logic queue_drop;
  logic owe_abort;
  logic start_abort;
  logic start_read;

  assign cut          = window_one_start & busy & reading;
  assign read_enable  = reading & !window_one_start & ({1'b0, count} + {2'b00, inflight} < 3'(DEPTH));
  assign read_address = next_address;
  assign push         = inflight;

  // Streams start in frame order. Every queued estimate that the next frame overwrites
  // owes an abort beat, and these come before the one estimate that can still be read.
  // Beyond 255 owed abort beats a drop is only counted.
  assign queue_drop  = window_one_start & pending;
  assign owe_abort   = queue_drop & (aborts_owed != 8'd255 | start_abort);
  assign start_abort = !busy & (aborts_owed != 8'd0);
  assign start_read  = !busy & (aborts_owed == 8'd0) & pending & !start & !window_one_start;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending       <= 1'b0;
      aborts_owed   <= 8'd0;
      busy          <= 1'b0;
      reading       <= 1'b0;
      aborting      <= 1'b0;
      next_address  <= 6'd0;
      count         <= 2'd0;
      inflight      <= 1'b0;
      inflight_last <= 1'b0;
      est_dropped   <= 1'b0;
    end else begin
      est_dropped <= cut | queue_drop;

      // Queue a new estimate behind the streams in progress
      if (start)
        pending <= 1'b1;
      else if (queue_drop || start_read)
        pending <= 1'b0;

      aborts_owed <= aborts_owed + {7'd0, owe_abort} - {7'd0, start_abort};

      // Advance the read address
      inflight      <= read_enable;
      inflight_last <= next_address == 6'd63;
      if (read_enable) begin
        next_address <= next_address + 6'd1;
        if (next_address == 6'd63)
          reading <= 1'b0;
      end

      // Track the buffer fill
      if (cut) begin
        reading  <= 1'b0;
        aborting <= 1'b1;
        inflight <= 1'b0;
        count    <= (head_present && !pop) ? 2'd1 : 2'd0;
      end else begin
        count <= count + {1'b0, push} - {1'b0, pop};
      end

      // Close the stream and start the next one
      if (start_abort) begin
        busy          <= 1'b1;
        aborting      <= 1'b1;
      end else if (start_read) begin
        busy          <= 1'b1;
        reading       <= 1'b1;
        next_address  <= 6'd0;
      end else if (busy && stream_end) begin
        busy     <= 1'b0;
        aborting <= 1'b0;
      end
    end
  end

  // Shift the beat buffer
  always_ff @(posedge gated_clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      logic [1:0] slot;
      slot = count - {1'b0, pop};
      if (push && !cut && slot == 2'(i)) begin
        buffer_data[i] <= {read_data[63:52], read_data[47:36], read_data[31:20], read_data[15:4]};
        buffer_last[i] <= inflight_last;
      end else if (pop && i < DEPTH - 1) begin
        buffer_data[i] <= buffer_data[i+1];
        buffer_last[i] <= buffer_last[i+1];
      end
    end
  end

endmodule
