// Status bundle crossing testbench

module regs_status_sync_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  WIDTH         = 129;
  localparam real HCLK_PERIOD   = 4.0;
  localparam real CORE_PHASE    = 0.37;
  localparam real HCLK_PHASE    = 1.1;
  localparam real NEAR_NS       = 0.150;
  localparam real STATUS_LAG_NS = 60.0;
  localparam real RUN_NS        = 300.0;
  localparam real LASTING_NS    = 100.0;
  localparam real OUTPUT_DELAY  = 0.1;
  localparam real NEVER         = -1.0e9;
  localparam int  START_STATES  = 64;

  localparam logic [9:0] INDEX_STATUS = 10'h004;
  localparam logic [9:0] INDEX_EVENTS = 10'h00A;

  // Settings
  int unsigned seed;
  int          pulses;
  int          draws;
  real         core_period;
  int unsigned random_state;
  bit          settings_done = 1'b0;

  initial begin : settings
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("pulses=%d", pulses))
      pulses = 400;
    if (!$value$plusargs("draws=%d", draws))
      draws = 4;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.9411;
    random_state = seed * 32'h9E37_79B9 + 32'h6A09_E667;
    if (random_state == 0)
      random_state = 1;
    settings_done = 1'b1;
  end

  // Seeded draws, the same on every simulator
  function automatic int unsigned draw();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real uniform(input real low, input real high);
    return low + (high - low) * real'(draw() % 1000000) / 1000000.0;
  endfunction

  // Error reporting
  int    error_count = 0;
  string first_error = "";
  bit    run_finished = 1'b0;

  function automatic void fail(input string message);
    error_count++;
    if (error_count == 1)
      first_error = message;
    $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (run_finished)
      return;
    run_finished = 1'b1;
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors, first: %s", error_count, first_error);
    $finish(0);
  endtask

  // Clocks, with the last three rising edges of each kept for the handshake checks
  logic        core_clk = 1'b0;
  logic        hclk = 1'b0;
  int unsigned core_cycle = 0;
  real         core_edge_0 = NEVER;
  real         core_edge_1 = NEVER;
  real         core_edge_2 = NEVER;
  real         hclk_edge_0 = NEVER;
  real         hclk_edge_1 = NEVER;
  real         hclk_edge_2 = NEVER;

  initial begin : core_clock
    real next_edge;
    wait (settings_done);
    next_edge = CORE_PHASE;
    forever begin
      #(next_edge - $realtime);
      core_edge_2 = core_edge_1;
      core_edge_1 = core_edge_0;
      core_edge_0 = $realtime;
      core_cycle++;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
      next_edge += core_period;
    end
  end

  initial begin : host_clock
    real next_edge;
    next_edge = HCLK_PHASE;
    forever begin
      #(next_edge - $realtime);
      hclk_edge_2 = hclk_edge_1;
      hclk_edge_1 = hclk_edge_0;
      hclk_edge_0 = $realtime;
      hclk = 1'b1;
      #(HCLK_PERIOD / 2.0);
      hclk = 1'b0;
      next_edge += HCLK_PERIOD;
    end
  end

  // Core status stamped with its cycle, so a loaded bundle tells when it was written
  logic [WIDTH-1:0] core_status = '0;

  function automatic logic [WIDTH-1:0] stamp(input int unsigned cycle);
    return {cycle[0], cycle, ~cycle, cycle, ~cycle};
  endfunction

  function automatic bit is_bundle(input logic [WIDTH-1:0] value);
    return !$isunknown(value) && value == stamp(value[127:96]);
  endfunction

  // Stamp m is taken at the edge after it, edge m + 1 at CORE_PHASE + m periods
  function automatic real write_time(input int unsigned cycle);
    return CORE_PHASE + real'(cycle) * core_period;
  endfunction

  always @(posedge core_clk)
    core_status <= stamp(core_cycle);

  // Design
  logic             rst_n = 1'b0;
  logic             hresetn = 1'b0;
  logic             core_rst_n;
  logic [WIDTH-1:0] status;
  logic [9:0]       read_index = INDEX_STATUS;
  logic [31:0]      read_data;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  regs_status_sync #(.WIDTH(WIDTH)) dut (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .core_status (core_status),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .status      (status)
  );

  regs_file u_regs (
    .hclk         (hclk),
    .hresetn      (hresetn),
    .scan_en      (1'b0),
    .write_enable (1'b0),
    .write_index  (10'd0),
    .write_strobe (4'd0),
    .write_data   (32'd0),
    .read_index   (read_index),
    .read_data    (read_data),
    .status       (status),
    .ctrl_enable  (),
    .sync_thresh  (),
    .loop_shift   (),
    .loop_enable  (),
    .config_write ()
  );

  // Handshake flops: send toggle, its two synchronizer stages, acknowledge toggle, its two stages
  wire [5:0] handshake = {dut.send_toggle, dut.u_send_sync.first_stage, dut.u_send_sync.q,
                          dut.ack_toggle, dut.u_ack_sync.first_stage, dut.u_ack_sync.q};

  function automatic string state_name(input logic [5:0] state);
    return $sformatf("send %b%b%b ack %b%b%b", state[5], state[4], state[3], state[2], state[1], state[0]);
  endfunction

  // Deposit a start state while both resets hold
  bit               depositing = 1'b0;
  logic [5:0]       deposit_state;
  logic [WIDTH-1:0] deposit_snapshot;
  logic [WIDTH-1:0] deposit_status;
  bit               written = 1'b0;
  real              last_write = NEVER;
  real              last_load = NEVER;
  real              clear_edge = NEVER;
  int               write_count = 0;
  int               load_count = 0;

  task deposit(input logic [5:0] state, input logic [WIDTH-1:0] snapshot, input logic [WIDTH-1:0] held_status);
    deposit_state = state;
    deposit_snapshot = snapshot;
    deposit_status = held_status;
    depositing = 1'b1;
    force dut.send_toggle = deposit_state[5];
    force dut.u_send_sync.first_stage = deposit_state[4];
    force dut.u_send_sync.q = deposit_state[3];
    force dut.ack_toggle = deposit_state[2];
    force dut.u_ack_sync.first_stage = deposit_state[1];
    force dut.u_ack_sync.q = deposit_state[0];
    force dut.snapshot = deposit_snapshot;
    force dut.status = deposit_status;
    #0.001;
    release dut.send_toggle;
    release dut.u_send_sync.first_stage;
    release dut.u_send_sync.q;
    release dut.ack_toggle;
    release dut.u_ack_sync.first_stage;
    release dut.u_ack_sync.q;
    release dut.snapshot;
    release dut.status;
    depositing = 1'b0;
    written = 1'b0;
    last_write = NEVER;
    last_load = NEVER;
  endtask

  // Events of the window under judgement
  bit    judging = 1'b0;
  int    near_events;
  int    near_loads;
  int    order_events;
  int    stale_reads;
  int    unknown_toggles;
  int    unknown_reads;
  int    unwritten_loads;
  int    early_unwritten;
  int    reads;
  real   last_order_event;
  real   near_low;
  real   near_high;
  real   after_release_low;
  real   after_release_high;
  string first_event;
  real   core_release = NEVER;
  real   both_high_since = NEVER;

  task clear_window();
    near_events = 0;
    near_loads = 0;
    order_events = 0;
    stale_reads = 0;
    unknown_toggles = 0;
    unknown_reads = 0;
    unwritten_loads = 0;
    early_unwritten = 0;
    reads = 0;
    last_order_event = NEVER;
    near_low = 1.0e9;
    near_high = -1.0e9;
    after_release_low = 1.0e9;
    after_release_high = -1.0e9;
    first_event = "";
  endtask

  function automatic void record(input string message);
    if (first_event == "")
      first_event = $sformatf("%s at %0.3f ns", message, $realtime);
  endfunction

  function automatic void record_near(input real offset);
    near_events++;
    near_low = offset < near_low ? offset : near_low;
    near_high = offset > near_high ? offset : near_high;
    after_release_low = $realtime - core_release < after_release_low ? $realtime - core_release : after_release_low;
    after_release_high = $realtime - core_release > after_release_high ? $realtime - core_release : after_release_high;
  endfunction

  always @(posedge core_rst_n)
    core_release = $realtime;

  always @(rst_n or hresetn)
    if (rst_n === 1'b1 && hresetn === 1'b1)
      both_high_since = $realtime;

  // A write must come at least two core edges after the last load, once its acknowledge has crossed
  always @(dut.snapshot) begin
    if (!depositing) begin
      if (judging) begin
        if ($realtime - last_load < NEAR_NS) begin
          record_near(($realtime - last_load) * 1000.0);
          record($sformatf("write %0.1f ps after a load", ($realtime - last_load) * 1000.0));
        end
        if (last_load >= core_edge_2) begin
          order_events++;
          last_order_event = $realtime;
          record($sformatf("write %0.1f ps after a load, before its acknowledge crossed",
                           ($realtime - last_load) * 1000.0));
        end
      end
      write_count++;
      written = 1'b1;
      last_write = $realtime;
    end
  end

  // A load must come at least two hclk edges after the write, once its send toggle has crossed
  always @(posedge hclk) begin
    if (hresetn !== 1'b1)
      clear_edge = $realtime;
    if (hresetn === 1'b1 && (dut.send_synced ^ dut.ack_toggle) === 1'b1) begin
      load_count++;
      if (judging) begin
        if (!written) begin
          order_events++;
          unwritten_loads++;
          last_order_event = $realtime;
          record("load of a snapshot never written");
        end else if (last_write >= hclk_edge_2) begin
          order_events++;
          last_order_event = $realtime;
          record($sformatf("load %0.1f ps after a write, before its send toggle crossed",
                           ($realtime - last_write) * 1000.0));
        end
        if ($realtime - last_write < NEAR_NS) begin
          near_loads++;
          record_near(($realtime - last_write) * 1000.0);
          record($sformatf("load %0.1f ps after a write", ($realtime - last_write) * 1000.0));
        end
      end else if (!written) begin
        early_unwritten++;
      end
      last_load = $realtime;
    end
  end

  // Status may change only on a load or a clear
  always @(status) begin
    if (!depositing && judging && $realtime != last_load && $realtime != clear_edge) begin
      order_events++;
      last_order_event = $realtime;
      record("status changes without a load");
    end
  end

  // Read every status register in turn, and check that status keeps up with the core
  always @(posedge hclk) begin : reads_and_lag
    if (judging) begin
      reads++;
      if ($isunknown(read_data)) begin
        unknown_reads++;
        record($sformatf("register %0d reads %h", read_index, read_data));
      end
      if (rst_n === 1'b1 && hresetn === 1'b1 && $realtime - both_high_since >= STATUS_LAG_NS) begin
        if ($isunknown(handshake)) begin
          unknown_toggles++;
          record($sformatf("handshake flops at %b", handshake));
        end
        if (!is_bundle(status)) begin
          stale_reads++;
          record("status holds no core bundle");
        end else if ($realtime - write_time(status[127:96]) > STATUS_LAG_NS) begin
          stale_reads++;
          record($sformatf("status lags the core by %0.1f ns", $realtime - write_time(status[127:96])));
        end
      end
    end
    read_index <= read_index == INDEX_EVENTS ? INDEX_STATUS : read_index + 10'd1;
  end

  function automatic bit window_failed();
    return near_events != 0 || order_events != 0 || stale_reads != 0 || unknown_toggles != 0 || unknown_reads != 0;
  endfunction

  // Reset drive
  task set_hresetn(input logic value);
    @(posedge hclk);
    #(OUTPUT_DELAY);
    hresetn = value;
  endtask

  task assert_resets();
    judging = 1'b0;
    #(uniform(0.0, 4.0));
    rst_n = 1'b0;
    set_hresetn(1'b0);
    repeat (4) @(posedge core_clk);
    repeat (2) @(posedge hclk);
    #(uniform(0.0, HCLK_PERIOD));
  endtask

  // Release the first reset 5 to 40 ns after the start and the other 5 to 30 ns later
  task release_resets(input bit hclk_first, input real start);
    real first_release;
    real second_release;
    first_release = start + uniform(5.0, 40.0);
    second_release = first_release + uniform(5.0, 30.0);
    fork
      begin
        #((hclk_first ? second_release : first_release) - $realtime);
        rst_n = 1'b1;
      end
      begin
        #((hclk_first ? first_release : second_release) - $realtime);
        set_hresetn(1'b1);
      end
    join
  endtask

  // Run from both resets released, and judge the window
  task run_start(input bit hclk_first, input real start);
    clear_window();
    release_resets(hclk_first, start);
    judging = 1'b1;
    #(RUN_NS);
    judging = 1'b0;
  endtask

  // Parts
  int near_pulses;
  int near_load_total;
  int near_write_total;
  int order_pulses;
  int stale_pulses;
  real pulse_near_low;
  real pulse_near_high;
  real pulse_release_low;
  real pulse_release_high;
  int failed_states[2];
  int lasting_states[2];
  int failed_runs;
  int lasting_runs;
  int unwritten_runs;
  int early_runs;
  int unknown_starts;
  int unknown_read_total;
  int read_total;

  function automatic string order_name(input bit hclk_first);
    return hclk_first ? "hresetn first" : "rst_n first";
  endfunction

  task judge_unknown_start(input string name);
    if (unknown_toggles != 0 || unknown_reads != 0)
      unknown_starts++;
    unknown_read_total += unknown_reads;
    read_total += reads;
    if (window_failed())
      fail($sformatf({"%s: %0d hclk edges with unknown handshake flops, %0d of %0d register reads unknown, ",
                      "%0d stale status, %0d out of order; first: %s"},
                     name, unknown_toggles, unknown_reads, reads, stale_reads, order_events, first_event));
    else
      note($sformatf("%s: handshake flops and %0d register reads known", name, reads));
  endtask

  task unknown_from_time_zero();
    note("four-state start at time 0, rst_n released first");

    // Refuse a two-state simulator, which starts every flop known
    #0.001;
    if (!$isunknown(handshake))
      fail($sformatf("handshake flops start at %b, not unknown, so the four-state checks cannot run on this simulator",
                     handshake));
    run_start(1'b0, 0.0);
    judge_unknown_start("four-state start at time 0");
  endtask

  task unknown_from_deposit(input bit hclk_first);
    real start;
    assert_resets();
    start = $realtime;
    deposit(6'bxxxxxx, {WIDTH{1'bx}}, {WIDTH{1'bx}});
    run_start(hclk_first, start);
    judge_unknown_start($sformatf("four-state start, %s", order_name(hclk_first)));
  endtask

  task reset_pulses();
    real start;
    note($sformatf("%0d rst_n pulses of 5 to 40 ns with hresetn high, seed %0d", pulses, seed));
    assert_resets();
    start = $realtime;
    deposit(6'b000000, '0, '0);
    run_start(1'b0, start);
    if (window_failed())
      fail($sformatf("settled start fails: %s", first_event));
    judging = 1'b1;
    for (int pulse = 0; pulse < pulses; pulse++) begin
      clear_window();
      #(uniform(0.0, 4.0));
      rst_n = 1'b0;
      #(uniform(5.0, 40.0));
      rst_n = 1'b1;
      #(uniform(80.0, 200.0));
      near_load_total += near_loads;
      near_write_total += near_events - near_loads;
      if (near_events != 0) begin
        near_pulses++;
        pulse_near_low = near_low < pulse_near_low ? near_low : pulse_near_low;
        pulse_near_high = near_high > pulse_near_high ? near_high : pulse_near_high;
        pulse_release_low = after_release_low < pulse_release_low ? after_release_low : pulse_release_low;
        pulse_release_high = after_release_high > pulse_release_high ? after_release_high : pulse_release_high;
      end
      if (order_events != 0)
        order_pulses++;
      if (stale_reads != 0)
        stale_pulses++;
      if (window_failed())
        fail($sformatf("pulse %0d: %0d events within 150 ps, %0d out of order, %0d stale status; first: %s",
                       pulse, near_events, order_events, stale_reads, first_event));
      if ((pulse + 1) % 50 == 0)
        note($sformatf("%0d of %0d pulses, %0d with a load within 150 ps of a write, %0d out of order",
                       pulse + 1, pulses, near_pulses, order_pulses));
    end
    judging = 1'b0;
  endtask

  // Each start state is released with several draws of the reset times
  task start_states(input bit hclk_first);
    real   start;
    real   end_time;
    int    failed_draws;
    int    lasting_draws;
    int    unwritten_draws;
    string first_failure;
    note($sformatf("%0d start states of the handshake flops, %s, %0d draws each", START_STATES, order_name(hclk_first),
                   draws));
    for (int state = 0; state < START_STATES; state++) begin
      failed_draws = 0;
      lasting_draws = 0;
      unwritten_draws = 0;
      first_failure = "";
      for (int draw_index = 0; draw_index < draws; draw_index++) begin
        assert_resets();
        start = $realtime;
        deposit(6'(state), '1, '1);
        run_start(hclk_first, start);
        end_time = $realtime;
        if (early_unwritten != 0)
          early_runs++;
        if (window_failed()) begin
          failed_draws++;
          if (last_order_event > end_time - LASTING_NS)
            lasting_draws++;
          if (unwritten_loads != 0)
            unwritten_draws++;
          if (first_failure == "")
            first_failure = $sformatf("%0d out of order, %0d within 150 ps, %0d stale status; first: %s",
                                      order_events, near_events, stale_reads, first_event);
        end
      end
      failed_runs += failed_draws;
      lasting_runs += lasting_draws;
      unwritten_runs += unwritten_draws;
      if (failed_draws != 0) begin
        failed_states[hclk_first]++;
        if (lasting_draws != 0)
          lasting_states[hclk_first]++;
        fail($sformatf("start %s, %s: %0d of %0d draws fail, %0d still at the end, %0d load an unwritten snapshot; %s",
                       state_name(6'(state)), order_name(hclk_first), failed_draws, draws, lasting_draws,
                       unwritten_draws, first_failure));
      end
      if ((state + 1) % 16 == 0)
        note($sformatf("%0d of %0d start states, %0d failed", state + 1, START_STATES, failed_states[hclk_first]));
    end
  endtask

  initial begin : main
    $timeformat(-9, 3, " ns", 0);
    wait (settings_done);
    pulse_near_low = 1.0e9;
    pulse_near_high = -1.0e9;
    pulse_release_low = 1.0e9;
    pulse_release_high = -1.0e9;
    note($sformatf("core %0.4f ns, hclk %0.1f ns, seed %0d", core_period, HCLK_PERIOD, seed));

    unknown_from_time_zero();
    reset_pulses();
    start_states(1'b0);
    start_states(1'b1);
    unknown_from_deposit(1'b1);
    unknown_from_deposit(1'b0);

    // Figures
    if (near_pulses != 0)
      note($sformatf({"pulses with a load within 150 ps of a write: %0d of %0d (%0d loads after a write, %0d writes ",
                      "after a load), %0.1f to %0.1f ps apart, %0.3f to %0.3f ns after the core left reset"},
                     near_pulses, pulses, near_load_total, near_write_total, pulse_near_low, pulse_near_high,
                     pulse_release_low, pulse_release_high));
    else
      note($sformatf("pulses with a load within 150 ps of a write: 0 of %0d", pulses));
    note($sformatf("pulses with a load or write out of handshake order: %0d of %0d, with stale status: %0d",
                   order_pulses, pulses, stale_pulses));
    note($sformatf("start states failed: %0d of %0d (rst_n first %0d, hresetn first %0d), failing at the end: %0d",
                   failed_states[0] + failed_states[1], 2 * START_STATES, failed_states[0], failed_states[1],
                   lasting_states[0] + lasting_states[1]));
    note($sformatf({"start runs failed: %0d of %0d, still failing at the end: %0d, ",
                    "with a load of a snapshot never written: %0d"},
                   failed_runs, 2 * START_STATES * draws, lasting_runs, unwritten_runs));
    note($sformatf("start runs with a load of a snapshot never written before both resets were released: %0d",
                   early_runs));
    note($sformatf("snapshot writes %0d, loads %0d", write_count, load_count));
    note($sformatf("four-state starts with unknown values: %0d of 3, unknown register reads: %0d of %0d",
                   unknown_starts, unknown_read_total, read_total));
    finish_run();
  end

  // Allow twice the longest pulse and start run
  initial begin : watchdog
    real limit;
    wait (settings_done);
    limit = 1000.0 + real'(pulses) * 500.0 + real'(2 * START_STATES * draws + 3) * 800.0;
    #(limit);
    fail($sformatf("watchdog at %0.0f ns", limit));
    finish_run();
  end

endmodule
