// Two-entry skid buffer for a demodulator port

module dmport_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  // The control state is replicated per slice of the word, so no select net drives more than
  // about ten data flops; the port ready arrives late and cannot wait for a buffer tree.
  localparam int SLICE = 10;
  localparam int SLICES = (WIDTH + SLICE - 1) / SLICE;

  (* keep *) logic [SLICES-1:0] out_full;
  (* keep *) logic [SLICES-1:0] skid_full;
  logic [WIDTH-1:0] skid_data;

  assign out_valid = out_full[0];
  assign in_ready = !skid_full[0];

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int LOW = slice * SLICE;
    localparam int HIGH = (LOW + SLICE < WIDTH ? LOW + SLICE : WIDTH) - 1;

    logic take;
    logic advance;

    assign take = in_valid && !skid_full[slice];
    assign advance = out_ready || !out_full[slice];

    // Move the skid entry or the input to the output; park the input when the output is held
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        out_full[slice] <= 1'b0;
        skid_full[slice] <= 1'b0;
      end else if (advance) begin
        out_full[slice] <= skid_full[slice] || take;
        skid_full[slice] <= 1'b0;
      end else if (take) begin
        skid_full[slice] <= 1'b1;
      end
    end

    // Clear the output word in reset and change it only with a beat, so it is never unknown
    always_ff @(posedge clk) begin
      if (!rst_n)
        out_data[HIGH:LOW] <= '0;
      else if (advance && (skid_full[slice] || in_valid))
        out_data[HIGH:LOW] <= skid_full[slice] ? skid_data[HIGH:LOW] : in_data[HIGH:LOW];
    end

    always_ff @(posedge clk) begin
      if (!advance && take)
        skid_data[HIGH:LOW] <= in_data[HIGH:LOW];
    end
  end

endmodule
