// ============================================================
//  dlu_mbist.sv   March C- memory BIST controller
// ============================================================

module dlu_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [11:0] fail,
  output logic [11:0] bist_en,
  output logic        bist_write,
  output logic        bist_read,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_compare,
  output logic        bist_expect,
  input  logic [11:0] bist_error
);

  localparam logic [11:0] LOW_HALF     = 12'h03F;
  localparam logic [11:0] HIGH_HALF    = 12'hFC0;
  localparam logic [2:0]  LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE   = 3'd0,
    ARM    = 3'd1,
    LEAD   = 3'd2,
    MARCH  = 3'd3,
    DRAIN  = 3'd4,
    FINISH = 3'd5
  } state_t;

  logic       accept;
  logic       gclk;
  state_t     state;
  logic       half;
  logic [2:0] element;
  logic       second;
  logic [1:0] drain_count;
  logic       read_delayed;
  logic       expect_delayed;

  logic       two_ops;
  logic       down;
  logic       last_address;
  logic       last_op;
  logic [2:0] next_element;
  logic       next_second;
  logic [7:0] next_address;
  logic       next_down;

  assign accept = start & ~busy;

  // ============================================================
  //  Status, on the free clock
  // ============================================================

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else if (accept) begin
      busy <= 1'b1;
      done <= 1'b0;
    end else if (state == FINISH) begin
      busy <= 1'b0;
      done <= 1'b1;
    end
  end

  // Error pulses are masked with bist_en because a bank of the idle half
  // may still compare its stale capture register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (accept) begin
      fail <= '0;
    end else begin
      fail <= fail | (bist_error & bist_en);
    end
  end

  // ============================================================
  //  Sequencer, on the gated clock
  // ============================================================

  // The gate opens in the cycle of start and closes after the edge that
  // ends busy, which takes the sequencer back to IDLE. It also stays open
  // during reset, so the sequencer is cleared by a clock edge even where the
  // reset never falls (a simulation that starts with rst_n already low).
  dlu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start | busy | ~rst_n),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // Next operation
  assign two_ops      = (element != 3'd0) && (element != LAST_ELEMENT);
  assign down         = (element == 3'd3) || (element == 3'd4);
  assign last_address = down ? (bist_addr == 8'd0) : (bist_addr == 8'd255);
  assign last_op      = last_address && (element == LAST_ELEMENT) && !second;

  always_comb begin
    next_element = element;
    next_second  = 1'b0;
    next_address = bist_addr;
    if (two_ops && !second) begin
      next_second = 1'b1;
    end else if (!last_address) begin
      next_address = down ? bist_addr - 8'd1 : bist_addr + 8'd1;
    end else begin
      next_element = element + 3'd1;
      next_address = next_down ? 8'd255 : 8'd0;
    end
  end

  assign next_down = (next_element == 3'd3) || (next_element == 3'd4);

  // Macro enables and operations
  // The macro muxes its clock with BIST_EN, so no BIST read or write may
  // fall in the cycle before or after an enable change. ARM and LEAD give
  // those cycles at the start of each half, DRAIN and FINISH at its end.
  // DRAIN also keeps the enables until the error pulse of the last read.
  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      half        <= 1'b0;
      element     <= 3'd0;
      second      <= 1'b0;
      drain_count <= 2'd0;
      bist_write  <= 1'b0;
      bist_read   <= 1'b0;
      bist_addr   <= 8'd0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            half  <= 1'b0;
            state <= ARM;
          end
        end
        ARM: begin
          state <= LEAD;
        end
        LEAD: begin
          element    <= 3'd0;
          second     <= 1'b0;
          bist_addr  <= 8'd0;
          bist_write <= 1'b1;
          bist_read  <= 1'b0;
          state      <= MARCH;
        end
        MARCH: begin
          if (last_op) begin
            bist_write  <= 1'b0;
            bist_read   <= 1'b0;
            drain_count <= 2'd2;
            state       <= DRAIN;
          end else begin
            element    <= next_element;
            second     <= next_second;
            bist_addr  <= next_address;
            bist_write <= (next_element != LAST_ELEMENT) && (next_element == 3'd0 || next_second);
            bist_read  <= (next_element != 3'd0) && !next_second;
          end
        end
        DRAIN: begin
          if (drain_count != 2'd0) begin
            drain_count <= drain_count - 2'd1;
          end else if (!half) begin
            half  <= 1'b1;
            state <= LEAD;
          end else begin
            state <= FINISH;
          end
        end
        FINISH: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // BIST_EN of each half
  // A reset in a run clears the BIST read and write at once but BIST_EN
  // only at the next edge, so that the access of the cycle before is
  // not followed by an enable change. The gate stays open during reset.
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      bist_en <= '0;
    end else if (state == ARM) begin
      bist_en <= LOW_HALF;
    end else if (state == DRAIN && drain_count == 2'd0) begin
      bist_en <= half ? '0 : HIGH_HALF;
    end
  end

  // Background and compare pipeline
  // Read data reaches the bank capture register two cycles after the read,
  // so compare and expect follow bist_read by two flops.
  assign bist_data = element[0];

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      read_delayed   <= 1'b0;
      expect_delayed <= 1'b0;
      bist_compare   <= 1'b0;
      bist_expect    <= 1'b0;
    end else begin
      read_delayed   <= bist_read;
      expect_delayed <= bist_read & ~element[0];
      bist_compare   <= read_delayed;
      bist_expect    <= expect_delayed;
    end
  end

endmodule
