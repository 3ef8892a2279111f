// ============================================================
//  dlu_interp.sv   Four-tap Catmull-Rom interpolator
// ============================================================

module dlu_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        valid,
  input  logic [63:0] taps,
  input  logic [19:0] coefficients,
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
    .clk         (clk),
    .enable      (valid | stage_valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Products, the outer two as magnitudes
  logic [18:0] outer_product [2];
  logic [21:0] inner_product [2];

  always_ff @(posedge gclk) begin
    outer_product[0] <= taps[15:0] * coefficients[2:0];
    outer_product[1] <= taps[63:48] * coefficients[5:3];
    inner_product[0] <= taps[31:16] * coefficients[12:6];
    inner_product[1] <= taps[47:32] * coefficients[19:13];
  end

  // Sum, round and clamp at zero
  logic signed [26:0] sum;

  assign sum = 27'(inner_product[0]) + 27'(inner_product[1]) - 27'(outer_product[0]) - 27'(outer_product[1]) + 27'sd32;

  always_ff @(posedge gclk) begin
    power <= sum[26] ? 17'd0 : sum[22:6];
  end

endmodule
