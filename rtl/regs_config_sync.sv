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
  logic        held_valid;
  logic        held_enable;
  logic [15:0] held_sync_thresh;
  logic [3:0]  held_loop_shift;
  logic        held_loop_enable;

  logic        send_synced;
  logic        request_seen_synced;
  logic        ack_toggle;
  logic        request_toggle;
  logic        started;

  // hclk side
  synchronizer #(.WIDTH(2)) u_to_hclk (
    .clk (hclk),
    .d   ({ack_toggle, request_toggle}),
    .q   ({ack_synced, request_synced})
  );

  assign in_flight = send_toggle != ack_synced;

  // Send when something changed and the previous bundle is acknowledged.
  // hresetn clears only the valid bit, so a load torn by a reset still sees consistent data.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      programmed <= 1'b0;
      pending <= 1'b0;
      send_toggle <= 1'b0;
      request_seen <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      request_seen <= request_synced;
      if (config_write)
        programmed <= 1'b1;

      if (pending && !in_flight) begin
        held_valid <= programmed;
        send_toggle <= ~send_toggle;
      end

      if (config_write || request_synced != request_seen)
        pending <= 1'b1;
      else if (!in_flight)
        pending <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (hresetn && pending && !in_flight) begin
      held_enable <= ctrl_enable;
      held_sync_thresh <= sync_thresh;
      held_loop_shift <= loop_shift;
      held_loop_enable <= loop_enable;
    end
  end

  // Core side
  synchronizer #(.WIDTH(2)) u_to_core (
    .clk (core_clk),
    .d   ({send_toggle, request_seen}),
    .q   ({send_synced, request_seen_synced})
  );

  // Follow the hclk side while in reset, so no toggle is seen that was not sent,
  // then ask once for the bundle because anything sent during reset was not loaded.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ack_toggle <= send_synced;
      request_toggle <= request_seen_synced;
      started <= 1'b0;
      core_config_loaded <= 1'b0;
      core_enable <= 1'b1;
      core_sync_thresh <= 16'h1000;
      core_loop_shift <= 4'h1;
      core_loop_enable <= 1'b1;
    end else begin
      started <= 1'b1;
      if (!started)
        request_toggle <= ~request_toggle;

      if (send_synced != ack_toggle) begin
        ack_toggle <= send_synced;
        if (held_valid) begin
          core_config_loaded <= 1'b1;
          core_enable <= held_enable;
          core_sync_thresh <= held_sync_thresh;
          core_loop_shift <= held_loop_shift;
          core_loop_enable <= held_loop_enable;
        end
      end
    end
  end

endmodule
