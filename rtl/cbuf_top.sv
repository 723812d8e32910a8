// Chip buffer

module cbuf_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        derot_valid,
  input  logic [15:0] derot_index,
  input  logic [7:0]  derot_chip0_i,
  input  logic [7:0]  derot_chip0_q,
  input  logic [7:0]  derot_chip1_i,
  input  logic [7:0]  derot_chip1_q,

  input  logic        stream_start,
  input  logic [15:0] stream_origin,
  input  logic        header_done,
  input  logic        header_ok,
  input  logic [15:0] payload_blocks,

  output logic        chip_valid,
  output logic [31:0] chip_data,
  output logic        chip_last,
  output logic        chip_abort,
  input  logic        chip_ready,

  input  logic        rake_start,
  input  logic [15:0] rake_origin,
  input  logic        rake_stop,
  input  logic        rake_ready,
  input  logic        rake_final_half,
  output logic        rake_valid,
  output logic [7:0]  rake_chip0_i,
  output logic [7:0]  rake_chip0_q,
  output logic [7:0]  rake_chip1_i,
  output logic [7:0]  rake_chip1_q,

  output logic        overflow,
  output logic        stream_active
);

  // Register the derotated pair
  logic        input_valid;
  logic [15:0] input_index;
  logic [31:0] input_chips;
  logic [31:0] first_half;
  logic        first_held;
  logic        first_held_next;

  assign first_held_next = input_valid ? !input_index[1] : first_held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      first_held  <= 1'b0;
    end else begin
      input_valid <= derot_valid;
      first_held  <= first_held_next;
    end
  end

  always_ff @(posedge clk) begin
    input_index <= derot_index;
    input_chips <= {derot_chip1_q, derot_chip1_i, derot_chip0_q, derot_chip0_i};
    if (input_valid && !input_index[1])
      first_half <= input_chips;
  end

  // Write a word on every second pair
  logic        write_valid;
  logic [2:0]  write_bank;
  logic [7:0]  write_row;
  logic [63:0] write_data;
  logic [13:0] write_word;
  logic [13:0] write_word_next;

  assign write_valid = input_valid & input_index[1];
  assign write_bank  = input_index[4:2];
  assign write_row   = input_index[12:5];
  assign write_data  = {input_chips, first_half};

  assign write_word_next = write_valid ? input_index[15:2] + 14'd1 : write_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_word <= 14'd0;
    else
      write_word <= write_word_next;
  end

  // Read streams
  logic         rake_request;
  logic [2:0]   rake_bank;
  logic [7:0]   rake_row;
  logic         rake_grant;
  logic [31:0]  rake_pair;

  logic         chip_request;
  logic [2:0]   chip_bank;
  logic [7:0]   chip_row;
  logic         chip_grant;

  logic [511:0] bank_data;

  logic         port_start;
  logic [15:0]  port_origin;
  logic         port_stop;
  logic         port_advance;
  logic         port_active;
  logic [13:0]  port_fetch_word;
  logic         port_valid;
  logic [31:0]  port_data;
  logic         port_load;

  cbuf_reader u_rake_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (rake_start),
    .origin       (rake_origin),
    .stop         (rake_stop),
    .clear_output (1'b1),
    .write_word_next (write_word_next),
    .first_held_next (first_held_next),
    .first_pair   (first_half),
    .active       (),
    .fetch_word   (),
    .request      (rake_request),
    .request_bank (rake_bank),
    .request_row  (rake_row),
    .grant        (rake_grant),
    .bank_data    (bank_data),
    .advance      (1'b1),
    .half_ok      (rake_final_half),
    .out_valid    (rake_valid),
    .out_data     (rake_pair),
    .out_ready    (rake_ready),
    .out_load     ()
  );

  assign rake_chip0_i = rake_pair[7:0];
  assign rake_chip0_q = rake_pair[15:8];
  assign rake_chip1_i = rake_pair[23:16];
  assign rake_chip1_q = rake_pair[31:24];

  cbuf_reader u_port_reader (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .start        (port_start),
    .origin       (port_origin),
    .stop         (port_stop),
    .clear_output (1'b0),
    .write_word_next (write_word_next),
    .first_held_next (first_held_next),
    .first_pair   (first_half),
    .active       (port_active),
    .fetch_word   (port_fetch_word),
    .request      (chip_request),
    .request_bank (chip_bank),
    .request_row  (chip_row),
    .grant        (chip_grant),
    .bank_data    (bank_data),
    .advance      (port_advance),
    .half_ok      (1'b0),
    .out_valid    (port_valid),
    .out_data     (port_data),
    .out_ready    (chip_ready),
    .out_load     (port_load)
  );

  cbuf_chip_port u_chip_port (
    .clk               (clk),
    .rst_n             (rst_n),
    .stream_start      (stream_start),
    .stream_origin     (stream_origin),
    .header_done       (header_done),
    .header_ok         (header_ok),
    .payload_blocks    (payload_blocks),
    .write_word        (write_word),
    .reader_active     (port_active),
    .reader_fetch_word (port_fetch_word),
    .reader_start      (port_start),
    .reader_origin     (port_origin),
    .reader_stop       (port_stop),
    .reader_advance    (port_advance),
    .reader_valid      (port_valid),
    .reader_data       (port_data),
    .reader_load       (port_load),
    .chip_valid        (chip_valid),
    .chip_data         (chip_data),
    .chip_last         (chip_last),
    .chip_abort        (chip_abort),
    .chip_ready        (chip_ready),
    .overflow          (overflow),
    .stream_active     (stream_active)
  );

  // Give each bank to the write, then the chip port, then the RAKE stream. The RAKE reader takes each
  // bank just after the write, so a chip port ranked below it never passes the write and drains only
  // at the lane rate. When both readers want the same word the chip port has caught up, and the RAKE
  // reader goes first.
  logic same_bank;
  logic same_word;

  assign same_bank  = rake_bank == chip_bank;
  assign same_word  = same_bank & (rake_row == chip_row);
  assign rake_grant = rake_request & !(write_valid & (write_bank == rake_bank))
                    & !(chip_request & same_bank & !same_word);
  assign chip_grant = chip_request & !(write_valid & (write_bank == chip_bank))
                    & !(rake_request & same_word);

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       write_here;
    logic       rake_here;
    logic       chip_here;
    logic [7:0] address;

    assign write_here = write_valid & (write_bank == 3'(b));
    assign rake_here  = rake_grant & (rake_bank == 3'(b));
    assign chip_here  = chip_grant & (chip_bank == 3'(b));

    always_comb begin
      if (write_here)
        address = write_row;
      else if (rake_here)
        address = rake_row;
      else
        address = chip_row;
    end

    sram_256x64 u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .enable       (write_here | rake_here | chip_here),
      .write_enable (write_here),
      .address      (address),
      .write_data   (write_data),
      .read_data    (bank_data[b*64 +: 64])
    );
  end

endmodule
