// ============================================================
//  dlu_peak.sv   Running maximum of the likelihood
// ============================================================

module dlu_peak #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                abort,
  input  logic [19*LANES-1:0] likelihood,
  input  logic                valid,
  input  logic [LANES-1:0]    lanes,
  input  logic [9:0]          hypothesis,
  input  logic                first,
  input  logic                last,
  output logic                done,
  output logic [18:0]         peak,
  output logic [18:0]         left,
  output logic [18:0]         right,
  output logic [9:0]          peak_hypothesis,
  output logic                edge_flag
);

  // Lane maximum, the lowest lane wins a tie
  logic [18:0] value [LANES];
  logic [18:0] lane_peak;
  logic [9:0]  lane_index;
  logic [18:0] lane_left;
  logic        lane_left_inside;
  logic [18:0] lane_right;
  logic        lane_right_inside;
  logic [18:0] lane_final;

  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      value[k] = likelihood[19*k +: 19];
    end
    lane_peak = value[0];
    lane_index = 10'd0;
    for (int k = 1; k < LANES; k++) begin
      if (lanes[k] && value[k] > lane_peak) begin
        lane_peak = value[k];
        lane_index = 10'(k);
      end
    end
    lane_left = value[0];
    lane_left_inside = 1'b0;
    lane_right = value[0];
    lane_right_inside = 1'b0;
    lane_final = value[0];
    for (int k = 1; k < LANES; k++) begin
      if (lane_index == 10'(k)) begin
        lane_left = value[k-1];
        lane_left_inside = 1'b1;
      end
      if (lane_index == 10'(k - 1) && lanes[k]) begin
        lane_right = value[k];
        lane_right_inside = 1'b1;
      end
      if (lanes[k]) begin
        lane_final = value[k];
      end
    end
  end

  logic        cycle_valid;
  logic        cycle_first;
  logic        cycle_last;
  logic [18:0] cycle_peak;
  logic [9:0]  cycle_hypothesis;
  logic [18:0] cycle_left;
  logic        cycle_left_inside;
  logic [18:0] cycle_right;
  logic        cycle_right_inside;
  logic [18:0] cycle_lane0;
  logic [18:0] cycle_final;
  logic        cycle_at_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle_valid <= 1'b0;
    end else begin
      cycle_valid <= valid & ~abort;
    end
  end

  always_ff @(posedge clk) begin
    cycle_first        <= first;
    cycle_last         <= last;
    cycle_peak         <= lane_peak;
    cycle_hypothesis   <= hypothesis + lane_index;
    cycle_left         <= lane_left;
    cycle_left_inside  <= lane_left_inside;
    cycle_right        <= lane_right;
    cycle_right_inside <= lane_right_inside;
    cycle_lane0        <= value[0];
    cycle_final        <= lane_final;
    cycle_at_first     <= first & (lane_index == 10'd0);
  end

  // Running maximum with both neighbours; a later equal value never wins
  logic        better;
  logic [18:0] previous_final;
  logic        right_pending;
  logic        at_first;

  assign better = cycle_first | (cycle_peak > peak);

  logic cycle_clk;
  logic better_clk;

  dlu_clock_gate u_cycle_gate (
    .clk         (clk),
    .enable      (cycle_valid),
    .test_enable (scan_en),
    .gclk        (cycle_clk)
  );

  dlu_clock_gate u_better_gate (
    .clk         (clk),
    .enable      (cycle_valid & better),
    .test_enable (scan_en),
    .gclk        (better_clk)
  );

  always_ff @(posedge cycle_clk) begin
    previous_final <= cycle_final;
  end

  always_ff @(posedge better_clk) begin
    peak            <= cycle_peak;
    peak_hypothesis <= cycle_hypothesis;
    left            <= cycle_left_inside ? cycle_left : previous_final;
    at_first        <= cycle_at_first;
  end

  always_ff @(posedge clk) begin
    if (cycle_valid) begin
      if (better) begin
        right         <= cycle_right;
        right_pending <= ~cycle_right_inside;
      end else if (right_pending) begin
        right         <= cycle_lane0;
        right_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= cycle_valid & cycle_last & ~abort;
    end
  end

  // A peak whose right neighbour never came is the last hypothesis
  assign edge_flag = at_first | right_pending;

endmodule
