// Domain reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  logic first_stage;

  // Two plain flops, so the domain enters and leaves reset on its own edges
  always_ff @(posedge clk) begin
    first_stage <= rst_n_in;
    rst_n_out <= first_stage;
  end

endmodule
