// Channel estimator

module chest_top #(
  parameter int FINGERS = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  corr_valid,
  input  logic [15:0]           corr_index,
  input  logic [14:0]           corr_a0_i,
  input  logic [14:0]           corr_a0_q,
  input  logic [14:0]           corr_a1_i,
  input  logic [14:0]           corr_a1_q,
  input  logic [14:0]           corr_b0_i,
  input  logic [14:0]           corr_b0_q,
  input  logic [14:0]           corr_b1_i,
  input  logic [14:0]           corr_b1_q,

  input  logic                  sfd_found,
  input  logic [15:0]           sfd_index,
  input  logic                  frame_abort,

  output logic                  est_done,
  output logic                  fingers_valid,
  output logic [FINGERS*7-1:0]  finger_tap,
  output logic [FINGERS*12-1:0] finger_h_i,
  output logic [FINGERS*12-1:0] finger_h_q,

  output logic                  est_valid,
  output logic [47:0]           est_data,
  output logic                  est_last,
  output logic                  est_abort,
  input  logic                  est_ready,
  output logic                  est_dropped
);

  logic        accumulate_read_enable;
  logic        accumulate_read_select;
  logic [5:0]  accumulate_read_address;
  logic        accumulate_write_enable;
  logic        accumulate_write_select;
  logic [5:0]  accumulate_write_address;
  logic [63:0] accumulate_write_data;
  logic        accumulate_write_last_window;
  logic        accumulate_write_final;
  logic        window_one_start;

  logic        port_read_enable;
  logic [5:0]  port_read_address;

  logic [63:0] estimate0_read_data;
  logic [63:0] estimate1_read_data;

  chest_accumulate u_accumulate (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .corr_valid        (corr_valid),
    .corr_index        (corr_index),
    .corr_a0_i         (corr_a0_i),
    .corr_a0_q         (corr_a0_q),
    .corr_a1_i         (corr_a1_i),
    .corr_a1_q         (corr_a1_q),
    .corr_b0_i         (corr_b0_i),
    .corr_b0_q         (corr_b0_q),
    .corr_b1_i         (corr_b1_i),
    .corr_b1_q         (corr_b1_q),
    .sfd_found         (sfd_found),
    .sfd_index         (sfd_index),
    .frame_abort       (frame_abort),
    .read_enable       (accumulate_read_enable),
    .read_select       (accumulate_read_select),
    .read_address      (accumulate_read_address),
    .read_data_0       (estimate0_read_data),
    .read_data_1       (estimate1_read_data),
    .write_enable      (accumulate_write_enable),
    .write_select      (accumulate_write_select),
    .write_address     (accumulate_write_address),
    .write_data        (accumulate_write_data),
    .write_last_window (accumulate_write_last_window),
    .write_final       (accumulate_write_final),
    .window_one_start  (window_one_start),
    .est_done          (est_done)
  );

  // Estimate memories, E1 shared with the port
  logic        estimate0_enable;
  logic        estimate0_write;
  logic [6:0]  estimate0_address;
  logic        estimate1_enable;
  logic        estimate1_write;
  logic [6:0]  estimate1_address;

  always_comb begin
    estimate0_write   = accumulate_write_enable & !accumulate_write_select;
    estimate0_enable  = estimate0_write | (accumulate_read_enable & !accumulate_read_select);
    estimate0_address = {1'b0, estimate0_write ? accumulate_write_address : accumulate_read_address};

    estimate1_write   = accumulate_write_enable & accumulate_write_select;
    estimate1_enable  = estimate1_write | (accumulate_read_enable & accumulate_read_select) | port_read_enable;
    if (estimate1_write)
      estimate1_address = {1'b0, accumulate_write_address};
    else if (port_read_enable)
      estimate1_address = {1'b0, port_read_address};
    else
      estimate1_address = {1'b0, accumulate_read_address};
  end

  sram_128x64 u_estimate0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (estimate0_enable),
    .write_enable (estimate0_write),
    .address      (estimate0_address),
    .write_data   (accumulate_write_data),
    .read_data    (estimate0_read_data)
  );

  sram_128x64 u_estimate1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (estimate1_enable),
    .write_enable (estimate1_write),
    .address      (estimate1_address),
    .write_data   (accumulate_write_data),
    .read_data    (estimate1_read_data)
  );

  chest_finger_select #(
    .FINGERS (FINGERS)
  ) u_finger_select (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .clear         (sfd_found | frame_abort),
    .tap_valid     (accumulate_write_last_window),
    .tap_address   (accumulate_write_address),
    .tap_data      (accumulate_write_data),
    .tap_final     (accumulate_write_final),
    .fingers_valid (fingers_valid),
    .finger_tap    (finger_tap),
    .finger_h_i    (finger_h_i),
    .finger_h_q    (finger_h_q)
  );

  chest_port u_port (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .start            (est_done),
    .window_one_start (window_one_start),
    .read_enable      (port_read_enable),
    .read_address     (port_read_address),
    .read_data        (estimate1_read_data),
    .est_valid        (est_valid),
    .est_data         (est_data),
    .est_last         (est_last),
    .est_abort        (est_abort),
    .est_ready        (est_ready),
    .est_dropped      (est_dropped)
  );

endmodule
