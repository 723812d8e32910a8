// Status bundle crossing, core to hclk

module regs_status_sync #(
  parameter int WIDTH = 129
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic [WIDTH-1:0] core_status,
  input  logic             hclk,
  input  logic             hresetn,
  output logic [WIDTH-1:0] status
);

  logic [WIDTH-1:0] snapshot;
  logic             send_toggle;
  logic             ack_synced;
  logic             send_synced;
  logic             ack_toggle;
  logic [4:0]       settle_count;
  logic             settled;

  // Core side
  synchronizer #(.WIDTH(1)) u_ack_sync (
    .clk (core_clk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  // Wait 31 cycles after reset before the first snapshot. A round trip through both
  // synchronizers takes at most 18 core cycles at 250 MHz hclk, so by then no toggle
  // sent before the reset, or found at power-up, is still on its way.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      settle_count <= '0;
    else if (!settled)
      settle_count <= settle_count + 5'd1;
  end

  assign settled = &settle_count;

  // The toggle keeps its value in reset and changes only with a new snapshot.
  // The first snapshot sets it to 0, which gives it a known start.
  always_ff @(posedge core_clk) begin
    if (settle_count == 5'd30) begin
      snapshot <= core_status;
      send_toggle <= 1'b0;
    end else if (settled && send_toggle == ack_synced) begin
      snapshot <= core_status;
      send_toggle <= ~send_toggle;
    end
  end

  // hclk side
  synchronizer #(.WIDTH(1)) u_send_sync (
    .clk (hclk),
    .d   (send_toggle),
    .q   (send_synced)
  );

  // Follow the core's toggle also in reset, so a snapshot that the core may be
  // replacing is never captured right after hresetn
  always_ff @(posedge hclk) begin
    ack_toggle <= send_synced;
    if (!hresetn)
      status <= '0;
    else if (send_synced != ack_toggle)
      status <= snapshot;
  end

endmodule
