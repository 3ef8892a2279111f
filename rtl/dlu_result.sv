// ============================================================
//  dlu_result.sv   Result queue and output stream
// ============================================================

module dlu_result (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reserve,
  input  logic        reserve_done,
  input  logic [2:0]  reserve_flags,
  input  logic [9:0]  reserve_range,
  input  logic [5:0]  reserve_angle,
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

  assign room = ~used[tail];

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

  // Record fields
  always_ff @(posedge clk) begin
    for (int n = 0; n < DEPTH; n++) begin
      if (abort && used[n] && !finished[n]) begin
        record[n] <= {4'd0, 4'b1000, 1'b0, record[n][54:39], 39'd0};
      end
    end
    if (complete && !abort) begin
      record[target][38:0] <= {complete_peak, complete_velocity};
      record[target][56]   <= complete_edge;
    end
    if (reserve) begin
      record[tail] <= {4'd0, reserve_flags[2], reserve_flags[1], reserve_flags[0], 2'b00, reserve_angle, reserve_range, 39'd0};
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

  always_ff @(posedge clk) begin
    if (pop) begin
      m_axis_tdata <= record[head];
    end
  end

  assign m_axis_tlast = m_axis_tvalid;

endmodule
