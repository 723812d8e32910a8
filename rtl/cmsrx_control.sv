// Frame control

module cmsrx_control (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_enable,
  input  logic         cfg_loaded,

  input  logic         lane_overflow,
  input  logic         lane_pairing_error,

  input  logic         derot_valid,
  input  logic [15:0]  derot_index,
  input  logic         sync_locked,
  input  logic         sync_lost,
  input  logic         sfd_found,
  input  logic [15:0]  sfd_index,
  input  logic [19:0]  freq_word,
  input  logic [19:0]  stream_phase,
  output logic         search_start,
  output logic         corr_hold,
  output logic         sfd_accept,

  input  logic         est_done,
  input  logic         fingers_valid,
  input  logic         est_dropped,
  output logic         frame_abort,

  output logic         stream_start,
  output logic [15:0]  stream_origin,
  output logic         header_done,
  output logic         header_ok,
  output logic [15:0]  payload_blocks,
  output logic         rake_start,
  output logic [15:0]  rake_origin,
  input  logic         buffer_overflow,

  input  logic         result_valid,
  input  logic [135:0] info_bytes,
  input  logic [3:0]   corrected_count,
  input  logic         uncorrectable,

  output logic         hdr_valid,
  output logic [31:0]  hdr_data,
  output logic         hdr_last,
  input  logic         hdr_ready,
  input  logic         hdr_taken,

  output logic [128:0] status
);

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    SEARCH  = 3'd1,
    LOCKED  = 3'd2,
    CES     = 3'd3,
    HEADER  = 3'd4,
    PAYLOAD = 3'd5
  } state_t;

  localparam logic [22:0] HEADER_END = 23'd18944;
  localparam logic [22:0] PAYLOAD_TAIL = 23'd128;

  state_t      state;
  state_t      state_next;
  logic        searching;
  logic        in_frame;
  logic        frame_end;
  logic        abort_now;
  logic        header_accept;
  logic        header_good;
  logic [15:0] length;
  logic        rake_pending;
  logic [22:0] position;
  logic        position_valid;
  logic [22:0] payload_end;
  logic        payload_written;

  logic [19:0] last_freq_word;
  logic [19:0] last_stream_phase;
  logic [15:0] frame_count;
  logic [15:0] headers_decoded;
  logic [3:0]  last_corrected;
  logic        last_uncorrectable;
  logic [7:0]  lane_events;
  logic [7:0]  buffer_overflows;
  logic [7:0]  estimate_drops;
  logic [7:0]  header_drops;

  logic         header_taken;
  logic         header_busy;
  logic [2:0]   beat;
  logic [31:0]  beat_word [4];
  logic [12:0]  beat_tail;
  logic         payload_armed;

  // Capture enables are registered and replicated, so each drives one field; the sync unit and
  // the decoder hold their results until the next frame. Each copy sees its own output, which
  // keeps synthesis from merging them and costs nothing because accepts never come back to back.
  (* keep *) logic [2:0] sfd_capture;
  (* keep *) logic [4:0] header_capture;

  assign searching = state == SEARCH || state == LOCKED;
  assign in_frame = state == CES || state == HEADER || state == PAYLOAD;
  assign sfd_accept = sfd_found && searching && cfg_enable && !buffer_overflow;
  assign header_accept = result_valid && state == HEADER;
  assign length = {info_bytes[15:8], info_bytes[7:0]};
  assign header_good = !uncorrectable && length != 16'd0;
  assign payload_written = payload_armed && position_valid && position >= payload_end;
  assign abort_now = in_frame && (!cfg_enable || buffer_overflow);

  // Next state
  always_comb begin
    state_next = state;
    frame_end = 1'b0;
    if (!cfg_enable) begin
      state_next = IDLE;
    end else if (state == IDLE) begin
      state_next = SEARCH;
    end else if (buffer_overflow) begin
      state_next = SEARCH;
      frame_end = 1'b1;
    end else begin
      case (state)
        SEARCH: begin
          // The detector clears sync_locked a cycle after a search start
          if (sfd_accept)
            state_next = CES;
          else if (sync_locked && !search_start)
            state_next = LOCKED;
        end
        LOCKED: begin
          if (sfd_accept) begin
            state_next = CES;
          end else if (!sync_locked) begin
            state_next = SEARCH;
            frame_end = 1'b1;
          end
        end
        CES: begin
          if (est_done)
            state_next = HEADER;
        end
        HEADER: begin
          if (header_accept && !header_good) begin
            state_next = SEARCH;
            frame_end = 1'b1;
          end else if (header_accept) begin
            state_next = PAYLOAD;
          end
        end
        PAYLOAD: begin
          if (payload_written) begin
            state_next = SEARCH;
            frame_end = 1'b1;
          end
        end
        default: begin
          state_next = IDLE;
        end
      endcase
    end
  end

  // State and frame pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      search_start <= 1'b0;
      corr_hold <= 1'b1;
      frame_abort <= 1'b0;
      stream_start <= 1'b0;
      header_done <= 1'b0;
      header_ok <= 1'b0;
      payload_blocks <= '0;
      rake_start <= 1'b0;
      rake_pending <= 1'b0;
    end else begin
      state <= state_next;
      search_start <= frame_end || (state == IDLE && cfg_enable) || (state == SEARCH && sync_lost);
      corr_hold <= state_next == IDLE || state_next == HEADER || state_next == PAYLOAD;
      frame_abort <= abort_now;
      stream_start <= state == CES && state_next == HEADER;

      // End a started stream at the header's final beat when the frame is dropped before its header
      header_done <= (header_accept && cfg_enable && !buffer_overflow) || (state == HEADER && !cfg_enable);
      if (header_accept) begin
        header_ok <= header_good;
        payload_blocks <= length;
      end else if (state == HEADER && !cfg_enable) begin
        header_ok <= 1'b0;
      end

      // Start the RAKE reader once the fingers are known
      rake_start <= 1'b0;
      if (state_next == CES && state != CES) begin
        rake_pending <= 1'b1;
      end else if (rake_pending && fingers_valid && (state == CES || state == HEADER)) begin
        rake_pending <= 1'b0;
        rake_start <= 1'b1;
      end else if (!in_frame) begin
        rake_pending <= 1'b0;
      end
    end
  end

  // Frame values kept for the status registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sfd_capture <= '0;
      header_capture <= '0;
      header_taken <= 1'b0;
    end else begin
      for (int copy = 0; copy < 3; copy++)
        sfd_capture[copy] <= sfd_accept && !sfd_capture[copy];
      for (int copy = 0; copy < 5; copy++)
        header_capture[copy] <= header_accept && !header_busy && !header_capture[copy];
      header_taken <= header_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      stream_origin <= '0;
    else if (sfd_capture[0])
      stream_origin <= sfd_index - 16'd31;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_freq_word <= '0;
    else if (sfd_capture[1])
      last_freq_word <= freq_word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      last_stream_phase <= '0;
    else if (sfd_capture[2])
      last_stream_phase <= stream_phase;
  end

  assign rake_origin = stream_origin + 16'd2048;

  // Track the stream position of the derotated chips for the payload end
  always_ff @(posedge clk) begin
    if (!rst_n || sfd_capture[0]) begin
      position <= '0;
      position_valid <= 1'b0;
    end else if (in_frame && derot_valid) begin
      position_valid <= 1'b1;
      if (position_valid)
        position <= position + 23'd2;
      else
        position <= {7'd0, derot_index - stream_origin} + 23'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_end <= '0;
      payload_armed <= 1'b0;
    end else if (header_taken) begin
      payload_end <= HEADER_END + {1'b0, payload_blocks, 6'd0} + PAYLOAD_TAIL;
      payload_armed <= 1'b1;
    end else if (state != PAYLOAD) begin
      payload_armed <= 1'b0;
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_count <= '0;
      headers_decoded <= '0;
      last_corrected <= '0;
      last_uncorrectable <= 1'b0;
      lane_events <= '0;
      buffer_overflows <= '0;
      estimate_drops <= '0;
      header_drops <= '0;
    end else begin
      if (sfd_accept)
        frame_count <= frame_count + 16'd1;
      if (header_taken) begin
        headers_decoded <= headers_decoded + 16'd1;
        last_corrected <= corrected_count;
        last_uncorrectable <= uncorrectable;
      end

      // Saturate the 8-bit event counts
      if (lane_overflow && lane_pairing_error)
        lane_events <= lane_events >= 8'd254 ? 8'd255 : lane_events + 8'd2;
      else if ((lane_overflow || lane_pairing_error) && lane_events != 8'd255)
        lane_events <= lane_events + 8'd1;
      if (buffer_overflow && buffer_overflows != 8'd255)
        buffer_overflows <= buffer_overflows + 8'd1;
      if (est_dropped && estimate_drops != 8'd255)
        estimate_drops <= estimate_drops + 8'd1;
      if (header_accept && (header_busy || header_capture[0]) && header_drops != 8'd255)
        header_drops <= header_drops + 8'd1;
    end
  end

  assign status = {state, cfg_loaded, last_freq_word, last_stream_phase, stream_origin, frame_count,
                   last_corrected, last_uncorrectable, headers_decoded,
                   header_drops, estimate_drops, buffer_overflows, lane_events};

  // Header port: keep one decoded header until its final beat is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_busy <= 1'b0;
      beat <= '0;
    end else if (header_capture[0]) begin
      header_busy <= 1'b1;
      beat <= '0;
    end else begin
      if (hdr_valid && hdr_ready)
        beat <= beat + 3'd1;
      if (hdr_taken)
        header_busy <= 1'b0;
    end
  end

  for (genvar word = 0; word < 4; word++) begin : g_beat
    always_ff @(posedge clk) begin
      if (header_capture[word])
        beat_word[word] <= info_bytes[32*word +: 32];
    end
  end

  always_ff @(posedge clk) begin
    if (header_capture[4])
      beat_tail <= {uncorrectable, corrected_count, info_bytes[135:128]};
  end

  assign hdr_valid = header_busy && beat <= 3'd4;
  assign hdr_last = beat == 3'd4;

  always_comb begin
    case (beat)
      3'd0:    hdr_data = beat_word[0];
      3'd1:    hdr_data = beat_word[1];
      3'd2:    hdr_data = beat_word[2];
      3'd3:    hdr_data = beat_word[3];
      default: hdr_data = {beat_tail[12], 11'd0, beat_tail[11:8], 8'd0, beat_tail[7:0]};
    endcase
  end

endmodule
