// ============================================================
//  dlu_xbar.sv   Bank words to lane taps for one sub-frame
// ============================================================

module dlu_xbar #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 valid,
  input  logic [LANES-1:0]     lanes,
  input  logic [127:0]         words,
  input  logic [1:0]           rotate,
  input  logic [3*LANES-1:0]   offset,
  input  logic [6*LANES-1:0]   phase,
  output logic [LANES-1:0]     tap_valid,
  output logic [64*LANES-1:0]  taps,
  output logic [20*LANES-1:0]  coefficients
);

`include "dlu_interp_rom.svh"

  logic gclk;

  dlu_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= '0;
    end else begin
      tap_valid <= valid ? lanes : '0;
    end
  end

  // Window of eight bins in ascending order
  logic [15:0] window [8];
  logic [1:0]  bank [4];

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      bank[w] = 2'(w) + rotate;
      window[2*w]   = words[32*bank[w] +: 16];
      window[2*w+1] = words[32*bank[w] + 16 +: 16];
    end
  end

  // The coefficients are looked up here, beside the taps they weight.
  // Kernel weights 0 and 3 are never positive and weights 1 and 2 never
  // negative, so the outer taps keep the magnitude of their coefficient
  // (at most 5) in 3 bits and the inner taps the value (at most 64) in 7.
  logic [7:0] negated [LANES][2];

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      negated[k][0] = -dlu_interp_coeff(phase[6*k +: 6], 2'd0);
      negated[k][1] = -dlu_interp_coeff(phase[6*k +: 6], 2'd3);
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < LANES; k++) begin
      for (int n = 0; n < 4; n++) begin
        taps[64*k + 16*n +: 16] <= window[offset[3*k +: 3] + 3'(n)];
      end
      coefficients[20*k +: 3]      <= negated[k][0][2:0];
      coefficients[20*k + 3 +: 3]  <= negated[k][1][2:0];
      coefficients[20*k + 6 +: 7]  <= 7'(dlu_interp_coeff(phase[6*k +: 6], 2'd1));
      coefficients[20*k + 13 +: 7] <= 7'(dlu_interp_coeff(phase[6*k +: 6], 2'd2));
    end
  end

endmodule
