// ============================================================
//  dlu_refine.sv   Sub-hypothesis refinement and velocity
// ============================================================

module dlu_refine (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        abort,
  input  logic        done,
  input  logic [18:0] peak,
  input  logic [18:0] left,
  input  logic [18:0] right,
  input  logic [9:0]  peak_hypothesis,
  input  logic        edge_flag,
  output logic        complete,
  output logic [19:0] velocity,
  output logic [18:0] complete_peak,
  output logic        complete_edge
);

  typedef enum logic [1:0] {
    IDLE,
    DIVIDE,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  bit_count;
  logic [20:0] divisor;
  logic [21:0] remainder;
  logic [7:0]  quotient;
  logic        negative;
  logic [9:0]  hypothesis;
  logic        edge_held;
  logic        accept;

  // Curvature and slope
  logic signed [20:0] slope;
  logic        [20:0] curvature;
  logic        [20:0] magnitude;

  assign slope = signed'({2'b00, right}) - signed'({2'b00, left});
  assign curvature = {1'b0, peak, 1'b0} - {2'b00, left} - {2'b00, right};
  assign magnitude = slope[20] ? -slope : slope;
  assign accept = done & ~abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= IDLE;
      complete  <= 1'b0;
      bit_count <= 3'd0;
    end else if (abort) begin
      state    <= IDLE;
      complete <= 1'b0;
    end else begin
      complete <= state == FINISH;
      case (state)
        IDLE: begin
          if (accept) begin
            state     <= edge_flag ? FINISH : DIVIDE;
            bit_count <= 3'd7;
          end
        end
        DIVIDE: begin
          bit_count <= bit_count - 3'd1;
          if (bit_count == 3'd0) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Quotient floor(|N| * 128 / D), one bit per cycle from the top
  logic [21:0] difference;

  assign difference = remainder - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (state == IDLE && accept) begin
      divisor       <= curvature;
      remainder     <= {1'b0, magnitude};
      quotient      <= 8'd0;
      negative      <= slope[20];
      hypothesis    <= peak_hypothesis;
      edge_held     <= edge_flag;
      complete_peak <= peak;
    end else if (state == DIVIDE) begin
      quotient  <= {quotient[6:0], ~difference[21]};
      remainder <= difference[21] ? {remainder[20:0], 1'b0} : {difference[20:0], 1'b0};
    end
  end

  // Velocity in 1/256 half-bin, the quotient stays 0 at an edge
  logic signed [8:0] fraction;

  assign fraction = negative ? -signed'({1'b0, quotient}) : signed'({1'b0, quotient});

  always_ff @(posedge clk) begin
    if (state == FINISH) begin
      velocity      <= {{2{~hypothesis[9]}}, ~hypothesis[9], hypothesis[8:0], 8'd0} + 20'(fraction);
      complete_edge <= edge_held;
    end
  end

endmodule
