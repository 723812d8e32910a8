// Lane capture and FIFO

module lane_capture (
  input  logic        lane_clk,
  input  logic        lane_rst_n,
  input  logic [11:0] lane_data,
  input  logic        lane_valid,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        pop,
  input  logic        flush,
  output logic [12:0] word,
  output logic        empty,
  output logic        overflow
);

  logic [12:0] captured;

  // Capture flops at the pins, no reset to keep the input path short
  always_ff @(posedge lane_clk)
    captured <= {lane_valid, lane_data};

  lane_fifo u_fifo (
    .write_clk   (lane_clk),
    .write_rst_n (lane_rst_n),
    .write_data  (captured),
    .read_clk    (core_clk),
    .read_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .pop         (pop),
    .flush       (flush),
    .read_data   (word),
    .empty       (empty),
    .overflow    (overflow)
  );

endmodule
