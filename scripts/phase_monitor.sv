// Core cycles in each receiver state

module phase_monitor (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state
);

  localparam string NAMES [8] = '{"IDLE", "SEARCH", "LOCKED", "CES", "HEADER", "PAYLOAD", "STATE6", "STATE7"};

  longint cycles [8];
  longint reset_cycles = 0;
  longint total = 0;
  logic [2:0] last_state = 3'd0;
  bit started = 1'b0;

  // Count the state register as sampled on each edge
  always @(posedge clk) begin
    total++;
    cycles[state]++;
    if (!rst_n)
      reset_cycles++;
    if (started && state != last_state)
      $display("PHASE cycle %0d: %s to %s", total, NAMES[last_state], NAMES[state]);
    last_state = state;
    started = 1'b1;
  end

  final begin
    for (int index = 0; index < 8; index++)
      $display("PHASE count %s %0d", NAMES[index], cycles[index]);
    $display("PHASE count reset %0d", reset_cycles);
    $display("PHASE count total %0d", total);
  end

endmodule

bind cmsrx_control phase_monitor u_phase_monitor (
  .clk   (clk),
  .rst_n (rst_n),
  .state (state)
);
