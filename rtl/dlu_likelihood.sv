// ============================================================
//  dlu_likelihood.sv   Sum of the three sub-frame powers
// ============================================================

module dlu_likelihood #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                abort,
  input  logic [51*LANES-1:0] power,
  input  logic                valid,
  input  logic [LANES-1:0]    lanes,
  input  logic [9:0]          hypothesis,
  input  logic                first,
  input  logic                last,
  output logic [19*LANES-1:0] likelihood,
  output logic                out_valid,
  output logic [LANES-1:0]    out_lanes,
  output logic [9:0]          out_hypothesis,
  output logic                out_first,
  output logic                out_last
);

  localparam int SW = LANES + 12;

  logic          stage_valid;
  logic [SW-1:0] side_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else if (abort) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= valid;
    end
  end

  // Sum per lane, power laid out as sub-frame s, lane k at 17 * (LANES * s + k).
  // The interpolators stand beside the spine, so the powers come
  // straight from their output registers.
  always_ff @(posedge clk) begin
    for (int k = 0; k < LANES; k++) begin
      likelihood[19*k +: 19] <= 19'(power[17*k +: 17]) + 19'(power[17*(LANES+k) +: 17]) + 19'(power[17*(2*LANES+k) +: 17]);
    end
    side_1 <= {lanes, hypothesis, first, last};
  end

  assign out_valid = stage_valid;
  assign {out_lanes, out_hypothesis, out_first, out_last} = side_1;

endmodule
