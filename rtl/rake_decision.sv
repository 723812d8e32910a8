// Symbol decision and phase tracker

module rake_decision (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic               decide,
  input  logic signed [24:0] sum_i,
  input  logic signed [24:0] sum_q,
  output logic               byte_valid,
  output logic [7:0]         byte_data,
  output logic               header_done
);

  typedef enum logic [1:0] {
    IDLE,
    NORMALIZE,
    ROTATE,
    RESOLVE
  } state_t;

  state_t             state;
  logic [3:0]         step;
  logic signed [24:0] wide_i;
  logic signed [24:0] wide_q;
  logic               zero;
  logic signed [15:0] x;
  logic signed [15:0] y;
  logic [11:0]        angle;
  logic [11:0]        psi;
  logic [11:0]        difference;
  logic [10:0]        residual;
  logic               bit_value;
  logic [7:0]         assembly;
  logic [2:0]         bit_count;
  logic [8:0]         symbol_count;
  logic               normalized;
  logic signed [13:0] top_i;
  logic signed [13:0] top_q;
  logic signed [15:0] start_x;
  logic signed [15:0] start_y;
  logic signed [15:0] shifted_x;
  logic signed [15:0] shifted_y;
  logic [11:0]        arctangent;

  // Arctangent of 2^-step in units of 2^-12 turn
  always_comb begin
    case (step)
      4'd0:    arctangent = 12'd512;
      4'd1:    arctangent = 12'd302;
      4'd2:    arctangent = 12'd160;
      4'd3:    arctangent = 12'd81;
      4'd4:    arctangent = 12'd41;
      4'd5:    arctangent = 12'd20;
      4'd6:    arctangent = 12'd10;
      4'd7:    arctangent = 12'd5;
      4'd8:    arctangent = 12'd3;
      default: arctangent = 12'd1;
    endcase
  end

  // Stop shifting once either sum fills the top of the word
  assign normalized = (wide_i[24] != wide_i[23]) || (wide_q[24] != wide_q[23]) || (step == 4'd11);

  // Fold the left half plane into the right before the rotations
  assign top_i = wide_i[24:11];
  assign top_q = wide_q[24:11];
  assign start_x = wide_i[24] ? -16'(top_i) : 16'(top_i);
  assign start_y = wide_i[24] ? -16'(top_q) : 16'(top_q);

  assign shifted_x = x >>> step;
  assign shifted_y = y >>> step;

  // Decide against the tracked phase
  assign difference = angle - psi;
  assign bit_value = !zero && (difference[11] != difference[10]);
  assign residual = difference[10:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      step <= 4'd0;
      psi <= 12'd0;
      bit_count <= 3'd0;
      symbol_count <= 9'd0;
      byte_valid <= 1'b0;
      header_done <= 1'b0;
    end else begin
      byte_valid <= 1'b0;
      header_done <= 1'b0;
      case (state)
        IDLE: begin
          step <= 4'd0;
          if (decide)
            state <= NORMALIZE;
        end
        NORMALIZE: begin
          if (normalized) begin
            step <= 4'd0;
            state <= ROTATE;
          end else begin
            step <= step + 4'd1;
          end
        end
        ROTATE: begin
          step <= step + 4'd1;
          if (step == 4'd10)
            state <= RESOLVE;
        end
        RESOLVE: begin
          state <= IDLE;
          if (!zero && residual != 11'd0)
            psi <= residual[10] ? psi - 12'd8 : psi + 12'd8;
          bit_count <= bit_count + 3'd1;
          if (bit_count == 3'd7)
            byte_valid <= 1'b1;
          symbol_count <= symbol_count + 9'd1;
          if (symbol_count == 9'd263)
            header_done <= 1'b1;
        end
        default: state <= IDLE;
      endcase
    end
  end

  // Normalize, then find the angle by CORDIC vectoring
  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (decide) begin
          wide_i <= sum_i;
          wide_q <= sum_q;
          zero <= (sum_i == 25'sd0) && (sum_q == 25'sd0);
        end
      end
      NORMALIZE: begin
        if (normalized) begin
          x <= start_x;
          y <= start_y;
          angle <= wide_i[24] ? 12'd2048 : 12'd0;
        end else begin
          wide_i <= wide_i <<< 1;
          wide_q <= wide_q <<< 1;
        end
      end
      ROTATE: begin
        if (!y[15]) begin
          x <= x + shifted_y;
          y <= y - shifted_x;
          angle <= angle + arctangent;
        end else begin
          x <= x - shifted_y;
          y <= y + shifted_x;
          angle <= angle - arctangent;
        end
      end
      RESOLVE: begin
        assembly <= {bit_value, assembly[7:1]};
      end
      default: ;
    endcase
  end

  assign byte_data = assembly;

endmodule
