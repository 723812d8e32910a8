// Register file

module regs_file (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         scan_en,
  input  logic         write_enable,
  input  logic [9:0]   write_index,
  input  logic [3:0]   write_strobe,
  input  logic [31:0]  write_data,
  input  logic [9:0]   read_index,
  output logic [31:0]  read_data,
  input  logic [128:0] status,
  output logic         ctrl_enable,
  output logic [15:0]  sync_thresh,
  output logic [3:0]   loop_shift,
  output logic         loop_enable,
  output logic         config_write
);

  localparam logic [9:0] INDEX_ID            = 10'h000;
  localparam logic [9:0] INDEX_CTRL          = 10'h001;
  localparam logic [9:0] INDEX_SYNC_THRESH   = 10'h002;
  localparam logic [9:0] INDEX_LOOP_CFG      = 10'h003;
  localparam logic [9:0] INDEX_STATUS        = 10'h004;
  localparam logic [9:0] INDEX_FREQ_WORD     = 10'h005;
  localparam logic [9:0] INDEX_STREAM_PHASE  = 10'h006;
  localparam logic [9:0] INDEX_STREAM_ORIGIN = 10'h007;
  localparam logic [9:0] INDEX_FRAME_COUNT   = 10'h008;
  localparam logic [9:0] INDEX_HDR_STATUS    = 10'h009;
  localparam logic [9:0] INDEX_EVENTS        = 10'h00A;
  localparam logic [9:0] INDEX_SCRATCH       = 10'h00B;

  logic        ctrl_clk;
  logic        sync_thresh_clk;
  logic        loop_cfg_clk;
  logic        scratch_clk;
  logic [31:0] scratch;

  assign config_write = write_enable && (write_index == INDEX_CTRL || write_index == INDEX_SYNC_THRESH
                                         || write_index == INDEX_LOOP_CFG);

  // Gate each writable register on its own write; reset needs the clock too
  clock_gate u_ctrl_gate (
    .clk         (hclk),
    .enable      (!hresetn || (write_enable && write_index == INDEX_CTRL)),
    .test_enable (scan_en),
    .gated_clk   (ctrl_clk)
  );

  clock_gate u_sync_thresh_gate (
    .clk         (hclk),
    .enable      (!hresetn || (write_enable && write_index == INDEX_SYNC_THRESH)),
    .test_enable (scan_en),
    .gated_clk   (sync_thresh_clk)
  );

  clock_gate u_loop_cfg_gate (
    .clk         (hclk),
    .enable      (!hresetn || (write_enable && write_index == INDEX_LOOP_CFG)),
    .test_enable (scan_en),
    .gated_clk   (loop_cfg_clk)
  );

  clock_gate u_scratch_gate (
    .clk         (hclk),
    .enable      (!hresetn || (write_enable && write_index == INDEX_SCRATCH)),
    .test_enable (scan_en),
    .gated_clk   (scratch_clk)
  );

  // Writable registers, by byte lane
  always_ff @(posedge ctrl_clk) begin
    if (!hresetn)
      ctrl_enable <= 1'b1;
    else if (write_strobe[0])
      ctrl_enable <= write_data[0];
  end

  always_ff @(posedge sync_thresh_clk) begin
    if (!hresetn) begin
      sync_thresh <= 16'h1000;
    end else begin
      if (write_strobe[0])
        sync_thresh[7:0] <= write_data[7:0];
      if (write_strobe[1])
        sync_thresh[15:8] <= write_data[15:8];
    end
  end

  always_ff @(posedge loop_cfg_clk) begin
    if (!hresetn) begin
      loop_shift <= 4'h1;
      loop_enable <= 1'b1;
    end else begin
      if (write_strobe[0])
        loop_shift <= write_data[3:0];
      if (write_strobe[1])
        loop_enable <= write_data[8];
    end
  end

  always_ff @(posedge scratch_clk) begin
    if (!hresetn) begin
      scratch <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        if (write_strobe[lane])
          scratch[8*lane +: 8] <= write_data[8*lane +: 8];
    end
  end

  // Read multiplexer
  always_comb begin
    case (read_index)
      INDEX_ID:            read_data = 32'h434D5352;
      INDEX_CTRL:          read_data = {31'd0, ctrl_enable};
      INDEX_SYNC_THRESH:   read_data = {16'd0, sync_thresh};
      INDEX_LOOP_CFG:      read_data = {23'd0, loop_enable, 4'd0, loop_shift};
      INDEX_STATUS:        read_data = {23'd0, status[125], 5'd0, status[128:126]};
      INDEX_FREQ_WORD:     read_data = {{12{status[124]}}, status[124:105]};
      INDEX_STREAM_PHASE:  read_data = {12'd0, status[104:85]};
      INDEX_STREAM_ORIGIN: read_data = {16'd0, status[84:69]};
      INDEX_FRAME_COUNT:   read_data = {16'd0, status[68:53]};
      INDEX_HDR_STATUS:    read_data = {status[47:32], 7'd0, status[48], 4'd0, status[52:49]};
      INDEX_EVENTS:        read_data = status[31:0];
      INDEX_SCRATCH:       read_data = scratch;
      default:             read_data = 32'd0;
    endcase
  end

endmodule
