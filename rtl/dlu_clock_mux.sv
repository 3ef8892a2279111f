// ============================================================
//  dlu_clock_mux.sv   Falling-edge clock, rising in test
// ============================================================

module dlu_clock_mux (
  input  logic clk_in,
  input  logic test_mode,
  output logic clk_out
);

  logic clk_inverted;

  // Scan shifts every flop on the rising edge, so test mode passes the
  // true clock to the falling-edge registers behind this mux.
  sg13g2_inv_1 u_invert (
    .A (clk_in),
    .Y (clk_inverted)
  );

  sg13g2_mux2_1 u_select (
    .A0 (clk_inverted),
    .A1 (clk_in),
    .S  (test_mode),
    .X  (clk_out)
  );

endmodule
