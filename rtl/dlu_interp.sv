// ============================================================
//  dlu_interp.sv   Four-tap Catmull-Rom interpolator
// ============================================================

module dlu_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        valid,
  input  logic [63:0] taps,
  input  logic [31:0] coefficients,
  output logic [16:0] power
);

  logic stage_valid;
  logic gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  dlu_clock_gate u_gate (
    .clk       (clk),
    .enable    (valid | stage_valid),
    .test_mode (test_mode),
    .gclk      (gclk)
  );

  // Products
  logic signed [24:0] product [4];

  always_ff @(posedge gclk) begin
    for (int n = 0; n < 4; n++) begin
      product[n] <= signed'({1'b0, taps[16*n +: 16]}) * signed'(coefficients[8*n +: 8]);
    end
  end

  // Sum, round and clamp at zero
  logic signed [26:0] sum;

  assign sum = 27'(product[0]) + 27'(product[1]) + 27'(product[2]) + 27'(product[3]) + 27'sd32;

  always_ff @(posedge gclk) begin
    power <= sum[26] ? 17'd0 : sum[22:6];
  end

endmodule
