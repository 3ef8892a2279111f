// ============================================================
//  dlu_hyp.sv   Hypothesis sweep and store read requests
// ============================================================

module dlu_hyp #(
  parameter int LANES = 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   head_ready,
  input  logic [3:0]             head_slot,
  input  logic                   head_length,
  input  logic                   head_zero,
  input  logic                   head_aborted,
  input  logic [59:0]            head_ratio,
  input  logic [71:0]            head_start,
  input  logic [9:0]             head_first,
  input  logic [9:0]             head_last,
  input  logic                   head_short,
  output logic                   release_slot,

  input  logic                   room,
  output logic                   reserve,
  output logic                   reserve_done,
  output logic [2:0]             reserve_flags,
  input  logic                   abort,

  output logic [11:0]            rd_en,
  output logic [95:0]            rd_addr,

  output logic                   xbar_valid,
  output logic [LANES-1:0]       xbar_lanes,
  output logic [5:0]             xbar_rotate,
  output logic [3*LANES*3-1:0]   xbar_offset,
  output logic [3*LANES*6-1:0]   xbar_phase,

  output logic                   side_valid,
  output logic [LANES-1:0]       side_lanes,
  output logic [9:0]             side_hypothesis,
  output logic                   side_first,
  output logic                   side_last,

  output logic                   reading
);

  // Refinement needs this many cycles between two peaks
  localparam int GUARD = 10;
  localparam int XW = 6 + 27 * LANES;
  localparam int SW = LANES + 12;

  // Launch
  logic       busy;
  logic       skip;
  logic       launch;
  logic       sweep_start;
  logic       sweep_last;
  logic [3:0] guard;

  assign skip = head_length | head_zero | head_aborted;
  assign launch = head_ready & room & ~abort & ~busy & (skip | ~head_short | (guard == 4'd0));
  assign sweep_start = launch & ~skip;
  assign release_slot = (launch & skip) | (busy & (sweep_last | abort));
  assign reserve = launch;
  assign reserve_done = skip;
  assign reserve_flags = head_aborted ? 3'b100 : {1'b0, head_zero, head_length};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy  <= 1'b0;
      guard <= 4'd0;
    end else begin
      if (sweep_start) begin
        busy <= 1'b1;
      end else if (abort || sweep_last) begin
        busy <= 1'b0;
      end
      if (busy && sweep_last) begin
        guard <= 4'(GUARD);
      end else if (guard != 4'd0) begin
        guard <= guard - 4'd1;
      end
    end
  end

  // Pipeline valid bits run on the free clock
  logic [7:1]    valid;
  logic [11:0]   rd_new;
  logic [SW-1:0] side_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      rd_en <= '0;
    end else if (abort) begin
      valid <= '0;
      rd_en <= '0;
    end else begin
      valid <= {valid[6:1], busy};
      rd_en <= {12{valid[1]}} & ({12{side_1[1] | ~valid[2]}} | rd_new);
    end
  end

  logic gclk;

  dlu_clock_gate u_gate (
    .clk         (clk),
    .enable      (sweep_start | busy | (|valid[6:1])),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Lane positions
  logic [23:0] position [3][LANES];
  logic [23:0] step [3];
  logic [9:0]  hypothesis;
  logic [9:0]  remaining;
  logic [3:0]  slot;
  logic        first;

  logic [6:0]  bin [3][LANES];
  logic [6:0]  distance [3][LANES];
  logic        even [3];
  logic [5:0]  pair [3];
  logic [2:0]  offset [3][LANES];
  logic        fits [LANES];
  logic        issue [LANES];
  logic [LANES-1:0] lanes;
  logic [3:0]  count;
  logic [23:0] candidate [3][2*LANES];

  for (genvar s = 0; s < 3; s++) begin : g_subframe
    assign even[s] = ~bin[s][0][0];
    assign pair[s] = bin[s][0][6:1] - {5'd0, even[s]};
    for (genvar k = 0; k < LANES; k++) begin : g_lane
      assign bin[s][k] = position[s][k][23:17];
      assign distance[s][k] = bin[s][k] - bin[s][0];
      assign offset[s][k] = distance[s][k][2:0] + {2'd0, even[s]};
      assign candidate[s][k] = position[s][k];
      assign candidate[s][LANES+k] = position[s][k] + step[s];
    end
  end

  // A lane runs only if its taps stay inside every window, with all lanes below it
  always_comb begin
    for (int k = 0; k < LANES; k++) begin
      fits[k] = 1'b1;
      for (int s = 0; s < 3; s++) begin
        if (distance[s][k] > (even[s] ? 7'd3 : 7'd4)) begin
          fits[k] = 1'b0;
        end
      end
    end
    issue[0] = 1'b1;
    for (int k = 1; k < LANES; k++) begin
      issue[k] = issue[k-1] & fits[k] & (remaining >= 10'(k));
    end
    count = '0;
    sweep_last = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      lanes[k] = issue[k];
      if (issue[k]) begin
        count = count + 1'b1;
        sweep_last = remaining < 10'(k + 1);
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (sweep_start) begin
      for (int s = 0; s < 3; s++) begin
        step[s] <= 24'(LANES) * {4'd0, head_ratio[20*s +: 20]};
        for (int k = 0; k < LANES; k++) begin
          position[s][k] <= head_start[24*s +: 24] + 24'(k) * {4'd0, head_ratio[20*s +: 20]};
        end
      end
      hypothesis <= head_first;
      remaining  <= head_last - head_first;
      slot       <= head_slot;
      first      <= 1'b1;
    end else begin
      for (int s = 0; s < 3; s++) begin
        for (int k = 0; k < LANES; k++) begin
          for (int n = 1; n <= LANES; n++) begin
            if (count == 4'(n)) begin
              position[s][k] <= candidate[s][k+n];
            end
          end
        end
      end
      hypothesis <= hypothesis + 10'(count);
      remaining  <= remaining - 10'(count);
      first      <= 1'b0;
    end
  end

  // Stage 1: window and taps
  logic [5:0]    pair_1 [3];
  logic [XW-1:0] window_1;

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 3; s++) begin
      pair_1[s] <= pair[s];
      window_1[2*s +: 2] <= pair[s][1:0];
      for (int k = 0; k < LANES; k++) begin
        window_1[6 + 3*(LANES*s+k) +: 3] <= offset[s][k];
        window_1[6 + 9*LANES + 6*(LANES*s+k) +: 6] <= position[s][k][16:11];
      end
    end
    side_1 <= {lanes, hypothesis, first, sweep_last};
  end

  // Stage 2: read addresses to the banks
  logic [3:0]    word [12];
  logic [3:0]    read_word [12];
  logic [3:0]    read_slot;
  logic [XW-1:0] window_2;
  logic [XW-1:0] window_3;
  logic [XW-1:0] window_4;
  logic [SW-1:0] side_delay [2:7];

  // A bank's capture register keeps the last word read, so a bank is
  // read again only when its address changes. The first cycle of a
  // sweep and the first cycle after a gap read every bank.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int b = 0; b < 4; b++) begin
        word[4*s+b] = pair_1[s][5:2] + {3'd0, 2'(b) < pair_1[s][1:0]};
        rd_new[4*s+b] = word[4*s+b] != read_word[4*s+b];
      end
    end
  end

  always_ff @(posedge gclk) begin
    read_slot <= slot;
    read_word <= word;
    window_2 <= window_1;
    window_3 <= window_2;
    window_4 <= window_3;
    side_delay[2] <= side_1;
    for (int n = 3; n <= 7; n++) begin
      side_delay[n] <= side_delay[n-1];
    end
  end

  // Every bank reads from the same slot, and a new slot always starts
  // with a sweep's first cycle, so only the words are compared
  for (genvar m = 0; m < 12; m++) begin : g_address
    assign rd_addr[8*m +: 8] = {read_slot, read_word[m]};
  end

  // Stage 4 meets the capture registers, stage 7 the interpolator outputs
  assign xbar_valid = valid[4];
  assign xbar_rotate = window_4[5:0];
  assign xbar_offset = window_4[6 +: 9*LANES];
  assign xbar_phase = window_4[6 + 9*LANES +: 18*LANES];
  assign xbar_lanes = side_delay[4][SW-1 -: LANES];

  assign side_valid = valid[7];
  assign {side_lanes, side_hypothesis, side_first, side_last} = side_delay[7];

  assign reading = busy | (|valid[3:1]);

endmodule
