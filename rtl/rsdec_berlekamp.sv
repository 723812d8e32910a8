// Inversionless Berlekamp-Massey and evaluator polynomial

module rsdec_berlekamp (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         frame_abort,
  input  logic         start,
  input  logic [127:0] ring,
  output logic         rotate,
  output logic         done,
  output logic [4:0]   locator_length,
  output logic [71:0]  locator,
  output logic [63:0]  evaluator
);

  typedef enum logic [2:0] {
    IDLE,
    DISCREPANCY,
    SCALE,
    UPDATE,
    EVALUATOR
  } state_t;

  state_t     state;
  logic [3:0] step;
  logic [7:0] sigma [9];
  logic [7:0] previous [9];
  logic [7:0] scaled [9];
  logic [7:0] omega [8];
  logic [7:0] gamma;
  logic [7:0] delta;
  logic [4:0] length;

  logic [7:0] tap [9];
  logic [7:0] operand_x [9];
  logic [7:0] operand_y [9];
  logic [8:0][7:0] product;
  logic [7:0] product_sum;
  logic       lengthen;

  // Pick S(step+1-i) from the rotating syndrome ring, zero below S1
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      tap[i] = (step >= 4'(i)) ? ring[8*((16 - i) % 16) +: 8] : 8'h00;
    end
  end

  // Share nine multipliers between the three phases
  always_comb begin
    for (int i = 0; i < 9; i++) begin
      case (state)
        SCALE: begin
          operand_x[i] = sigma[i];
          operand_y[i] = gamma;
        end
        UPDATE: begin
          operand_x[i] = (i == 0) ? 8'h00 : previous[i-1];
          operand_y[i] = delta;
        end
        default: begin
          operand_x[i] = sigma[i];
          operand_y[i] = tap[i];
        end
      endcase
    end
  end

  for (genvar i = 0; i < 9; i++) begin : g_multiply
    rsdec_gf_multiply u_multiply (
      .a       (operand_x[i]),
      .b       (operand_y[i]),
      .product (product[i])
    );
  end

  always_comb begin
    product_sum = 8'h00;
    for (int i = 0; i < 9; i++)
      product_sum = product_sum ^ product[i];
  end

  assign lengthen = (delta != 8'h00) && ({length, 1'b0} <= {2'b00, step});
  assign rotate = (state == UPDATE) || (state == EVALUATOR);

  // Sequence discrepancy, scale and update for each of the 16 steps
  always_ff @(posedge clk) begin
    if (!rst_n || frame_abort) begin
      state <= IDLE;
      step <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          step <= 4'd0;
          if (start)
            state <= DISCREPANCY;
        end
        DISCREPANCY: state <= SCALE;
        SCALE: state <= UPDATE;
        UPDATE: begin
          step <= step + 4'd1;
          if (step == 4'd15)
            state <= EVALUATOR;
          else
            state <= DISCREPANCY;
        end
        EVALUATOR: begin
          step <= step + 4'd1;
          if (step == 4'd7) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Hold the polynomials
  always_ff @(posedge clk) begin
    if (state == IDLE && start) begin
      for (int i = 0; i < 9; i++) begin
        sigma[i] <= (i == 0) ? 8'h01 : 8'h00;
        previous[i] <= (i == 0) ? 8'h01 : 8'h00;
      end
      gamma <= 8'h01;
      length <= 5'd0;
    end

    if (state == DISCREPANCY)
      delta <= product_sum;

    if (state == SCALE) begin
      for (int i = 0; i < 9; i++)
        scaled[i] <= product[i];
    end

    if (state == UPDATE) begin
      for (int i = 0; i < 9; i++)
        sigma[i] <= scaled[i] ^ product[i];
      if (lengthen) begin
        for (int i = 0; i < 9; i++)
          previous[i] <= sigma[i];
        length <= {1'b0, step} + 5'd1 - length;
        gamma <= delta;
      end else begin
        previous[0] <= 8'h00;
        for (int i = 1; i < 9; i++)
          previous[i] <= previous[i-1];
      end
    end

    if (state == EVALUATOR)
      omega[step[2:0]] <= product_sum;
  end

  assign locator_length = length;

  always_comb begin
    for (int i = 0; i < 9; i++)
      locator[8*i +: 8] = sigma[i];
    for (int j = 0; j < 8; j++)
      evaluator[8*j +: 8] = omega[j];
  end

endmodule
