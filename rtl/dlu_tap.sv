// ============================================================
//  dlu_tap.sv   IEEE 1149.1 TAP with memory BIST registers
// ============================================================

module dlu_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  input  logic        test_mode,
  output logic        tdo,
  input  logic        clk,
  input  logic        rst_n,
  output logic        mbist_request,
  input  logic        mbist_done,
  input  logic [11:0] mbist_fail
);

  // Version 2 from release 2.2, the metal revision of release 2.1
  localparam logic [31:0] IDCODE_VALUE = 32'h2D1A0001;

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'h0,
    RUN_TEST_IDLE    = 4'h1,
    SELECT_DR        = 4'h2,
    CAPTURE_DR       = 4'h3,
    SHIFT_DR         = 4'h4,
    EXIT1_DR         = 4'h5,
    PAUSE_DR         = 4'h6,
    EXIT2_DR         = 4'h7,
    UPDATE_DR        = 4'h8,
    SELECT_IR        = 4'h9,
    CAPTURE_IR       = 4'hA,
    SHIFT_IR         = 4'hB,
    EXIT1_IR         = 4'hC,
    PAUSE_IR         = 4'hD,
    EXIT2_IR         = 4'hE,
    UPDATE_IR        = 4'hF
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr;
  logic        request;
  logic        done_sync;
  logic        tdo_next;
  logic        tck_out;

  // ============================================================
  //  Controller
  // ============================================================

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // ============================================================
  //  Instruction register
  // ============================================================

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= IR_IDCODE;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= IR_IDCODE;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir <= IR_IDCODE;
    end else if (state == TEST_LOGIC_RESET) begin
      ir <= IR_IDCODE;
    end else if (state == UPDATE_IR) begin
      ir <= ir_shift;
    end
  end

  // ============================================================
  //  Data registers
  // ============================================================

  dlu_sync #(
    .WIDTH (1)
  ) u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // One shift register serves every data register. The fail bits are
  // captured only once done_sync is 1, because mbist_fail is steady only
  // while mbist_done is 1.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr <= '0;
    end else if (state == CAPTURE_DR) begin
      case (ir)
        IR_IDCODE: begin
          dr <= IDCODE_VALUE;
        end
        IR_MBIST_CTRL: begin
          dr <= {31'd0, request};
        end
        IR_MBIST_STATUS: begin
          dr <= {19'd0, mbist_fail & {12{done_sync}}, done_sync};
        end
        default: begin
          dr <= '0;
        end
      endcase
    end else if (state == SHIFT_DR) begin
      case (ir)
        IR_IDCODE: begin
          dr <= {tdi, dr[31:1]};
        end
        IR_MBIST_STATUS: begin
          dr[12:0] <= {tdi, dr[12:1]};
        end
        default: begin
          dr[0] <= tdi;
        end
      endcase
    end
  end

  // Run request
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      request <= 1'b0;
    end else if (state == UPDATE_DR && ir == IR_MBIST_CTRL) begin
      request <= dr[0];
    end
  end

  dlu_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (mbist_request)
  );

  // ============================================================
  //  Output
  // ============================================================

  assign tdo_next = (state == SHIFT_IR) ? ir_shift[0] :
                    (state == SHIFT_DR) ? dr[0]       :
                    1'b0;

  dlu_clock_mux u_tdo_clock (
    .clk_in    (tck),
    .test_mode (test_mode),
    .clk_out   (tck_out)
  );

  always_ff @(posedge tck_out or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else begin
      tdo <= tdo_next;
    end
  end

endmodule
