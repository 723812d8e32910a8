// Configuration bundle crossing, hclk to core

module regs_config_sync (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        config_write,
  input  logic        ctrl_enable,
  input  logic [15:0] sync_thresh,
  input  logic [3:0]  loop_shift,
  input  logic        loop_enable,
  input  logic        core_clk,
  input  logic        core_rst_n,
  output logic        core_enable,
  output logic [15:0] core_sync_thresh,
  output logic [3:0]  core_loop_shift,
  output logic        core_loop_enable,
  output logic        core_config_loaded
);

  logic        programmed;
  logic        pending;
  logic        send_toggle;
  logic        ack_synced;
  logic        request_synced;
  logic        request_seen;
  logic        in_flight;
  logic [1:0]  settle_count;
  logic        settled;
  logic        restart;
  logic        send;
  logic        held_valid;
  logic        held_enable;
  logic [15:0] held_sync_thresh;
  logic [3:0]  held_loop_shift;
  logic        held_loop_enable;

  logic        send_synced;
  logic        request_seen_synced;
  logic        ack_toggle;
  logic        request_toggle;
  logic        requested;

  // hclk side
  synchronizer #(.WIDTH(2)) u_to_hclk (
    .clk (hclk),
    .d   ({ack_toggle, request_toggle}),
    .q   ({ack_synced, request_synced})
  );

  assign in_flight = send_toggle != ack_synced;

  // Wait 3 cycles after hresetn before the first bundle. A round trip through both
  // synchronizers takes at most 3 hclk cycles, so by then no toggle sent before the
  // reset, or found at power-up, is still on its way.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 2'd1;
  end

  assign settled = &settle_count;
  assign restart = settle_count == 2'd2;
  assign send    = settled && pending && !in_flight;

  // Send when something changed and the previous bundle is acknowledged
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      programmed <= 1'b0;
      pending <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (config_write)
        programmed <= 1'b1;

      if (config_write || request_synced != request_seen)
        pending <= 1'b1;
      else if (send)
        pending <= 1'b0;
    end
  end

  // The toggle keeps its value in reset and changes only with a new bundle.
  // The first bundle after hresetn sets it to 0, which gives it a known start.
  always_ff @(posedge hclk) begin
    if (restart || send) begin
      held_valid <= programmed;
      held_enable <= ctrl_enable;
      held_sync_thresh <= sync_thresh;
      held_loop_shift <= loop_shift;
      held_loop_enable <= loop_enable;
    end

    if (restart)
      send_toggle <= 1'b0;
    else if (send)
      send_toggle <= ~send_toggle;
  end

  // Core side
  synchronizer #(.WIDTH(2)) u_to_core (
    .clk (core_clk),
    .d   ({send_toggle, request_seen}),
    .q   ({send_synced, request_seen_synced})
  );

  // Follow the hclk side also in reset, so no toggle is seen that was not sent.
  // After reset, ask once for the bundle because anything sent during reset was not
  // loaded. The request waits until the hclk side has seen the reset value, so that
  // it is never lost in a short reset.
  always_ff @(posedge core_clk) begin
    ack_toggle <= send_synced;
    if (!core_rst_n) begin
      request_toggle <= 1'b0;
      requested <= 1'b0;
      core_config_loaded <= 1'b0;
      core_enable <= 1'b1;
      core_sync_thresh <= 16'h1000;
      core_loop_shift <= 4'h1;
      core_loop_enable <= 1'b1;
    end else begin
      if (!requested && request_seen_synced == request_toggle) begin
        request_toggle <= ~request_toggle;
        requested <= 1'b1;
      end

      if (send_synced != ack_toggle && held_valid) begin
        core_config_loaded <= 1'b1;
        core_enable <= held_enable;
        core_sync_thresh <= held_sync_thresh;
        core_loop_shift <= held_loop_shift;
        core_loop_enable <= held_loop_enable;
      end
    end
  end

endmodule
