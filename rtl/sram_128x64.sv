// Estimate memory, 128 words of 64 bits

module sram_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [6:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // Clock the macro only on an access
  // Its clock pin draws the same energy with ce_in low, so the gate stops
  // the clock in idle cycles. ce_in stays on the macro as well.
  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  fakeram7_128x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
