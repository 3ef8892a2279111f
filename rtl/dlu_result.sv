// ============================================================
//  dlu_result.sv   Result queue and output stream
// ============================================================

module dlu_result (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        reserve_done,
  input  logic [2:0]  reserve_flags,
  input  logic [9:0]  reserve_range,
  input  logic [5:0]  reserve_angle,
  input  logic        reserve_config,
  output logic        room,

  input  logic        complete,
  input  logic [19:0] complete_velocity,
  input  logic [18:0] complete_peak,
  input  logic        complete_edge,
  input  logic        abort,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready
);

  localparam int DEPTH = 4;

  logic [DEPTH-1:0] used;
  logic [DEPTH-1:0] finished;
  logic [63:0]      record [DEPTH];
  logic [1:0]       head;
  logic [1:0]       tail;
  logic [1:0]       target;
  logic             pop;
  logic [DEPTH-1:0] used_next;
  logic [1:0]       tail_next;
  logic [3:0]       sequence_number;

  // Results complete in sweep order, so the oldest unfinished entry is the target
  always_comb begin
    target = head;
    for (int n = DEPTH - 1; n >= 0; n--) begin
      if (used[head + 2'(n)] && !finished[head + 2'(n)]) begin
        target = head + 2'(n);
      end
    end
  end

  assign pop = used[head] & finished[head] & (~m_axis_tvalid | m_axis_tready);

  // Room flag from the next state, so the launch decision in the spine
  // sees a flop and not the queue pointers across the die
  always_comb begin
    used_next = used;
    if (pop) begin
      used_next[head] = 1'b0;
    end
    if (reserve) begin
      used_next[tail] = 1'b1;
    end
  end

  assign tail_next = reserve ? tail + 2'd1 : tail;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= ~used_next[tail_next];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      used     <= '0;
      finished <= '0;
      head     <= 2'd0;
      tail     <= 2'd0;
    end else begin
      if (pop) begin
        used[head] <= 1'b0;
        head       <= head + 2'd1;
      end
      if (abort) begin
        finished <= finished | used;
      end else if (complete) begin
        finished[target] <= 1'b1;
      end
      if (reserve) begin
        used[tail]     <= 1'b1;
        finished[tail] <= reserve_done;
        tail           <= tail + 2'd1;
      end
    end
  end

  // Results leave in reservation order and only a core reset loses
  // one, so the number given at reservation is the beat's place in the
  // output stream.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_number <= 4'd0;
    end else if (reserve) begin
      sequence_number <= sequence_number + 4'd1;
    end
  end

  // Record fields
  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      if (abort && used[n] && !finished[n]) begin
        record[n] <= {record[n][63:60], 4'b1000, record[n][55:39], 39'd0};
      end
    end
    if (complete && !abort) begin
      record[target][38:0] <= {complete_peak, complete_velocity};
      record[target][56]   <= complete_edge;
    end
    if (reserve) begin
      record[tail] <= {sequence_number, reserve_flags[2], reserve_flags[1], reserve_flags[0], 1'b0, reserve_config,
                       reserve_angle, reserve_range, 39'd0};
    end
  end

  // Output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
    end else if (pop) begin
      m_axis_tvalid <= 1'b1;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  logic output_clk;

  dlu_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gclk        (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_tdata <= record[head];
  end

  assign m_axis_tlast = m_axis_tvalid;

endmodule
