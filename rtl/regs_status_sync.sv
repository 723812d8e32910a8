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

  // Core side: take a new snapshot as soon as the last one is acknowledged
  synchronizer #(.WIDTH(1)) u_ack_sync (
    .clk (core_clk),
    .d   (ack_toggle),
    .q   (ack_synced)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      send_toggle <= ack_synced;
    end else if (send_toggle == ack_synced) begin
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

  always_ff @(posedge hclk) begin
    // Follow the core's toggle in reset, so a snapshot that the core may be
    // replacing is never captured right after hresetn
    if (!hresetn) begin
      ack_toggle <= send_synced;
      status <= '0;
    end else if (send_synced != ack_toggle) begin
      ack_toggle <= send_synced;
      status <= snapshot;
    end
  end

endmodule
