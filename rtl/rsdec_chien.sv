// Chien search over the 33 codeword positions

module rsdec_chien (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        frame_abort,
  input  logic        start,
  input  logic [4:0]  locator_length,
  input  logic [71:0] locator,
  input  logic [63:0] evaluator,
  output logic        rotate,
  output logic [7:0]  error_value,
  output logic        done,
  output logic        uncorrectable
);

  typedef enum logic [2:0] {
    IDLE,
    COUNT,
    RELOAD,
    CORRECT,
    FORNEY
  } state_t;

  function automatic logic [7:0] alpha_power(input int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int k = 0; k < exponent % 255; k++)
      value = {value[6:0], 1'b0} ^ (value[7] ? 8'h1d : 8'h00);
    return value;
  endfunction

  state_t     state;
  logic [5:0] position;
  logic [5:0] root_count;
  logic [7:0] locator_term [9];
  logic [7:0] evaluator_term [8];
  logic [8:0][7:0] locator_start;
  logic [7:0][7:0] evaluator_start;
  logic [8:0][7:0] locator_next;
  logic [7:0][7:0] evaluator_next;
  logic [7:0] locator_value;
  logic [7:0] derivative_value;
  logic [7:0] evaluator_value;
  logic       root;
  logic       load;
  logic       advance;
  logic       forney_start;
  logic       forney_done;
  logic [7:0] forney_value;

  // Position 0 is x^32, so the search starts at alpha^-32 = alpha^223
  for (genvar j = 0; j < 9; j++) begin : g_locator
    localparam logic [7:0] START = alpha_power(223 * j);
    localparam logic [7:0] STEP = alpha_power(j);

    rsdec_gf_multiply u_start (
      .a       (locator[8*j +: 8]),
      .b       (START),
      .product (locator_start[j])
    );
    rsdec_gf_multiply u_step (
      .a       (locator_term[j]),
      .b       (STEP),
      .product (locator_next[j])
    );
  end

  // Evaluate x times the evaluator so that Forney needs no extra multiply
  for (genvar j = 0; j < 8; j++) begin : g_evaluator
    localparam logic [7:0] START = alpha_power(223 * (j + 1));
    localparam logic [7:0] STEP = alpha_power(j + 1);

    rsdec_gf_multiply u_start (
      .a       (evaluator[8*j +: 8]),
      .b       (START),
      .product (evaluator_start[j])
    );
    rsdec_gf_multiply u_step (
      .a       (evaluator_term[j]),
      .b       (STEP),
      .product (evaluator_next[j])
    );
  end

  always_comb begin
    locator_value = 8'h00;
    derivative_value = 8'h00;
    for (int j = 0; j < 9; j++) begin
      locator_value = locator_value ^ locator_term[j];
      if (j % 2 == 1)
        derivative_value = derivative_value ^ locator_term[j];
    end
    evaluator_value = 8'h00;
    for (int j = 0; j < 8; j++)
      evaluator_value = evaluator_value ^ evaluator_term[j];
  end

  assign root = (locator_value == 8'h00);
  assign load = (state == IDLE && start) || (state == RELOAD);
  assign advance = (state == COUNT) || (state == CORRECT && !root) || (state == FORNEY && forney_done);
  assign forney_start = (state == CORRECT) && root;

  rsdec_forney u_forney (
    .clk         (clk),
    .rst_n       (rst_n),
    .frame_abort (frame_abort),
    .start       (forney_start),
    .numerator   (evaluator_value),
    .denominator (derivative_value),
    .done        (forney_done),
    .error_value (forney_value)
  );

  // Count roots in a first pass, correct the information bytes in a second
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      state <= IDLE;
      done <= 1'b0;
      uncorrectable <= 1'b0;
      position <= 6'd0;
      root_count <= 6'd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          position <= 6'd0;
          root_count <= 6'd0;
          if (start) begin
            uncorrectable <= 1'b0;
            if (locator_length > 5'd8) begin
              uncorrectable <= 1'b1;
              done <= 1'b1;
            end else begin
              state <= COUNT;
            end
          end
        end
        COUNT: begin
          position <= position + 6'd1;
          if (root)
            root_count <= root_count + 6'd1;
          if (position == 6'd32)
            state <= RELOAD;
        end
        RELOAD: begin
          position <= 6'd0;
          if (root_count != {1'b0, locator_length}) begin
            uncorrectable <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end else begin
            state <= CORRECT;
          end
        end
        CORRECT: begin
          if (root) begin
            state <= FORNEY;
          end else begin
            position <= position + 6'd1;
            if (position == 6'd16) begin
              done <= 1'b1;
              state <= IDLE;
            end
          end
        end
        FORNEY: begin
          if (forney_done) begin
            position <= position + 6'd1;
            if (position == 6'd16) begin
              done <= 1'b1;
              state <= IDLE;
            end else begin
              state <= CORRECT;
            end
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Step every term by its power of alpha
  always_ff @(posedge clk) begin
    if (load) begin
      for (int j = 0; j < 9; j++)
        locator_term[j] <= locator_start[j];
      for (int j = 0; j < 8; j++)
        evaluator_term[j] <= evaluator_start[j];
    end else if (advance) begin
      for (int j = 0; j < 9; j++)
        locator_term[j] <= locator_next[j];
      for (int j = 0; j < 8; j++)
        evaluator_term[j] <= evaluator_next[j];
    end
  end

  assign rotate = (state == CORRECT && !root) || (state == FORNEY && forney_done);
  assign error_value = (state == FORNEY) ? forney_value : 8'h00;

endmodule
