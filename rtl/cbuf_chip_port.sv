// Chip port stream sequencing

module cbuf_chip_port (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_start,
  input  logic [15:0] stream_origin,
  input  logic        header_done,
  input  logic        header_ok,
  input  logic [15:0] payload_blocks,

  input  logic [13:0] write_word,
  input  logic        reader_active,
  input  logic [13:0] reader_fetch_word,
  output logic        reader_start,
  output logic [15:0] reader_origin,
  output logic        reader_stop,
  output logic        reader_advance,
  input  logic        reader_valid,
  input  logic [31:0] reader_data,
  input  logic        reader_load,

  output logic        chip_valid,
  output logic [31:0] chip_data,
  output logic        chip_last,
  output logic        chip_abort,
  input  logic        chip_ready,

  output logic        overflow,
  output logic        stream_active
);

  localparam logic [21:0] HEADER_LAST_BEAT = 22'd9471;
  localparam logic [21:0] PAYLOAD_TAIL_BEATS = 22'd64;
  localparam logic [13:0] OVERFLOW_WORDS   = 14'd2032;

  logic        active;
  logic        pending;
  logic [15:0] pending_origin;
  logic [7:0]  aborts_owed;
  logic        owing;
  logic [21:0] beat_count;
  logic        final_loaded;
  logic        aborting;
  logic        last_beat;
  logic        header_known;
  logic [21:0] final_beat;
  logic        overflow_seen;
  logic        waiting_overflow_seen;

  // Streams leave in frame order, first the owed abort beats and then the queued stream
  logic start_abort;

  assign start_abort   = !active & owing;
  assign reader_start  = !active & !owing & pending;
  assign reader_origin = pending_origin;
  assign stream_active = active | pending | owing;

  // Hold the header's final beat until the header is decoded
  logic load_last;
  logic overflow_abort;
  logic waiting_overflow;
  logic overflow_event;

  assign reader_advance   = active & !final_loaded & !aborting & !overflow_seen & ((beat_count != HEADER_LAST_BEAT) | header_known);
  assign load_last        = header_known & (beat_count == final_beat);
  assign overflow_abort   = active & !final_loaded & !aborting & overflow_seen;
  assign waiting_overflow = active & pending & waiting_overflow_seen;
  assign overflow_event   = overflow_abort | waiting_overflow;
  assign reader_stop      = (reader_load & load_last) | overflow_abort;

  // A queued stream that can no longer be read owes an abort beat. An overflow returns the receiver
  // to search, which ends the frame in reception, and that frame's stream may start in the cycle of
  // the overflow or the next, before the control sees it. A header or a second start while a stream
  // is queued only follows a cleared CTRL[0], and the queued stream is dropped then too.
  logic pending_dropped;
  logic start_dropped;
  logic [8:0] owed_sum;

  assign pending_dropped = pending & !reader_start & (overflow_event | stream_start | header_done);
  assign start_dropped   = stream_start & (overflow_event | overflow);
  assign owed_sum        = {1'b0, aborts_owed} + {8'd0, pending_dropped} + {8'd0, start_dropped}
                         - {8'd0, start_abort};

  // Offer the held beat, then the abort beat
  logic abort_beat;
  logic stream_end;

  assign abort_beat = aborting & !reader_valid;
  assign chip_valid = reader_valid | abort_beat;
  assign chip_data  = reader_valid ? reader_data : 32'd0;
  assign chip_last  = reader_valid ? last_beat : abort_beat;
  assign chip_abort = abort_beat;
  assign stream_end = chip_valid & chip_ready & chip_last;

  // Compare the write index with the next unread word, or with chip 0 of the queued stream once the
  // reader has stopped. A queued stream starts after the one being read, so it is still within reach
  // when the reader stops, and its distance cannot pass 8,192 words unseen.
  logic [13:0] measured_word;
  logic [13:0] unread_words;
  logic        too_far;

  assign measured_word = reader_active ? reader_fetch_word : pending_origin[15:2];
  assign unread_words  = write_word - measured_word;
  assign too_far       = (unread_words > OVERFLOW_WORDS) & !unread_words[13];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overflow_seen         <= 1'b0;
      waiting_overflow_seen <= 1'b0;
    end else begin
      overflow_seen         <= reader_active & too_far;
      waiting_overflow_seen <= !reader_active & pending & !stream_start & too_far;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      pending        <= 1'b0;
      pending_origin <= 16'd0;
      aborts_owed    <= 8'd0;
      owing          <= 1'b0;
      beat_count     <= 22'd0;
      final_loaded   <= 1'b0;
      aborting       <= 1'b0;
      last_beat      <= 1'b0;
      header_known   <= 1'b0;
      final_beat     <= 22'd0;
      overflow       <= 1'b0;
    end else begin
      overflow <= overflow_event;

      // Queue each new stream, and count the abort beats owed up to 255
      if (stream_start && !start_dropped) begin
        pending        <= 1'b1;
        pending_origin <= stream_origin;
      end else if (reader_start || pending_dropped) begin
        pending        <= 1'b0;
      end

      aborts_owed <= owed_sum[8] ? 8'd255 : owed_sum[7:0];
      owing       <= owed_sum != 9'd0;

      // Record the header outcome for the stream that is read or starts now
      if (header_done && !header_known && (reader_start || (active && !aborting && !pending))) begin
        header_known <= 1'b1;
        final_beat   <= header_ok ? HEADER_LAST_BEAT + {1'b0, payload_blocks, 5'd0} + PAYLOAD_TAIL_BEATS : HEADER_LAST_BEAT;
      end

      // Count the beats handed to the port
      if (start_abort) begin
        active       <= 1'b1;
        final_loaded <= 1'b0;
        aborting     <= 1'b1;
      end else if (reader_start) begin
        active       <= 1'b1;
        beat_count   <= 22'd0;
        final_loaded <= 1'b0;
        aborting     <= 1'b0;
      end else if (stream_end) begin
        active       <= 1'b0;
        aborting     <= 1'b0;
        header_known <= 1'b0;
      end else begin
        if (reader_load) begin
          beat_count <= beat_count + 22'd1;
          last_beat  <= load_last;
          if (load_last)
            final_loaded <= 1'b1;
        end
        if (overflow_abort)
          aborting <= 1'b1;
      end
    end
  end

endmodule
