// Nidd-CMSRX receiver top

module cmsrx #(
  // Four fingers bring the synthesized count nearest the planned 50,000 cells
  parameter int FINGERS = 4
) (
  input  logic        lclk_i,
  input  logic [11:0] lane_i_data,
  input  logic        lane_i_valid,
  input  logic        lclk_q,
  input  logic [11:0] lane_q_data,
  input  logic        lane_q_valid,

  input  logic        core_clk,
  input  logic        rst_n,

  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic        ahb_hready,
  input  logic [31:0] ahb_hwdata,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic [31:0] dm_chip_data,
  output logic        dm_chip_valid,
  output logic        dm_chip_last,
  output logic        dm_chip_abort,
  input  logic        dm_chip_ready,
  output logic [47:0] dm_est_data,
  output logic        dm_est_valid,
  output logic        dm_est_last,
  output logic        dm_est_abort,
  input  logic        dm_est_ready,
  output logic [31:0] dm_hdr_data,
  output logic        dm_hdr_valid,
  output logic        dm_hdr_last,
  input  logic        dm_hdr_ready,

  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Clock selection at the pins
  logic core_clock;
  logic lane_i_clock;
  logic lane_q_clock;
  logic bus_clock;

  clock_mux u_core_clock_mux (
    .func_clk  (core_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (core_clock)
  );

  clock_mux u_lane_i_clock_mux (
    .func_clk  (lclk_i),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_i_clock)
  );

  clock_mux u_lane_q_clock_mux (
    .func_clk  (lclk_q),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (lane_q_clock)
  );

  clock_mux u_bus_clock_mux (
    .func_clk  (hclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (bus_clock)
  );

  // Domain resets
  logic core_rst_n;
  logic lane_i_rst_n;
  logic lane_q_rst_n;

  reset_sync u_core_reset (
    .clk       (core_clock),
    .rst_n_in  (rst_n),
    .rst_n_out (core_rst_n)
  );

  reset_sync u_lane_i_reset (
    .clk       (lane_i_clock),
    .rst_n_in  (rst_n),
    .rst_n_out (lane_i_rst_n)
  );

  reset_sync u_lane_q_reset (
    .clk       (lane_q_clock),
    .rst_n_in  (rst_n),
    .rst_n_out (lane_q_rst_n)
  );

  // Lane capture and pairing
  logic [12:0] lane_i_word;
  logic        lane_i_empty;
  logic        lane_i_overflow;
  logic        lane_i_pop;
  logic [12:0] lane_q_word;
  logic        lane_q_empty;
  logic        lane_q_overflow;
  logic        lane_q_pop;
  logic        lane_flush;
  logic        lane_overflow_event;
  logic        lane_pairing_error_event;
  logic        pair_valid;
  logic [5:0]  pair_chip0_i;
  logic [5:0]  pair_chip0_q;
  logic [5:0]  pair_chip1_i;
  logic [5:0]  pair_chip1_q;

  lane_capture u_lane_i (
    .lane_clk   (lane_i_clock),
    .lane_rst_n (lane_i_rst_n),
    .lane_data  (lane_i_data),
    .lane_valid (lane_i_valid),
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .pop        (lane_i_pop),
    .flush      (lane_flush),
    .word       (lane_i_word),
    .empty      (lane_i_empty),
    .overflow   (lane_i_overflow)
  );

  lane_capture u_lane_q (
    .lane_clk   (lane_q_clock),
    .lane_rst_n (lane_q_rst_n),
    .lane_data  (lane_q_data),
    .lane_valid (lane_q_valid),
    .core_clk   (core_clock),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .pop        (lane_q_pop),
    .flush      (lane_flush),
    .word       (lane_q_word),
    .empty      (lane_q_empty),
    .overflow   (lane_q_overflow)
  );

  lane_pair u_lane_pair (
    .clk                 (core_clock),
    .rst_n               (core_rst_n),
    .i_word              (lane_i_word),
    .i_empty             (lane_i_empty),
    .i_overflow          (lane_i_overflow),
    .q_word              (lane_q_word),
    .q_empty             (lane_q_empty),
    .q_overflow          (lane_q_overflow),
    .i_pop               (lane_i_pop),
    .q_pop               (lane_q_pop),
    .flush               (lane_flush),
    .pair_valid          (pair_valid),
    .pair_chip0_i        (pair_chip0_i),
    .pair_chip0_q        (pair_chip0_q),
    .pair_chip1_i        (pair_chip1_i),
    .pair_chip1_q        (pair_chip1_q),
    .overflow_event      (lane_overflow_event),
    .pairing_error_event (lane_pairing_error_event)
  );

  // Derotator, correlator, sync and frequency loop
  logic        cfg_enable;
  logic [15:0] cfg_sync_thresh;
  logic [3:0]  cfg_loop_shift;
  logic        cfg_loop_enable;
  logic        cfg_loaded;
  logic        search_start;
  logic        corr_hold;
  logic        derot_valid;
  logic [15:0] derot_index;
  logic [7:0]  derot_chip0_i;
  logic [7:0]  derot_chip0_q;
  logic [7:0]  derot_chip1_i;
  logic [7:0]  derot_chip1_q;
  logic        corr_valid;
  logic [15:0] corr_index;
  logic [14:0] corr_a0_i;
  logic [14:0] corr_a0_q;
  logic [14:0] corr_a1_i;
  logic [14:0] corr_a1_q;
  logic [14:0] corr_b0_i;
  logic [14:0] corr_b0_q;
  logic [14:0] corr_b1_i;
  logic [14:0] corr_b1_q;
  logic        sync_locked;
  logic        sync_lost;
  logic        sfd_found;
  logic [15:0] sfd_index;
  logic [19:0] freq_word;
  logic [19:0] stream_phase;

  sync_frontend u_sync_frontend (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .pair_valid      (pair_valid),
    .pair_chip0_i    (pair_chip0_i),
    .pair_chip0_q    (pair_chip0_q),
    .pair_chip1_i    (pair_chip1_i),
    .pair_chip1_q    (pair_chip1_q),
    .search_start    (search_start),
    .corr_hold       (corr_hold),
    .cfg_sync_thresh (cfg_sync_thresh),
    .cfg_loop_shift  (cfg_loop_shift),
    .cfg_loop_enable (cfg_loop_enable),
    .derot_valid     (derot_valid),
    .derot_index     (derot_index),
    .derot_chip0_i   (derot_chip0_i),
    .derot_chip0_q   (derot_chip0_q),
    .derot_chip1_i   (derot_chip1_i),
    .derot_chip1_q   (derot_chip1_q),
    .corr_valid      (corr_valid),
    .corr_index      (corr_index),
    .corr_a0_i       (corr_a0_i),
    .corr_a0_q       (corr_a0_q),
    .corr_a1_i       (corr_a1_i),
    .corr_a1_q       (corr_a1_q),
    .corr_b0_i       (corr_b0_i),
    .corr_b0_q       (corr_b0_q),
    .corr_b1_i       (corr_b1_i),
    .corr_b1_q       (corr_b1_q),
    .sync_locked     (sync_locked),
    .sync_lost       (sync_lost),
    .sfd_found       (sfd_found),
    .sfd_index       (sfd_index),
    .freq_word       (freq_word),
    .stream_phase    (stream_phase)
  );

  // Channel estimator
  logic                  sfd_accept;
  logic                  frame_abort;
  logic                  est_done;
  logic                  fingers_valid;
  logic [FINGERS*7-1:0]  finger_tap;
  logic [FINGERS*12-1:0] finger_h_i;
  logic [FINGERS*12-1:0] finger_h_q;
  logic                  est_valid;
  logic [47:0]           est_data;
  logic                  est_last;
  logic                  est_abort;
  logic                  est_ready;
  logic                  est_dropped;

  chest_top #(.FINGERS(FINGERS)) u_chest (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .corr_valid    (corr_valid),
    .corr_index    (corr_index),
    .corr_a0_i     (corr_a0_i),
    .corr_a0_q     (corr_a0_q),
    .corr_a1_i     (corr_a1_i),
    .corr_a1_q     (corr_a1_q),
    .corr_b0_i     (corr_b0_i),
    .corr_b0_q     (corr_b0_q),
    .corr_b1_i     (corr_b1_i),
    .corr_b1_q     (corr_b1_q),
    .sfd_found     (sfd_accept),
    .sfd_index     (sfd_index),
    .frame_abort   (frame_abort),
    .est_done      (est_done),
    .fingers_valid (fingers_valid),
    .finger_tap    (finger_tap),
    .finger_h_i    (finger_h_i),
    .finger_h_q    (finger_h_q),
    .est_valid     (est_valid),
    .est_data      (est_data),
    .est_last      (est_last),
    .est_abort     (est_abort),
    .est_ready     (est_ready),
    .est_dropped   (est_dropped)
  );

  // Chip buffer
  logic        stream_start;
  logic [15:0] stream_origin;
  logic        header_done;
  logic        header_ok;
  logic [15:0] payload_blocks;
  logic        chip_valid;
  logic [31:0] chip_data;
  logic        chip_last;
  logic        chip_abort;
  logic        chip_ready;
  logic        rake_start;
  logic [15:0] rake_origin;
  logic        rake_stop;
  logic        rake_ready;
  logic        rake_final_half;
  logic        rake_valid;
  logic [7:0]  rake_chip0_i;
  logic [7:0]  rake_chip0_q;
  logic [7:0]  rake_chip1_i;
  logic [7:0]  rake_chip1_q;
  logic        buffer_overflow;

  cbuf_top u_cbuf (
    .clk            (core_clock),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .derot_valid    (derot_valid),
    .derot_index    (derot_index),
    .derot_chip0_i  (derot_chip0_i),
    .derot_chip0_q  (derot_chip0_q),
    .derot_chip1_i  (derot_chip1_i),
    .derot_chip1_q  (derot_chip1_q),
    .stream_start   (stream_start),
    .stream_origin  (stream_origin),
    .header_done    (header_done),
    .header_ok      (header_ok),
    .payload_blocks (payload_blocks),
    .chip_valid     (chip_valid),
    .chip_data      (chip_data),
    .chip_last      (chip_last),
    .chip_abort     (chip_abort),
    .chip_ready     (chip_ready),
    .rake_start     (rake_start),
    .rake_origin    (rake_origin),
    .rake_stop      (rake_stop),
    .rake_ready     (rake_ready),
    .rake_final_half (rake_final_half),
    .rake_valid     (rake_valid),
    .rake_chip0_i   (rake_chip0_i),
    .rake_chip0_q   (rake_chip0_q),
    .rake_chip1_i   (rake_chip1_i),
    .rake_chip1_q   (rake_chip1_q),
    .overflow       (buffer_overflow),
    .stream_active  ()
  );

  // RAKE despreader and header decoder
  logic       byte_valid;
  logic [7:0] byte_data;

  rake_top #(.FINGERS(FINGERS)) u_rake (
    .clk           (core_clock),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .fingers_valid (fingers_valid),
    .finger_tap    (finger_tap),
    .finger_h_i    (finger_h_i),
    .finger_h_q    (finger_h_q),
    .header_start  (rake_start),
    .frame_abort   (frame_abort),
    .chip_valid    (rake_valid),
    .chip0_i       (rake_chip0_i),
    .chip0_q       (rake_chip0_q),
    .chip1_i       (rake_chip1_i),
    .chip1_q       (rake_chip1_q),
    .chip_ready    (rake_ready),
    .final_half    (rake_final_half),
    .reader_stop   (rake_stop),
    .byte_valid    (byte_valid),
    .byte_data     (byte_data),
    .rake_busy     ()
  );

  logic         result_valid;
  logic [135:0] info_bytes;
  logic [3:0]   corrected_count;
  logic         uncorrectable;

  rsdec_top u_rsdec (
    .clk             (core_clock),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .frame_abort     (frame_abort),
    .byte_valid      (byte_valid),
    .byte_data       (byte_data),
    .result_valid    (result_valid),
    .info_bytes      (info_bytes),
    .corrected_count (corrected_count),
    .uncorrectable   (uncorrectable)
  );

  // Frame control
  logic         hdr_valid;
  logic [31:0]  hdr_data;
  logic         hdr_last;
  logic         hdr_ready;
  logic [128:0] core_status;

  cmsrx_control u_control (
    .clk                (core_clock),
    .rst_n              (core_rst_n),
    .cfg_enable         (cfg_enable),
    .cfg_loaded         (cfg_loaded),
    .lane_overflow      (lane_overflow_event),
    .lane_pairing_error (lane_pairing_error_event),
    .derot_valid        (derot_valid),
    .derot_index        (derot_index),
    .sync_locked        (sync_locked),
    .sync_lost          (sync_lost),
    .sfd_found          (sfd_found),
    .sfd_index          (sfd_index),
    .freq_word          (freq_word),
    .stream_phase       (stream_phase),
    .search_start       (search_start),
    .corr_hold          (corr_hold),
    .sfd_accept         (sfd_accept),
    .est_done           (est_done),
    .fingers_valid      (fingers_valid),
    .est_dropped        (est_dropped),
    .frame_abort        (frame_abort),
    .stream_start       (stream_start),
    .stream_origin      (stream_origin),
    .header_done        (header_done),
    .header_ok          (header_ok),
    .payload_blocks     (payload_blocks),
    .rake_start         (rake_start),
    .rake_origin        (rake_origin),
    .buffer_overflow    (buffer_overflow),
    .result_valid       (result_valid),
    .info_bytes         (info_bytes),
    .corrected_count    (corrected_count),
    .uncorrectable      (uncorrectable),
    .hdr_valid          (hdr_valid),
    .hdr_data           (hdr_data),
    .hdr_last           (hdr_last),
    .hdr_ready          (hdr_ready),
    .hdr_taken          (dm_hdr_valid && dm_hdr_ready && dm_hdr_last),
    .status             (core_status)
  );

  // Demodulator ports
  dmport_skid #(.WIDTH(34)) u_chip_port (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .in_valid  (chip_valid),
    .in_data   ({chip_abort, chip_last, chip_data}),
    .in_ready  (chip_ready),
    .out_valid (dm_chip_valid),
    .out_data  ({dm_chip_abort, dm_chip_last, dm_chip_data}),
    .out_ready (dm_chip_ready)
  );

  dmport_skid #(.WIDTH(50)) u_est_port (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .in_valid  (est_valid),
    .in_data   ({est_abort, est_last, est_data}),
    .in_ready  (est_ready),
    .out_valid (dm_est_valid),
    .out_data  ({dm_est_abort, dm_est_last, dm_est_data}),
    .out_ready (dm_est_ready)
  );

  dmport_skid #(.WIDTH(33)) u_hdr_port (
    .clk       (core_clock),
    .rst_n     (core_rst_n),
    .in_valid  (hdr_valid),
    .in_data   ({hdr_last, hdr_data}),
    .in_ready  (hdr_ready),
    .out_valid (dm_hdr_valid),
    .out_data  ({dm_hdr_last, dm_hdr_data}),
    .out_ready (dm_hdr_ready)
  );

  // AHB-Lite slave and register file
  logic        write_enable;
  logic [9:0]  write_index;
  logic [3:0]  write_strobe;
  logic [31:0] write_data;
  logic [9:0]  read_index;
  logic [31:0] read_data;
  logic [128:0] bus_status;
  logic        ctrl_enable;
  logic [15:0] sync_thresh;
  logic [3:0]  loop_shift;
  logic        loop_enable;
  logic        config_write;

  ahb_slave u_ahb (
    .hclk         (bus_clock),
    .hresetn      (hresetn),
    .hsel         (ahb_hsel),
    .haddr        (ahb_haddr),
    .htrans       (ahb_htrans),
    .hwrite       (ahb_hwrite),
    .hsize        (ahb_hsize),
    .hready       (ahb_hready),
    .hwdata       (ahb_hwdata),
    .hrdata       (ahb_hrdata),
    .hreadyout    (ahb_hreadyout),
    .hresp        (ahb_hresp),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_strobe (write_strobe),
    .write_data   (write_data),
    .read_index   (read_index),
    .read_data    (read_data)
  );

  regs_file u_regs (
    .hclk         (bus_clock),
    .hresetn      (hresetn),
    .scan_en      (scan_en),
    .write_enable (write_enable),
    .write_index  (write_index),
    .write_strobe (write_strobe),
    .write_data   (write_data),
    .read_index   (read_index),
    .read_data    (read_data),
    .status       (bus_status),
    .ctrl_enable  (ctrl_enable),
    .sync_thresh  (sync_thresh),
    .loop_shift   (loop_shift),
    .loop_enable  (loop_enable),
    .config_write (config_write)
  );

  regs_config_sync u_config_sync (
    .hclk               (bus_clock),
    .hresetn            (hresetn),
    .config_write       (config_write),
    .ctrl_enable        (ctrl_enable),
    .sync_thresh        (sync_thresh),
    .loop_shift         (loop_shift),
    .loop_enable        (loop_enable),
    .core_clk           (core_clock),
    .core_rst_n         (core_rst_n),
    .core_enable        (cfg_enable),
    .core_sync_thresh   (cfg_sync_thresh),
    .core_loop_shift    (cfg_loop_shift),
    .core_loop_enable   (cfg_loop_enable),
    .core_config_loaded (cfg_loaded)
  );

  regs_status_sync #(.WIDTH(129)) u_status_sync (
    .core_clk    (core_clock),
    .core_rst_n  (core_rst_n),
    .core_status (core_status),
    .hclk        (bus_clock),
    .hresetn     (hresetn),
    .status      (bus_status)
  );

endmodule
