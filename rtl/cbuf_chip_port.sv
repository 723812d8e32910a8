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
  logic [21:0] beat_count;
  logic        final_loaded;
  logic        aborting;
  logic        last_beat;
  logic        header_known;
  logic [21:0] final_beat;
  logic        overflow_seen;

  // Launch the queued stream once the port is free
  assign reader_start  = !active & pending;
  assign reader_origin = pending_origin;
  assign stream_active = active | pending;

  // Hold the header's final beat until the header is decoded
  logic load_last;
  logic overflow_abort;

  assign reader_advance = active & !final_loaded & !aborting & !overflow_seen & ((beat_count != HEADER_LAST_BEAT) | header_known);
  assign load_last      = header_known & (beat_count == final_beat);
  assign overflow_abort = active & !final_loaded & !aborting & overflow_seen;
  assign reader_stop    = (reader_load & load_last) | overflow_abort;

  // Offer the held beat, then the abort beat
  logic abort_beat;
  logic stream_end;

  assign abort_beat = aborting & !reader_valid;
  assign chip_valid = reader_valid | abort_beat;
  assign chip_data  = reader_valid ? reader_data : 32'd0;
  assign chip_last  = reader_valid ? last_beat : abort_beat;
  assign chip_abort = abort_beat;
  assign stream_end = chip_valid & chip_ready & chip_last;

  // Compare the write index with the next unread word
  logic [13:0] unread_words;

  assign unread_words = write_word - reader_fetch_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      overflow_seen <= 1'b0;
    else
      overflow_seen <= reader_active & (unread_words > OVERFLOW_WORDS) & !unread_words[13];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      pending        <= 1'b0;
      pending_origin <= 16'd0;
      beat_count     <= 22'd0;
      final_loaded   <= 1'b0;
      aborting       <= 1'b0;
      last_beat      <= 1'b0;
      header_known   <= 1'b0;
      final_beat     <= 22'd0;
      overflow       <= 1'b0;
    end else begin
      overflow <= overflow_abort;

      // Queue each new stream
      if (stream_start) begin
        pending        <= 1'b1;
        pending_origin <= stream_origin;
      end else if (reader_start || overflow_abort) begin
        pending        <= 1'b0;
      end

      // Record the header outcome for the stream
      if (header_done && (active || pending) && !header_known) begin
        header_known <= 1'b1;
        final_beat   <= header_ok ? HEADER_LAST_BEAT + {1'b0, payload_blocks, 5'd0} + PAYLOAD_TAIL_BEATS : HEADER_LAST_BEAT;
      end

      // Count the beats handed to the port
      if (reader_start) begin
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
